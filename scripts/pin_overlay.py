"""Marks a block's signal pins on a layout picture drawn over exactly the die area.

The picture (PNG) is drawn with save_image -area over the DEF's DIEAREA, so that a pixel maps
linearly to the die. Each signal pin of the DEF's PINS section is drawn as a bar pointing into
the die from the edge that it sits on: inputs red on the outer half of the bar, outputs blue on
the inner half, clock inputs yellow on the whole of it. Pins that
stand closer together than a bar's width merge into one band, which shows a group's extent.
The supply pins (USE POWER or GROUND) are left out. The marks are drawn by ImageMagick's convert.
"""

import argparse
import re
import subprocess
import sys

COLOURS = {"input": "#ff3030", "output": "#2f8fff", "clock": "#ffe000"}


def read_pins(def_path):
    text = open(def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise SystemExit("pin_overlay: no DIEAREA in " + def_path)
    die = [int(v) / units for v in die.groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit("pin_overlay: no PINS section in " + def_path)
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise SystemExit(f"pin_overlay: PINS says {section.group(1)}, read {len(entries)}")
    pins = []
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not place:
            raise SystemExit(f"pin_overlay: pin {name} has no direction or location")
        pins.append((name, direction.group(1).lower(),
                     int(place.group(1)) / units, int(place.group(2)) / units))
    return die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("image", help="PNG drawn over the die area; marked in place")
    parser.add_argument("--clock", action="append", default=[], help="a clock port")
    parser.add_argument("--length", type=float, default=0.035, help="bar length, share of the width")
    parser.add_argument("--thickness", type=float, default=0.006, help="bar width, share of the width")
    parser.add_argument("--convert", default="convert")
    args = parser.parse_args()

    (x0, y0, x1, y1), pins = read_pins(args.def_file)
    size = subprocess.run([args.convert, args.image, "-format", "%w %h", "info:"],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / (x1 - x0)
    if abs(height - (y1 - y0) * scale) > 2:
        raise SystemExit(f"pin_overlay: the picture ({width} x {height}) is not drawn over the die")
    length = args.length * width
    half = args.thickness * width / 2
    draws = {kind: [] for kind in COLOURS}
    counts = {kind: 0 for kind in COLOURS}
    for name, direction, x, y in pins:
        px, py = (x - x0) * scale, (y1 - y) * scale
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        base = re.sub(r"\[\d+\]$", "", name)
        kind = "clock" if base in args.clock else ("output" if direction == "output" else "input")
        # inputs take the outer half of the bar and outputs the inner half, so that a group with
        # both shows both; a clock takes the whole bar
        near, far = {"input": (0, length / 2), "output": (length / 2, length),
                     "clock": (0, length)}[kind]
        if edge == "west":
            box = (near, py - half, far, py + half)
        elif edge == "east":
            box = (width - far, py - half, width - near, py + half)
        elif edge == "south":
            box = (px - half, height - far, px + half, height - near)
        else:
            box = (px - half, near, px + half, far)
        counts[kind] += 1
        draws[kind].append("rectangle %.1f,%.1f %.1f,%.1f" % box)
    command = [args.convert, args.image]
    for kind, rectangles in draws.items():
        if rectangles:
            command += ["-fill", COLOURS[kind], "-stroke", "none", "-draw", " ".join(rectangles)]
    command.append(args.image)
    subprocess.run(command, check=True)
    print("pin_overlay: %d signal pins marked (%s)" % (
        len(pins), ", ".join(f"{counts[k]} {k}" for k in COLOURS)))
    missing = [c for c in args.clock if c not in {re.sub(r"\[\d+\]$", "", p[0]) for p in pins}]
    if missing:
        print("pin_overlay: no pin for clock " + " ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
