#!/usr/bin/env python3

import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parent.parent / "scripts" / "netlist_census.py"
GOOD = HERE / "census_good.v"
BAD = HERE / "census_bad.v"

EXPECTED = [
    (r"^hold buffers: (\d+)$", (7,)),
    (r"^  sram_input +(\d+) +(\d+)$", (4, 3)),
    (r"^  scan_shift +(\d+) +(\d+)$", (1, 2)),
    (r"^  functional +(\d+) +(\d+)$", (2, 3)),
    (r"^  total +(\d+) +(\d+)$", (7, 8)),
    (r"reaching more than one class: (\d+),", (1,)),
    (r"reaching no endpoint: (\d+)$", (0,)),
    (r"functional endpoints: logic input (\d+), register D (\d+)$", (2, 1)),
    (r"^  BUFx2_ASAP7_75t_R +(\d+)$", (4,)),
    (r"^  BUFx4_ASAP7_75t_R +(\d+)$", (3,)),
    (r"AO32x1 cells: (\d+) \(L (\d+), R (\d+), SL (\d+)\)$", (3, 1, 1, 1)),
    (r"directly or through one inverter: (\d+)$", (1,)),
    (r"inverter chains on either path: (\d+)$", (2,)),
    (r"inverters in that feedback: (\d+), (\d+) with", (1, 2)),
    (r"AO32x1 feedback pins: B1 (\d+), A2\+A3 (\d+)$", (1, 1)),
    (r"^  AO32x1 +(\d+) +(\d+) +(\d+) +(\d+)$", (2, 1, 2, 2)),
    (r"^  AO21x1 +(\d+) +(\d+) +(\d+) +(\d+)$", (1, 1, 1, 1)),
    (r"^  total +(\d+) +(\d+) +(\d+) +(\d+)$", (3, 2, 3, 3)),
    (r"hold buffers inside these feedback paths: (\d+)$", (1,)),
    (r"^  registers +(\d+)$", (4,)),
    (r"^  clock gates +(\d+)$", (1,)),
    (r"^  macros +(\d+)$", (1,)),
    (r"^  hold buffers +(\d+)$", (7,)),
    (r"^  other buffers and inverters +(\d+)$", (4,)),
    (r"^  other logic +(\d+)$", (5,)),
    (r"^  total +(\d+)$", (22,)),
    (r"scan flops \(SDFH\) among registers: (\d+)$", (3,)),
    (r"not counted: fillers (\d+), taps (\d+), decaps (\d+)$", (1, 1, 1)),
]


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def main():
    failures = []

    # counts on the good netlist
    with tempfile.TemporaryDirectory() as scratch:
        report = Path(scratch) / "census.txt"
        result = run(GOOD, "--report", report)
        if result.returncode != 0:
            failures.append(f"good netlist: exit {result.returncode}: {result.stderr.strip()}")
        else:
            if not report.exists() or report.read_text() != result.stdout:
                failures.append("good netlist: --report file differs from stdout")
            for pattern, expected in EXPECTED:
                found = re.findall(pattern, result.stdout, re.MULTILINE)
                if len(found) != 1:
                    failures.append(f"good netlist: {len(found)} lines match {pattern!r}, 1 expected")
                    continue
                values = tuple(int(value) for value in (found[0] if isinstance(found[0], tuple) else (found[0],)))
                if values != expected:
                    failures.append(f"good netlist: {pattern!r} gives {values}, {expected} expected")
            rows = re.findall(r"^  \w+ +\d+ +\d+ +\d+ +\d+$", result.stdout, re.MULTILINE)
            if len(rows) != 3:
                failures.append(f"good netlist: {len(rows)} rows in the mux table, 3 expected")

        # malformed line must stop the census at that line
        good_lines = GOOD.read_text().splitlines()
        bad_lines = BAD.read_text().splitlines()
        changed = [number for number, (good, bad) in enumerate(zip(good_lines, bad_lines), 1) if good != bad]
        if len(changed) != 1 or len(good_lines) != len(bad_lines):
            failures.append(f"{BAD.name} must differ from {GOOD.name} in exactly one line")
        else:
            result = run(BAD)
            if result.returncode != 1:
                failures.append(f"bad netlist: exit {result.returncode}, 1 expected")
            if f"{BAD.name}:{changed[0]}:" not in result.stderr:
                failures.append(f"bad netlist: no message for line {changed[0]}: {result.stderr.strip()!r}")
            if result.stdout:
                failures.append("bad netlist: a report was printed")

        # netlist without cells
        empty = Path(scratch) / "empty.v"
        empty.write_text("module empty_block (clk);\n input clk;\nendmodule\n")
        result = run(empty)
        if result.returncode != 1 or "empty census" not in result.stderr:
            failures.append(f"empty netlist: exit {result.returncode}, {result.stderr.strip()!r}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"test_census: {len(failures)} failures" if failures else "test_census: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
