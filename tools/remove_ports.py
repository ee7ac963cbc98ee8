"""Copy a flat netlist with some output ports turned into internal wires."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
