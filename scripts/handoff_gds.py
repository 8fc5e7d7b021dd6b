#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Check the top cell of a GDS and the cells that it must hold.")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="name of the single top cell")
parser.add_argument("--holds", nargs="*", default=[], help="cells that must be placed in the top with shapes of their own")
args = parser.parse_args()

if not pathlib.Path(args.gds).is_file():
    sys.exit(f"gds: no file {args.gds}")

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
failed = []
if tops != [args.top]:
    failed.append(f"top cells {' '.join(tops) or 'none'}, not {args.top}")

top = layout.cell(args.top)
placed = set()
if top is not None:
    placed = {layout.cell(index).name for index in top.called_cells()}


def shapes(cell):
    count = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    for index in cell.called_cells():
        child = layout.cell(index)
        count += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return count


for name in args.holds:
    cell = layout.cell(name)
    if cell is None or name not in placed:
        failed.append(f"{name} is not placed in {args.top}")
        continue
    count = shapes(cell)
    print(f"gds: {name} {count} shapes")
    if count == 0:
        failed.append(f"{name} is empty")

for reason in failed:
    print(f"gds: {reason}")
print(f"gds: {args.gds} {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
