#!/usr/bin/env python3
"""Area inventory of a synthesized netlist by unit and by class."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

SEQUENTIAL = ("sg13g2_dfr", "sg13g2_sdfr")
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
BUFFERS = ("sg13g2_buf", "sg13g2_inv")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
CLASSES = ["flops", "enable mux", "clock gates", "buffers", "logic"]


def read_areas(liberty):
    text = Path(liberty).read_text()
    areas = {}
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
        areas[match.group(1)] = float(match.group(2))
    if not areas:
        sys.exit(f"area inventory: no cell areas in {liberty}")
    return areas


def read_netlist(path):
    text = Path(path).read_text()
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = []
    for match in instance.finditer(text):
        master, name, body = match.groups()
        cells.append((master, name.lstrip("\\"), dict(pin.findall(body))))
    if not cells:
        sys.exit(f"area inventory: no cells in {path}")
    return cells


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_") and pin.startswith("A_DOUT"))


def unit_of(name, depth):
    parts = name.split("$")[0].split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "top"


def net_drivers(cells):
    driver = {}
    for index, (master, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = index
    return driver


def unit_owners(cells, driver, depth):
    """Give each cell the unit of the first register, clock gate or macro that it feeds."""
    owner = {}
    front = []
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(SEQUENTIAL + CLOCK_GATES) or master.startswith("RM_"):
            owner[index] = unit_of(name, depth)
            front += [(net, owner[index]) for pin, net in pins.items() if not is_output(master, pin)]
    while front:
        next_front = []
        for net, unit in front:
            index = driver.get(net)
            if index is None or index in owner:
                continue
            owner[index] = unit
            master, _, pins = cells[index]
            next_front += [(other, unit) for pin, other in pins.items() if not is_output(master, pin)]
        front = next_front
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--depth", type=int, default=3, help="levels of the instance path that name a unit")
    parser.add_argument("--scan-area", type=float, default=63.5, help="area of the scan flop that replaces each flop")
    args = parser.parse_args()

    print(f"area inventory: reading {args.netlist}", flush=True)
    areas = read_areas(args.liberty)
    cells = read_netlist(args.netlist)
    missing = sorted({master for master, _, _ in cells if not master.startswith("RM_") and master not in areas})
    if missing:
        sys.exit(f"area inventory: no area for {', '.join(missing)}")

    # Index each net's driver
    driver = net_drivers(cells)

    # Mark the enable multiplexers
    # A flop whose D input comes from a cell that reads its own Q, at most two cells back and not
    # through an exclusive OR (which an adder has), holds its value under an enable; the cells from
    # that one to D are its multiplexer.
    enable_mux = set()
    for master, _, pins in cells:
        if not master.startswith(SEQUENTIAL) or "Q" not in pins:
            continue
        output = pins["Q"]
        paths = [[driver[pins["D"]]]] if pins.get("D") in driver else []
        for path in list(paths):
            path_master, _, path_pins = cells[path[0]]
            paths += [[driver[net], path[0]] for pin, net in path_pins.items()
                      if not is_output(path_master, pin) and net in driver]
        for path in paths:
            first_master, _, first_pins = cells[path[0]]
            if "xor" in first_master or "xnor" in first_master:
                continue
            if output in [net for pin, net in first_pins.items() if not is_output(first_master, pin)]:
                enable_mux.update(path)
                break

    owner = unit_owners(cells, driver, args.depth)

    # Sum by unit and class
    table = collections.defaultdict(collections.Counter)
    flops = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("RM_"):
            continue
        unit = owner.get(index, "ports")
        area = areas[master]
        if master.startswith(SEQUENTIAL):
            kind = "flops"
            flops[unit] += 1
            area = max(area, args.scan_area)
        elif index in enable_mux:
            kind = "enable mux"
        elif master.startswith(CLOCK_GATES):
            kind = "clock gates"
        elif master.startswith(BUFFERS):
            kind = "buffers"
        else:
            kind = "logic"
        table[unit][kind] += area

    # Print the table, largest unit first
    header = f"{'unit':<44} {'flops':>7} " + " ".join(f"{name:>12}" for name in CLASSES) + f" {'total':>12}"
    print(f"areas in um2, flops at the scan flop's {args.scan_area} um2")
    print(header)
    totals = collections.Counter()
    for unit, sums in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        totals.update(sums)
        print(f"{unit:<44} {flops[unit]:>7} " + " ".join(f"{sums[name]:>12.0f}" for name in CLASSES)
              + f" {sum(sums.values()):>12.0f}")
    print(f"{'all':<44} {sum(flops.values()):>7} " + " ".join(f"{totals[name]:>12.0f}" for name in CLASSES)
          + f" {sum(totals.values()):>12.0f}")
    print(f"area inventory: {len(cells)} cells, {len(enable_mux)} in enable multiplexers")


if __name__ == "__main__":
    main()
