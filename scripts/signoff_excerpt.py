#!/usr/bin/env python3
"""Short excerpt of a sign-off report.json for the run records."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--source", required=True, help="what the report came from, for the first line")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

print(f"excerpt of {args.report} from {args.source} (signoff {report['version']}):")
print("each check with its status and seconds, every item that did not pass, the notes, and the figures")
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    status = check["status"].upper()
    notes = check.get("notes", [])
    if not items and notes:
        print(f"{status:<5} {name:<12} {notes[0]}")
        notes = notes[1:]
    else:
        print(f"{status:<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0):g} s")
    for item in items:
        if item["status"] != "pass":
            print(f"        {item['status']} {item['name']}: {item.get('text', '')}")
    for note in notes:
        print(f"        note: {note}")
print(f"verdict: {report['verdict']}")
figures = " ".join(f"{key}={value:g}" if isinstance(value, (int, float)) else f"{key}={value}"
                   for key, value in sorted(report["figures"].items()))
print(f"figures: {figures}")
