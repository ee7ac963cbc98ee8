#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.append(fields[0])
    return keys


def listed(keys, item):
    for key in keys:
        pattern = "^" + re.escape(key).replace(r"\*", ".*") + "$"
        if re.match(pattern, item):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--name", default="astoria_tae")
    args = parser.parse_args()

    # a negative slack or a router violation passes only where the pending list has its item
    keys = pending_keys(Path(args.pending))
    failures = []

    # router
    summary = Path(args.summary).read_text()
    found = {}
    for label in ("global routing overflow", "router violations"):
        match = re.search(rf"^{label} (\d+)", summary, re.MULTILINE)
        if not match:
            failures.append(f"no '{label}' line in {args.summary}")
            continue
        found[label] = int(match.group(1))
    if found.get("global routing overflow", 0):
        failures.append(f"global routing overflow {found['global routing overflow']}")
    if found.get("router violations", 0) and not listed(keys, f"{args.name}:routing"):
        failures.append(f"router violations {found['router violations']}")

    # slack by mode and corner
    rows = 0
    for line in Path(args.timing).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "mode":
            continue
        if len(fields) != 6:
            failures.append(f"unparsed timing line: {line}")
            continue
        mode, corner = fields[0], fields[1]
        setup_wns, hold_wns = float(fields[2]), float(fields[4])
        rows += 1
        for kind, value in (("setup", setup_wns), ("hold", hold_wns)):
            item = f"{args.name}:slack:{kind}/{mode}/{corner}"
            if value < 0 and not listed(keys, item):
                failures.append(f"{kind} slack {value} ps in {mode} at {corner}, not in {args.pending}")
    if rows == 0:
        failures.append(f"no timing rows in {args.timing}")

    for failure in failures:
        print(f"check_route: {failure}")
    print(f"check_route: {'fail' if failures else 'pass'} ({rows} mode and corner rows)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
