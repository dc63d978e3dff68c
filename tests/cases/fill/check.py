import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Rules of the fill and the density windows, and the grid of every fill layer.
FILL_RULES = re.compile(r"^(\w*Fil\.\w+|\w+_filler_Offgrid|M\d\.[jk]|TM\d\.[cd])$")

parser = argparse.ArgumentParser()
parser.add_argument("--expected", required=True)
parser.add_argument("--report", action="append", default=[])
parser.add_argument("--log", action="append", default=[])
arguments = parser.parse_args()

failures = []
expected = {}
with open(arguments.expected) as lines:
    for line in lines:
        if line.strip() and not line.startswith("#"):
            rule, count = line.split()
            expected[rule] = int(count)

# MARKERS
markers = {}
for path in arguments.report:
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        failures.append(f"cannot read {path}: {error}")
        continue
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        markers[rule] = markers.get(rule, 0) + 1

# RULES RUN
# A rule counts as run only where a deck's log names it, so that a deck which stopped early cannot pass.
text = ""
for path in arguments.log:
    try:
        with open(path, errors="replace") as log:
            text += log.read()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
for rule in expected:
    if not re.search(rf"(Executing rule |Rule ){re.escape(rule)}\b", text):
        failures.append(f"{rule} was not run")

for rule, count in sorted(markers.items()):
    if FILL_RULES.match(rule) and rule not in expected:
        failures.append(f"{rule} {count} markers, a rule the expected result does not list")
for rule, count in sorted(expected.items()):
    if markers.get(rule, 0) != count:
        failures.append(f"{rule} {markers.get(rule, 0)} markers, expected {count}")

for failure in failures:
    print(f"FAIL test-fill: {failure}")
if failures:
    sys.exit(1)
print(f"PASS test-fill: {len(expected)} rules run, markers as expected")
