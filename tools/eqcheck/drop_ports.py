#!/usr/bin/env python3
"""Drop output ports from the top module of a netlist."""

import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"drop_ports: {port} is not a port of {top}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn the declaration into a wire, so that its drivers stay connected
    body_start = header.start() + len("module")
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^([ \t]*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
    found = declaration.findall(body)
    if len(found) != 1:
        sys.exit(f"drop_ports: {port} has {len(found)} output declarations in {top}")
    wire = re.search(r"^[ \t]*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
    if wire:
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{port};",
                               body, count=1)
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.port:
        text = drop_port(text, args.top, port)
        print(f"drop_ports: dropped {port} from {args.top}")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
