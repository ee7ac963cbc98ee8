"""Copy a flat netlist with some output ports turned into internal wires, and instances renamed.

A rename file holds one 'instance register' pair a line, such as a spare flop that an ECO took as
a register and the register's name in the synthesized netlist, so that the prover pairs them.
"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1) :]

    # each removed port keeps its net, declared as a wire of the same width
    end = text.find("endmodule", header.start())
    body = text[header.start() : end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} found, one expected")
    return text[: header.start()] + body + text[end:]


def rename_instances(text, path):
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            sys.exit(f"remove_ports: {path}:{number}: cannot read the line")
        instance, register = fields
        pattern = re.compile(r"(?<=\s)" + re.escape(instance) + r"(?=\s*\()")
        text, count = pattern.subn(lambda match: "\\" + register + " ", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} instances named {instance} found, one expected")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    if args.rename:
        text = rename_instances(text, args.rename)
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
