#!/usr/bin/env python3
"""Window of a Verilator SAIF file."""

import argparse
import re
import sys

NET = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
UNITS = {"1ps": 1, "1ns": 1000, "1fs": 0.001}


def depth_change(line):
    change = 0
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "(":
            change += 1
        elif char == ")":
            change -= 1
    return change


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from-ns", type=int, required=True)
    parser.add_argument("--to-ns", type=int, required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Verilator counts toggles from $dumpvars on, but gives DURATION and T0 from time zero, so
    # the time before the window is taken off both.
    with open(args.source) as source, open(args.target, "w") as target:
        depth = 0
        dropped = False
        scale = None
        nets = 0
        toggles = 0
        unknown = 0
        found_top = False
        for number, line in enumerate(source, 1):
            stripped = line.strip()
            if depth == 1 and stripped.startswith("(TIMESCALE"):
                unit = stripped[len("(TIMESCALE"):].strip(" )")
                if unit not in UNITS:
                    sys.exit(f"window_saif: {args.source}:{number}: unknown time scale {unit}")
                scale = 1000 / UNITS[unit]
            elif depth == 1 and stripped.startswith("(DURATION"):
                if scale is None:
                    sys.exit(f"window_saif: {args.source}: DURATION before TIMESCALE")
                window = round((args.to_ns - args.from_ns) * scale)
                start = round(args.from_ns * scale)
                total = int(stripped[len("(DURATION"):].strip(" )"))
                if total < round(args.to_ns * scale):
                    sys.exit(f"window_saif: the run ended at {total} before the window's end")
                line = f"(DURATION {window})\n"
            elif depth == 1 and stripped.startswith("(INSTANCE"):
                dropped = stripped.split()[1] != args.top
                found_top |= not dropped
            elif depth >= 2 and not dropped and stripped.startswith("(") and not stripped.startswith(("(INSTANCE", "(NET")):
                match = NET.match(line)
                if not match:
                    sys.exit(f"window_saif: {args.source}:{number}: unread line {stripped[:80]}")
                name, t0, t1, tz, tx, tb, tc = match.groups()
                t0 = int(t0) - start
                if t0 < 0 or t0 + int(t1) + int(tz) + int(tx) != window:
                    sys.exit(f"window_saif: {args.source}:{number}: times do not add up to the window")
                nets += 1
                toggles += int(tc)
                unknown += int(tx) > 0
                line = f"{name} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n"
            change = depth_change(line)
            if not dropped:
                target.write(line)
            depth += change
            if depth == 1:
                dropped = False
        if depth != 0:
            sys.exit(f"window_saif: {args.source} ends inside a group")
        if not found_top:
            sys.exit(f"window_saif: {args.source} has no instance {args.top}")
        if nets == 0:
            sys.exit(f"window_saif: {args.source} has no nets under {args.top}")
    print(f"window_saif: {nets} nets, {toggles} toggles, {unknown} with unknown time, "
          f"window {args.from_ns} to {args.to_ns} ns")


if __name__ == "__main__":
    main()
