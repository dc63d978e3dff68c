import json
import os
import sys

# WRONG ORIENTATION
# Row 2 faces its pins away from the tester channel.
source, folder = sys.argv[1], sys.argv[2]
with open(source) as handle:
    settings = json.load(handle)
for row in settings["rows"]:
    if row["row"] == 2:
        row["orientation"] = "R0"
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "wrong_orientation.json"), "w") as handle:
    json.dump(settings, handle, indent=2)

# WRONG OUTLINE
# The core is one row taller than the outline of RTL freeze.
with open(source) as handle:
    settings = json.load(handle)
settings["core_height_um"] = round(settings["core_height_um"] + 3.78, 2)
with open(os.path.join(folder, "wrong_outline.json"), "w") as handle:
    json.dump(settings, handle, indent=2)

# WRONG FENCE
# The tester's cells are named for the register fence, which they do not
# stand in.
with open(source) as handle:
    settings = json.load(handle)
settings["register_fence"]["units"] = ["u_tester"]
with open(os.path.join(folder, "wrong_fence.json"), "w") as handle:
    json.dump(settings, handle, indent=2)
