import argparse
import json
import sys
from pathlib import Path

SUFFIXES = {"closed": "", "eco": "_eco"}
LEVELS = ("ple_core", "ple_chip")

parser = argparse.ArgumentParser(description="Timing and IR excerpts of sign-off's reports, one file per design and level.")
parser.add_argument("--designs", default="closed eco", help="designs to read, of: closed eco")
parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
parser.add_argument("--out", default="runs/handoff")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL handoff-reports: {reason}")
    sys.exit(1)


def items(report, check, prefixes, path):
    section = report.get("checks", {}).get(check)
    if not section:
        fail(f"{path} has no {check} section")
    found = [item for item in section.get("items", []) if item.get("name", "").startswith(prefixes)]
    if not found:
        fail(f"{path} has no {' or '.join(prefixes)} items under {check}")
    return found


def table(found):
    rows = [item["name"].split("/") + [item.get("status", "?"), item.get("text", "")] for item in found]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    return ["  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] for row in rows]


designs = arguments.designs.split()
unknown = [design for design in designs if design not in SUFFIXES]
if unknown:
    fail(f"unknown design {', '.join(unknown)} (known: {', '.join(SUFFIXES)})")

out = Path(arguments.out)
for design in designs:
    for level in LEVELS:
        name = f"{level}{SUFFIXES[design]}"
        path = Path(arguments.signoff) / name / "report.json"
        if not path.is_file():
            if design == "closed":
                fail(f"closed: no sign-off report {path}")
            print(f"NOTE handoff-reports: {design} {level} skipped, no sign-off report {path}")
            continue
        try:
            report = json.loads(path.read_text())
        except ValueError as error:
            fail(f"cannot read {path} ({error})")

        timing = items(report, "slack", ("setup/", "hold/"), path)
        timing.sort(key=lambda item: (not item["name"].startswith("setup/"), item["name"]))
        rails = items(report, "ir", ("drop/",), path)
        command = f"signoff run signoff/{name}.toml"
        lines = [f"{design} {level}: SIGNOFF {report.get('verdict', '?')} in {path}", "",
                 "Worst slack by mode and corner:", *table(timing), "",
                 "Static IR drop by rail:", *table(rails), "",
                 f"Full reports: {command}, then {path.parent}/timing/MODE/CORNER/ and {path.parent}/ir/"]
        out.mkdir(parents=True, exist_ok=True)
        excerpt = out / f"{design}-{level}.txt"
        excerpt.write_text("\n".join(lines) + "\n")
        print(f"handoff-reports: {excerpt} ({len(timing)} timing items, {len(rails)} rails); full reports: {command}")
