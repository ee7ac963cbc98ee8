#!/usr/bin/env python3
"""Print the case folder that the bench runs of a design file read."""
import json
import sys

DEFAULT = "tests/cases"


def case_root(path):
    with open(path) as handle:
        design = json.load(handle)
    roots = set()
    for words in design["bench"]["plusargs"]:
        given = [word[len("+cases="):] for word in words.split() if word.startswith("+cases=")]
        roots.add(given[-1] if given else DEFAULT)
    if not roots:
        return DEFAULT
    if len(roots) != 1:
        raise ValueError(f"{path}: the bench runs read different case folders: {', '.join(sorted(roots))}")
    return roots.pop()


def main():
    if len(sys.argv) != 2:
        print("usage: case_root.py DESIGN_JSON", file=sys.stderr)
        return 1
    try:
        print(case_root(sys.argv[1]))
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"case_root: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
