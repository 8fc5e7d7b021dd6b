#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="Write the table of a hand-off read-back for a run record.")
parser.add_argument("readback", help="readback.txt of make handoff")
args = parser.parse_args()

path = pathlib.Path(args.readback)
if not path.is_file():
    sys.exit(f"handoff table: no file {path}")

rows = []
outcome = {}
section = "rows"
for line in path.read_text().splitlines():
    words = line.split()
    if line.startswith("Outcome"):
        section = "outcome"
    elif line.startswith("sha256"):
        section = "hashes"
    elif section == "rows" and len(words) == 10 and words[0].startswith("rxe_"):
        rows.append(words)
    elif section == "rows" and len(words) > 3 and words[0].startswith("rxe_") and words[3] == "did":
        rows.append(words[:3] + ["-"] * 6 + ["did not complete"])
    elif section == "outcome" and len(words) >= 2:
        outcome[words[0]] = " ".join(words[1:])

if not rows or not outcome:
    sys.exit(f"handoff table: {path} holds no sessions or no outcome")

print(".. list-table::")
print("   :header-rows: 1")
print()
header = ["level", "mode", "corner", "findings", "unannotated nets", "setup WNS (ps)", "hold WNS (ps)",
          "same as the constraints"]
print("   * - " + "\n     - ".join(header))
for level, mode, corner, checks, unannotated, setup, _, hold, _, same in rows:
    cells = [f"``{level}``", mode, corner, checks, unannotated, setup, hold, same]
    print("   * - " + "\n     - ".join(cells))
print()
for level, result in outcome.items():
    print(f"``{level}``: {result}.")
    print()
