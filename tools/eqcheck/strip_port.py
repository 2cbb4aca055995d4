#!/usr/bin/env python3
"""Copy a netlist with one output port of its top turned into an internal wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit("strip_port: no module %s in %s" % (args.top, args.netlist))
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit("strip_port: %s has no plain port %s" % (args.top, args.port))
    ports.remove(args.port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]

    # Same declaration, now a wire
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(args.port))
    text, count = declaration.subn(lambda match: "wire" + match.group(1) + args.port + ";", text, count=1)
    if count != 1:
        sys.exit("strip_port: no output declaration of %s" % args.port)

    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
