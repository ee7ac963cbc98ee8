"""Compare the pins and outline of two LEF abstracts of the block.

A block is a drop-in for another when its size, pin names, directions, uses and pin shapes are
the same. Obstructions may differ. Exits 1 on any difference.
"""

import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    found = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not found:
        sys.exit(f"compare_lef_pins: FAIL no MACRO in {path}")
    body = found.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_lef_pins: FAIL no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    reference_size, reference = read_macro(arguments.reference)
    candidate_size, candidate = read_macro(arguments.candidate)
    failures = []
    if reference_size != candidate_size:
        failures.append(f"size {candidate_size} differs from {reference_size}")
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            failures.append(f"pin {name} is missing")
        elif name not in reference:
            failures.append(f"pin {name} is new")
        elif reference[name] != candidate[name]:
            failures.append(f"pin {name} differs in direction, use or shapes")
    for failure in failures[:20]:
        print(f"compare_lef_pins: FAIL {failure}")
    if failures:
        print(f"compare_lef_pins: FAIL {len(failures)} differences")
        return 1
    shapes = sum(len(pin[2]) for pin in candidate.values())
    print(f"compare_lef_pins: pass ({len(candidate)} pins with {shapes} shapes and the size "
          f"{candidate_size[0]} x {candidate_size[1]} um equal)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
