#!/usr/bin/env python3
"""Print the project defines of a design file as NAME=VALUE words, one line.

    python3 scripts/design_defines.py designs/astoria_tae_u2.json     -> BUTTERFLY_UNITS=2
    python3 scripts/design_defines.py design.json --value BUTTERFLY_UNITS --default 1   -> 1

"defines" may be missing or null (no defines), a table of names and values, or a list of
NAME=VALUE words. Anything else, or a file that can't be read, exits 1.
"""
import argparse
import json
import sys


def defines_of(path):
    with open(path) as handle:
        design = json.load(handle)
    defines = design.get("defines")
    if defines is None:
        return []
    if isinstance(defines, dict):
        words = [f"{name}={value}" for name, value in defines.items()]
    elif isinstance(defines, list) and all(isinstance(word, str) for word in defines):
        words = list(defines)
    else:
        raise ValueError(f"{path}: defines is neither a table nor a list of words")
    for word in words:
        name = word.split("=", 1)[0]
        if not name.isidentifier() or any(c.isspace() for c in word):
            raise ValueError(f"{path}: cannot read the define '{word}'")
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--value", help="print only this define's value")
    parser.add_argument("--default", help="the value where the design file does not define it")
    args = parser.parse_args()
    try:
        words = defines_of(args.design)
    except (OSError, ValueError) as error:
        print(f"design_defines: {error}", file=sys.stderr)
        return 1
    if args.value is None:
        print(" ".join(words))
        return 0
    for word in words:
        name, _, value = word.partition("=")
        if name == args.value:
            print(value or "1")
            return 0
    if args.default is None:
        print(f"design_defines: {args.design} does not define {args.value}", file=sys.stderr)
        return 1
    print(args.default)
    return 0


if __name__ == "__main__":
    sys.exit(main())
