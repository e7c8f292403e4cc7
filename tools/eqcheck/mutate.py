#!/usr/bin/env python3
"""Copy a netlist with one gate changed to another function."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--into", default="sg13g2_nor2_1", help="a cell with the same pins")
    parser.add_argument("--instance", help="the instance to change; the first of --cell by default")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    name = re.escape(args.instance) if args.instance else r"\S+"
    instance = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(" + name + r")(\s*\()", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"mutate: no instance of {args.cell} to change")
    changed = match.group(1) + args.into + match.group(2) + match.group(3) + match.group(4)
    text = text[:match.start()] + changed + text[match.end():]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"mutate: {match.group(3)} changed from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
