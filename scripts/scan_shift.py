#!/usr/bin/env python3
"""Scan shift set-up: chain lengths from the chain report, and a damaged netlist on request."""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\d+)\s+(~?[A-Za-z_]\w*)\s+(\d+)\s+(\S+)\s+(\S+)$")
ORDER = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)$")
SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def fail(message):
    print(f"scan setup: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def read_report(path):
    summary = {}
    order = {}
    header = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            header += 1
            continue
        if line.split()[:3] == ["chain", "clock", "length"]:
            continue
        match = ORDER.match(line)
        if match:
            chain, position, name = int(match[1]), int(match[2]), match[3]
            order.setdefault(chain, []).append(name)
            if position != len(order[chain]):
                fail(f"{path}:{number}: chain {chain} position {position} out of sequence")
            continue
        match = SUMMARY.match(line)
        if match:
            summary[int(match[1])] = (match[2], int(match[3]), match[4], match[5])
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    if not summary or header == 0:
        fail(f"{path} holds no chain table")
    if sorted(summary) != list(range(len(summary))):
        fail(f"{path} numbers its chains {sorted(summary)}")
    for chain, (_, length, first, last) in summary.items():
        names = order.get(chain, [])
        if len(names) != length or names[0] != first or names[-1] != last:
            fail(f"{path}: chain {chain} order does not match its table row")
    return summary, order


def verilog_name(name):
    """Netlist form of a database instance name."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def instance_span(text, name):
    """Start and end of an instance's connection list."""
    match = re.search(r"\bsg13g2_sdfrbp\w*\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not match:
        fail(f"scan flop {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def damage(text, summary, order, mode, chain):
    """Cut, invert or cross a chain at a flop inside it."""
    if chain not in summary:
        fail(f"no chain {chain} to damage")
    names = order[chain]
    if mode in ("cut", "invert"):
        name = names[len(names) // 2]
        start, end = instance_span(text, name)
        connection = SCAN_DATA.search(text, start, end)
        if not connection:
            fail(f"{name} has no SCD connection")
        net = connection[1]
        if mode == "cut":
            replacement = ".SCD(1'b0)"
            added = ""
        else:
            replacement = ".SCD(scan_damage_inverted)"
            added = f" wire scan_damage_inverted;\n sg13g2_inv_1 scan_damage_inverter (.A({net}), .Y(scan_damage_inverted));\n"
        text = text[: connection.start()] + replacement + text[connection.end():]
        position = text.rindex("endmodule")
        text = text[:position] + added + text[position:]
        print(f"scan setup: {mode} chain {chain} at {name}, position {len(names) // 2 + 1} of {len(names)}")
        return text
    if mode == "cross":
        other = (chain + 1) % len(summary)
        spans = []
        for victim in (chain, other):
            start, end = instance_span(text, order[victim][0])
            connection = SCAN_DATA.search(text, start, end)
            if not connection:
                fail(f"{order[victim][0]} has no SCD connection")
            spans.append(connection)
        first, second = sorted(spans, key=lambda found: found.start())
        text = (text[: first.start()] + second[0] + text[first.end(): second.start()] + first[0]
                + text[second.end():])
        print(f"scan setup: crossed the inputs of chains {chain} and {other}")
        return text
    fail(f"unknown damage '{mode}', use cut, invert or cross")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--damage", default="", help="cut, invert or cross")
    parser.add_argument("--damage-chain", type=int, default=5)
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        if not path.is_file():
            fail(f"{path} is missing")
    summary, order = read_report(args.report)
    lengths = [summary[chain][1] for chain in sorted(summary)]
    print(f"scan setup: {len(summary)} chains in {args.report}, lengths {min(lengths)} to {max(lengths)}")

    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.damage:
        text = damage(args.netlist.read_text(), summary, order, args.damage, args.damage_chain)
        netlist = args.out / f"damaged_{args.damage}.v"
        netlist.write_text(text)
        print(f"scan setup: wrote {netlist}")
    (args.out / "netlist.f").write_text(f"{netlist}\n")
    (args.out / "lengths.f").write_text("".join(f"+length{chain}={summary[chain][1]}\n" for chain in sorted(summary)))


if __name__ == "__main__":
    main()
