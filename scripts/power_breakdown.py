#!/usr/bin/env python3
"""Power by kind and by unit from the sign-off power run's per-instance table."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|cts_|output_clock|core_root_driver|clk_(hi|lo)_port_buffer)"
                         r"|\.clock_(tap|leaf)$")


def kind_of(instance, cell, macro):
    if cell.startswith(macro):
        return "sram"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAMES.search(instance):
        return "clock tree"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if instance.startswith("spare_"):
        return "spares"
    return "combinational"


def unit_of(instance):
    match = re.match(r"^\\?(u_[a-z_]+)", instance)
    return match.group(1) if match else "top and repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--array-mw", type=float, default=1.6)
    parser.add_argument("--report")
    args = parser.parse_args()

    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = defaultdict(float)
    unit_registers = defaultdict(lambda: [0, 0.0])
    macros = 0
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {args.table}: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"power_breakdown: line {number} is not numeric: {line.strip()}")
            kind = kind_of(instance, cell, args.macro)
            entry = kinds[kind]
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
            entry[3] += total
            units[unit_of(instance)] += total
            if kind == "registers":
                unit_registers[unit_of(instance)][0] += 1
                unit_registers[unit_of(instance)][1] += total
            macros += kind == "sram"
            rows += 1
    if not rows:
        sys.exit(f"power_breakdown: no instances in {args.table}")

    array_mw = macros * args.array_mw
    cells_mw = sum(entry[3] for entry in kinds.values()) * 1e3
    lines = [f"{'kind':<16} {'cells':>7} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9}"]
    for kind, (count, dynamic, leakage, total) in sorted(kinds.items(), key=lambda item: -item[1][3]):
        lines.append(f"{kind:<16} {count:>7} {dynamic * 1e3:>11.2f} {leakage * 1e3:>11.2f} {total * 1e3:>9.2f}")
    lines.append(f"{'SRAM arrays':<16} {macros:>7} {'':>11} {'':>11} {array_mw:>9.2f}")
    lines.append(f"{'block':<16} {rows:>7} {'':>11} {'':>11} {cells_mw + array_mw:>9.2f}")
    lines.append("")
    lines.append(f"{'unit':<16} {'total mW':>9}")
    for unit, total in sorted(units.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<16} {total * 1e3:>9.2f}")
    lines.append("")
    lines.append(f"{'registers of':<16} {'cells':>7} {'total mW':>9}")
    for unit, (count, total) in sorted(unit_registers.items(), key=lambda item: -item[1][1]):
        lines.append(f"{unit:<16} {count:>7} {total * 1e3:>9.2f}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")


if __name__ == "__main__":
    main()
