#!/usr/bin/env python3
"""Copies of the kit's SRAM Liberty views without power, for sign-off's power and IR analysis.

Sign-off adds the fixed power of [power] macro_mw to what a macro's Liberty gives, so the
copies drop every internal_power group and set the leakage to 0. Timing is left as it is.
"""
import argparse
import pathlib
import re
import sys


def drop_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    dropped = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"sram power views: unbalanced {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        pieces.append(text[position:line_start])
        position = text.find("\n", index) + 1 or len(text)
        dropped += 1
    pieces.append(text[position:])
    return "".join(pieces), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for lib in map(pathlib.Path, args.libs):
        text = lib.read_text()
        text, internal = drop_groups(text, "internal_power")
        text, leakage_groups = drop_groups(text, "leakage_power")
        text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
        if internal == 0 or leakage != 1:
            sys.exit(f"sram power views: {lib} has {internal} internal_power groups and "
                     f"{leakage} cell_leakage_power lines, expected some and one")
        if re.search(r"\b(internal_power|rise_power|fall_power)\b", text):
            sys.exit(f"sram power views: power left in {lib}")
        (out / lib.name).write_text(text)
        print(f"{lib.name}: {internal} internal_power groups and {leakage_groups} leakage groups dropped")


if __name__ == "__main__":
    main()
