#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write the core supply's bump feed points from the straps of a top DEF.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--sensor-lef", default="views/sensor/rxe_sensor.lef")
parser.add_argument("--out", "-o", required=True)
parser.add_argument("--pad", type=float, default=16.0, help="pad edge in um")
parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of each net in um")
parser.add_argument("--step", type=float, default=2.0, help="spacing of the feed points along a strap in um")
parser.add_argument("--margin", type=float, default=1.08, help="least distance from a pad to the die edge in um")
parser.add_argument("--gap", type=float, default=2.0, help="least gap between pads of the two nets in um")
args = parser.parse_args()


def fail(message):
    sys.exit(f"bumps: {message}")


# sensor size
lef = pathlib.Path(args.sensor_lef).read_text()
match = re.search(r"MACRO\s+rxe_sensor\b.*?\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.DOTALL)
if not match:
    fail(f"no SIZE for rxe_sensor in {args.sensor_lef}")
sensor_size = (float(match.group(1)), float(match.group(2)))

# die, sensor and special wires
units = None
die = None
sensor = None
wires = {}
section = None
net = None
with open(args.def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                fail("die area is not a rectangle")
            die = numbers
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] == "rxe_sensor":
            if sensor is not None:
                fail("more than one sensor")
            found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", line)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", line)
            if not found or not halo:
                fail(f"sensor not placed R0 with a halo: {line.strip()}")
            sensor = (int(found.group(1)), int(found.group(2)), [int(value) for value in halo.groups()])
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
                continue
            found = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if found:
                layer, width, x1, y1, x2, y2 = found.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.setdefault(net, []).append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))

if units is None or die is None or sensor is None:
    fail(f"{args.def_file} lacks its units, die area or sensor")


def um(value):
    return value / units


