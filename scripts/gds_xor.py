"""Compare two GDS files layer by layer and name the layers whose merged geometry differs.

Usage: gds_xor.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp [--layers M1 V1 ...] [--same M1 ...]

Each layer is flattened from the top cell and merged, so a shape drawn again over a cell's own
pin, as a via landing is, leaves the geometry as it was. Exits 1 if a layer named under --same
differs.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_numbers(path):
    text = open(path).read()
    numbers = {}
    for found in re.finditer(r"<name>\s*(\d+)\s*/\s*0\s+(\w+) drawing</name>", text):
        numbers[found.group(2)] = int(found.group(1))
    return numbers


def region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    top = layout.top_cell()
    result = db.Region(top.begin_shapes_rec(index))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("properties")
    parser.add_argument("--layers", nargs="+", default=["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5",
                                                         "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"])
    parser.add_argument("--same", nargs="*", default=[])
    args = parser.parse_args()

    numbers = layer_numbers(args.properties)
    unknown = [name for name in args.layers + args.same if name not in numbers]
    if unknown:
        sys.exit(f"gds_xor: no layer {' '.join(unknown)} in {args.properties}")
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)

    failures = []
    for name in args.layers:
        difference = region(before, numbers[name]) ^ region(after, numbers[name])
        area = difference.area() * after.dbu * after.dbu
        state = "unchanged" if difference.is_empty() else "changed"
        print(f"gds_xor: {name} ({numbers[name]}/0) {state}, {difference.count()} pieces, {area:.4f} um2")
        if name in args.same and not difference.is_empty():
            failures.append(name)
    if failures:
        print(f"gds_xor: FAIL {' '.join(failures)} changed")
        sys.exit(1)
    print("gds_xor: pass")


if __name__ == "__main__":
    main()
