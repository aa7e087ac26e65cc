#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
        ports.remove(port)

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not declared once as an output")

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