# the ring round the sensor and the quiet grid, which no core pad may overlap
sensor_x, sensor_y, halo = sensor
keep_out = [
    um(sensor_x - halo[0]),
    um(sensor_y - halo[1]),
    um(sensor_x + halo[2]) + sensor_size[0],
    um(sensor_y + halo[3]) + sensor_size[1],
]
for name in ("VDDQ", "VSSQ"):
    if name not in wires:
        fail(f"no quiet grid ({name})")
    for layer, width, x1, y1, x2, y2 in wires[name]:
        keep_out[0] = min(keep_out[0], um(min(x1, x2) - width // 2))
        keep_out[1] = min(keep_out[1], um(min(y1, y2) - width // 2))
        keep_out[2] = max(keep_out[2], um(max(x1, x2) + width // 2))
        keep_out[3] = max(keep_out[3], um(max(y1, y2) + width // 2))


# vertical M9 segments and horizontal M8 strap heights of a net
def straps(name):
    segments = [(um(x1), um(min(y1, y2)), um(max(y1, y2)), um(width))
                for layer, width, x1, y1, x2, y2 in wires.get(name, [])
                if layer == "M9" and x1 == x2 and y1 != y2]
    rows = sorted({um(y1) for layer, width, x1, y1, x2, y2 in wires.get(name, [])
                   if layer == "M8" and y1 == y2 and x1 != x2})
    if not segments or not rows:
        fail(f"no M9 or M8 straps on {name}")
    return segments, rows


# pads on every sixth M9 strap and every fourth M8 strap of their net; the two nets share the columns and
# alternate along them, so that every column of pads holds both nets; a pad that would cross the die edge,
# its strap's end or the ring moves by up to half its size
half = args.pad / 2
count = round(args.pad / args.step)
die_box = [um(die[0]) + args.margin, um(die[1]) + args.margin, um(die[2]) - args.margin, um(die[3]) - args.margin]


def place(low, high, centre):
    if low > high:
        return None
    moved = min(max(centre, low), high)
    return moved if abs(moved - centre) <= half + 1e-9 else None


pads = {}
for name, column_parity, row_parity in (("VDD", 0, 1), ("VSS", 0, 0)):
    segments, rows = straps(name)
    columns = sorted({x for x, bottom, top, width in segments})
    if len(columns) < 2 or len(rows) < 2:
        fail(f"too few M9 or M8 straps on {name}")
    strap_pitch = columns[1] - columns[0]
    row_pitch = rows[1] - rows[0]
    if any(abs(b - a - strap_pitch) > 1e-3 for a, b in zip(columns, columns[1:])) \
            or any(abs(b - a - row_pitch) > 1e-3 for a, b in zip(rows, rows[1:])):
        fail(f"{name} straps are not on an even pitch")
    stride = round(args.pitch / 2 / strap_pitch)
    row_stride = round(args.pitch / 2 / row_pitch)
    if stride < 1 or abs(stride * strap_pitch - args.pitch / 2) > 1e-3 \
            or row_stride < 1 or abs(row_stride * row_pitch - args.pitch / 2) > 1e-3:
        fail(f"{name} straps ({strap_pitch:g} um by {row_pitch:g} um) do not divide half the {args.pitch:g} um bump pitch")
    pads[name] = []
    for x in columns[column_parity * stride::2 * stride]:
        width = max(s[3] for s in segments if s[0] == x)
        centre_x = place(max(die_box[0] + half, x + width / 2 - half), min(die_box[2] - half, x - width / 2 + half), x)
        for y in rows[row_parity * row_stride::2 * row_stride]:
            pad = {"site": (x, y), "centre": None, "left_out": "no room"}
            pads[name].append(pad)
            segment = [s for s in segments if s[0] == x and s[1] <= y <= s[2]]
            if centre_x is None or not segment:
                continue
            low = max(die_box[1], segment[0][1]) + half
            high = min(die_box[3], segment[0][2]) - half
            # the stretch of the strap where the pad's centre may go, and the part of it clear of the ring
            ranges = [(low, high)]
            if centre_x - half < keep_out[2] and centre_x + half > keep_out[0]:
                ranges = [(low, min(high, keep_out[1] - half)), (max(low, keep_out[3] + half), high)]
            choices = [c for c in (place(a, b, y) for a, b in ranges) if c is not None]
            if not choices:
                continue
            centre_y = min(choices, key=lambda c: abs(c - y))
            pad.update(centre=(round(centre_x, 3), round(centre_y, 3)), ranges=ranges, segments=segments,
                       strap=x, left_out=None)


def moved(pad):
    return abs(pad["centre"][0] - pad["site"][0]) + abs(pad["centre"][1] - pad["site"][1])


def gap(a, b):
    return max(abs(a["centre"][0] - b["centre"][0]), abs(a["centre"][1] - b["centre"][1])) - args.pad


def clear(pad, others):
    return all(gap(pad, other) >= args.gap - 1e-9 for other in others if not other["left_out"] and other is not pad)


# Two pads of different nets too close in one column: the one nearer its site moves away along its strap by
# what is missing, within half its size and its strap's free stretch; if that is not enough, or it would
# then crowd another pad, the pad that had moved more gives way.
for vdd in pads["VDD"]:
    for vss in pads["VSS"]:
        if vdd["left_out"] or vss["left_out"] or gap(vdd, vss) >= args.gap:
            continue
        if moved(vdd) == 0 and moved(vss) == 0:
            fail(f"VDD pad {vdd['site']} and VSS pad {vss['site']} are {gap(vdd, vss):.2f} um apart")
        first, second = (vdd, vss) if moved(vdd) <= moved(vss) else (vss, vdd)
        shifted = False
        if abs(first["centre"][0] - second["centre"][0]) - args.pad < args.gap:
            away = 1 if first["centre"][1] >= second["centre"][1] else -1
            y = second["centre"][1] + away * (args.pad + args.gap)
            if abs(y - first["site"][1]) <= half + 1e-9 and any(a - 1e-9 <= y <= b + 1e-9 for a, b in first["ranges"]):
                before = first["centre"]
                first["centre"] = (before[0], round(y, 3))
                others = pads["VDD"] + pads["VSS"]
                shifted = clear(first, others)
                if not shifted:
                    first["centre"] = before
        if not shifted:
            second["left_out"] = "too close"

# every strap of the net that lies wholly under the pad takes the feed points
for name in pads:
    for pad in pads[name]:
        if pad["left_out"]:
            continue
        centre_x, centre_y = pad["centre"]
        under = [s for s in pad["segments"] if abs(s[0] - centre_x) + s[3] / 2 <= half + 1e-9
                 and s[1] <= centre_y - half + 1e-9 and centre_y + half <= s[2] + 1e-9]
        pad["points"] = [(column, round(centre_y - half + index * args.step, 3))
                         for column in sorted({s[0] for s in under} | {pad["strap"]}) for index in range(count + 1)]

placed = {name: [pad for pad in pads[name] if not pad["left_out"]] for name in pads}
for name in placed:
    if not placed[name]:
        fail(f"no pad on {name}")

# write the configuration
command = "python3 scripts/bumps.py DEF"
for option in ("sensor_lef", "pad", "pitch", "step", "margin", "gap"):
    value = getattr(args, option)
    if value != parser.get_default(option):
        command += f" --{option.replace('_', '-')} {value:g}" if isinstance(value, float) else f" --{option.replace('_', '-')} {value}"
command += f" -o {args.out}"
left_out = "; ".join(f"{name} ({pad['site'][0]:g}, {pad['site'][1]:g}) {pad['left_out']}"
                     for name in pads for pad in pads[name] if pad["left_out"])
lines = [
    f"# generated by `{command}` from {pathlib.Path(args.def_file).name}, do not edit",
    f"# {args.pad:g} um pads on a {args.pitch:g} um pitch for each net, {count + 1} points along each strap under each,"
    f" none over the ring (x {keep_out[0]:g} to {keep_out[2]:g}, y {keep_out[1]:g} to {keep_out[3]:g})",
    f"# left out: {left_out or 'none'}",
    "",
    "[power]",
]
for name in ("VDD", "VSS"):
    lines.append(f"sources.{name} = [")
    for pad in placed[name]:
        lines.append("  " + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in pad["points"]) + ",")
    lines.append("]")
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print(f"bumps: {len(placed['VDD'])} VDD and {len(placed['VSS'])} VSS pads, "
      f"{sum(len(pad['points']) for pad in placed['VDD'])} and {sum(len(pad['points']) for pad in placed['VSS'])} points, "
      f"left out: {left_out or 'none'}")
