#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of the top turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = [p.strip() for p in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {port} is no port of {args.top}")
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda m: "wire" + m.group(1) + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")
        ports.remove(port)

    head = text[:header.start()] + f"module {args.top} (" + ", ".join(ports) + ");"
    sys.stdout.write(head + body + text[end:])


if __name__ == "__main__":
    main()
