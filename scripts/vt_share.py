"""SLVT share of the standard cells of a placed or routed DEF."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_components(path):
    declared = None
    masters = []
    inside = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not words or words[0] == "+" or words[0] == ";":
                continue
            if words[0] != "-" or len(words) < 3:
                sys.exit(f"vt_share: {path}:{number}: unparsed component line: {line.strip()}")
            masters.append(words[2])
    if declared is None:
        sys.exit(f"vt_share: {path} has no COMPONENTS section")
    if len(masters) != declared:
        sys.exit(f"vt_share: {path} declares {declared} components, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share allowed, in percent")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    counts = {vt: 0 for vt in VT_NAMES}
    excluded = {}
    for master in read_components(args.def_file):
        match = STANDARD_CELL.search(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            counts[match.group(1)] += 1
        else:
            kind = "fill and taps" if master.startswith(PHYSICAL_ONLY) else master
            excluded[kind] = excluded.get(kind, 0) + 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cells in {args.def_file}")
    share = 100.0 * counts["SL"] / total
    verdict = "fails" if share > args.limit else "passes"

    lines = [f"SLVT share of {args.def_file}", ""]
    lines.append(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for vt, name in VT_NAMES.items():
        lines.append(f"{name:<6} {counts[vt]:>8} {100.0 * counts[vt] / total:>7.2f}%")
    lines.append(f"{'all':<6} {total:>8} {100.0:>7.2f}%")
    lines.append("")
    lines.append("not counted:")
    for kind, count in sorted(excluded.items()):
        lines.append(f"  {kind} {count}")
    lines.append("")
    lines.append(f"vt_share: SLVT {share:.2f}% of {total} standard cells, limit {args.limit:g}%: {verdict}")
    text = "\n".join(lines) + "\n"

    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print(text, end="")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    main()
