#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def net_blocks(lines):
    """Blocks of the NETS section by net name, as (first, last + 1) line indices."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    blocks = {}
    first = None
    for i in range(start + 1, end):
        if lines[i].lstrip().startswith("- "):
            if first is not None:
                blocks[name] = (first, i)
            first = i
            name = lines[i].split()[1]
    if first is not None:
        blocks[name] = (first, end)
    return start, end, blocks


def header(text):
    """Connections and attributes of a net, without its wiring, in one spacing."""
    match = WIRING.search(text)
    head = text[:match.start()] if match else text.rstrip().rstrip(";")
    return " ".join(head.split())


def main():
    out = os.environ.get("ECO_OUT", ".")
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", default=os.environ.get("ECO_DEF"))
    parser.add_argument("--routing", default=f"{out}/touched_routing.def")
    parser.add_argument("--nets", default=os.environ.get("ECO_NETS"))
    parser.add_argument("--output", default=f"{out}/routed.def")
    args = parser.parse_args()
    if not args.edited or not args.nets:
        sys.exit("splice_def: give --edited and --nets, or ECO_DEF and ECO_NETS")

    touched = [name for name in Path(args.nets).read_text().split() if name]
    edited = Path(args.edited).read_text().splitlines(keepends=True)
    routing = Path(args.routing).read_text().splitlines(keepends=True)
    start, end, edited_blocks = net_blocks(edited)
    _, _, routing_blocks = net_blocks(routing)

    # the routing session holds every other net as special wiring
    failures = []
    for name, (first, last) in routing_blocks.items():
        if name not in touched and WIRING.search("".join(routing[first:last])):
            failures.append(f"{name} has regular wiring in {args.routing} but is not touched")

    # same connections on both sides
    replacement = {}
    for name in touched:
        if name not in edited_blocks:
            failures.append(f"touched net {name} is not in {args.edited}")
            continue
        if name not in routing_blocks:
            failures.append(f"touched net {name} is not in {args.routing}")
            continue
        old = "".join(edited[slice(*edited_blocks[name])])
        new = "".join(routing[slice(*routing_blocks[name])])
        if header(old) != header(new):
            failures.append(f"{name} has other connections in {args.routing} than in {args.edited}")
            continue
        replacement[edited_blocks[name][0]] = (edited_blocks[name][1], new)
    if failures:
        for failure in failures:
            print(f"splice_def: {failure}")
        sys.exit(1)

    # splice
    result = edited[:start + 1]
    i = start + 1
    while i < end:
        if i in replacement:
            last, text = replacement[i]
            result.append(text)
            i = last
        else:
            result.append(edited[i])
            i += 1
    result.extend(edited[end:])
    Path(args.output).write_text("".join(result))
    print(f"splice_def: {len(replacement)} touched nets spliced into {args.output}")


if __name__ == "__main__":
    main()
