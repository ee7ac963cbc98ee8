#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def tech_lef():
    script = "source flow/settings.tcl; puts $tech_lef"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.strip()


def lef_layers(path):
    """Routing and cut layers from the bottom up, and the layers of each fixed via."""
    stack = []
    vias = {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2 and via is None:
            layer = fields[1]
        elif fields[0] == "TYPE" and layer is not None and fields[1] in ("ROUTING", "CUT"):
            if layer not in stack:
                stack.append(layer)
        elif fields[0] == "VIA" and not line[0].isspace():
            via = fields[1]
            vias[via] = []
        elif fields[0] == "LAYER" and via is not None:
            vias[via].append(fields[1])
        elif fields[0] == "END" and len(fields) > 1:
            if fields[1] == layer:
                layer = None
            elif fields[1] == via:
                via = None
    return stack, vias


def def_vias(text):
    """Layers of the vias that the DEF itself defines."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if layers:
                vias[name.group(1)] = list(layers.groups())
            else:
                vias[name.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    return vias


def split_nets(text, path):
    """Everything outside the NETS section, and the text of each net."""
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"compare_wiring: no NETS section in {path}")
    outside = text[:match.start()] + text[match.end():]
    nets = {}
    for block in re.split(r"^(?=\s*- )", match.group(1), flags=re.M):
        if block.strip():
            nets[block.split()[1]] = block
    return outside, nets


def shapes(block, vias, stack):
    """Shapes of a net's wiring, each under every layer it draws on."""
    found = Counter()
    match = WIRING.search(block)
    if not match:
        return found
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block[:match.start()])
    rule = rule.group(1) if rule else ""
    tokens = TOKEN.findall(block[match.start():])
    layer = None
    style = ()
    point = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            token = "NEW"
            i += 1
        elif token == "+" or token == ";":
            break
        if token == "NEW":
            layer = tokens[i + 1]
            style = ()
            point = None
            i += 2
            continue
        if token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            count = 1 if token == "TAPER" else 2
            style = style + tuple(tokens[i:i + count])
            i += count
            continue
        if token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = values[2] if len(values) > 2 else ""
            new = (x, y, ext)
            if point is not None:
                found[(layer, "wire", rule, style) + tuple(sorted([point, new]))] += 1
            point = new
            i = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", i)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[i + 2:end])
            found[(layer, "patch", point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)] += 1
            i = end + 1
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", i)
            values = tokens[i + 2:end]
            point = (int(values[0]), int(values[1]), "")
            i = end + 1
            continue
        if token in vias:
            for via_layer in vias[token]:
                found[(via_layer, "via", token, point[0], point[1])] += 1
            metals = [name for name in vias[token] if name != layer and stack.index(name) % 2 == stack.index(layer) % 2]
            if metals:
                layer = metals[0]
            i += 1
            continue
        sys.exit(f"compare_wiring: cannot read '{token}' in the wiring of {block.split()[1]}")
    return found


def main():
    out = os.environ.get("ECO_OUT", ".")
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", default=os.environ.get("ECO_DEF"))
    parser.add_argument("--after", default=f"{out}/routed.def")
    parser.add_argument("--nets", default=os.environ.get("ECO_NETS"))
    parser.add_argument("--lef")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--report")
    args = parser.parse_args()
    if not args.before or not args.nets:
        sys.exit("compare_wiring: give --before and --nets, or ECO_DEF and ECO_NETS")

    stack, vias = lef_layers(args.lef or tech_lef())
    touched = set(Path(args.nets).read_text().split())
    before_text = Path(args.before).read_text()
    after_text = Path(args.after).read_text()
    vias.update(def_vias(before_text))
    vias.update(def_vias(after_text))
    unknown = [name for name in args.held if name not in stack]
    if unknown:
        sys.exit(f"compare_wiring: no layer {', '.join(unknown)} in the technology")
    before_outside, before = split_nets(before_text, args.before)
    after_outside, after = split_nets(after_text, args.after)
    failures = []

    # everything but the nets, the net count aside
    count = re.compile(r"^NETS \d+ ;\n", re.M)
    if count.sub("", before_outside) != count.sub("", after_outside):
        failures.append("the text outside the NETS section differs")

    # untouched nets, byte for byte
    identical = 0
    for name in sorted(set(before) | set(after)):
        if name in touched:
            continue
        if name not in before or name not in after:
            failures.append(f"untouched net {name} is only in {args.before if name in before else args.after}")
        elif before[name] != after[name]:
            failures.append(f"untouched net {name} differs")
        else:
            identical += 1

    # shapes of the touched nets by layer
    old = Counter()
    new = Counter()
    for name in touched:
        old += shapes(before.get(name, ""), vias, stack)
        new += shapes(after.get(name, ""), vias, stack)
    rows = []
    changed = []
    used = []
    for layer in stack:
        before_layer = Counter({key: n for key, n in old.items() if key[0] == layer})
        after_layer = Counter({key: n for key, n in new.items() if key[0] == layer})
        differs = before_layer != after_layer
        rows.append(f"| {layer} | {sum(before_layer.values())} | {sum(after_layer.values())} | {'changed' if differs else 'unchanged'} |")
        if differs:
            changed.append(layer)
        if after_layer:
            used.append(layer)
    for layer in args.held:
        if layer in changed:
            failures.append(f"held layer {layer} changed")

    lines = [
        f"before {args.before}",
        f"after {args.after}",
        f"untouched nets identical {identical}",
        f"untouched nets differing {sum(1 for failure in failures if failure.startswith('untouched'))}",
        f"touched nets {len(touched)}",
        "",
        "| layer | touched shapes before | touched shapes after | mask |",
        "|---|---|---|---|",
        *rows,
        "",
        f"changed masks {' '.join(changed) or 'none'}",
        f"new wiring layers {' '.join(used) or 'none'}",
        f"held layers {' '.join(args.held) or 'none given'}",
    ]
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"FAIL and {len(failures) - 50} more")
    lines.append(f"compare_wiring: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
