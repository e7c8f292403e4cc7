#!/usr/bin/env python3
"""Port slack of the timing models against sign-off."""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = {
    "samples": ["ant*"],
    "dump_ready": ["dump_tready"],
    "dump_out": ["dump_tvalid", "dump_tlast", "dump_tdata*"],
    "port_in": ["port_req", "port_write", "port_addr*", "port_wdata*"],
    "port_out": ["port_ack", "port_rdata*"],
    "scan_in": ["scan_in*"],
    "scan_out": ["scan_out*"],
}
TITLES = {
    "samples": "Samples in",
    "dump_ready": "``dump_tready``",
    "dump_out": "Dumps out",
    "port_in": "Port in",
    "port_out": "Port out",
    "scan_in": "Scan in",
    "scan_out": "Scan out",
}
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "hold"]


def fail(message):
    sys.exit(f"port slacks: FAIL {message}")


def group_of(port):
    base = port.split("[")[0]
    for group, patterns in GROUPS.items():
        if any(fnmatch.fnmatch(port, pattern) or fnmatch.fnmatch(base, pattern) for pattern in patterns):
            return group
    return None


def signoff_slacks(folder):
    # Take the worst slack that sign-off lists for each endpoint, where the path starts or ends
    # at a port of the group
    tables = folder.glob("timing/func/*/sta.tsv")
    slacks = {}
    for table in sorted(tables):
        corner = table.parent.name.split("_")[0]
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            if len(fields) < 7:
                fail(f"unparsed line in {table}: {line}")
            check = "setup" if fields[1] == "max" else "hold"
            for point in (fields[5], fields[6]):
                group = group_of(point) if "/" not in point else None
                if group:
                    key = (group, check)
                    worst[key] = min(worst.get(key, float("inf")), float(fields[4]))
        slacks[corner] = worst
    return slacks


def model_slacks(folder, corner):
    # Take the model's slack with the budgets' driving cells, the last column of the report
    report = folder / f"ajuga_trk_{corner}.ports.rpt"
    if not report.exists():
        fail(f"no model report {report}")
    slacks = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or len(fields) != 6 or fields[0] not in GROUPS:
            continue
        slacks[(fields[0], fields[1])] = float(fields[5])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off views folder")
    parser.add_argument("--margin", type=float, required=True, help="model optimism allowed, ns")
    arguments = parser.parse_args()

    print(f"port slacks: reading {arguments.signoff} and {arguments.handoff}")
    signoff = signoff_slacks(arguments.signoff)
    missing = [corner for corner in CORNERS if corner not in signoff]
    if missing:
        fail(f"no functional timing table of sign-off at {', '.join(missing)}")

    # Tabulate both readings
    rule = "=============== ======= " + " ".join(["========"] * 6)
    lines = [rule, "Interface       Check   Slow     Slow     Typical  Typical  Fast     Fast"]
    lines.append("                        sign-off model    sign-off model    sign-off model")
    lines.append(rule)
    deviations = []
    largest = 0.0
    for group in GROUPS:
        for check in CHECKS:
            row = f"{TITLES[group]:15} {check:7}"
            for corner in CORNERS:
                model = model_slacks(arguments.handoff, corner).get((group, check))
                block = signoff[corner].get((group, check))
                if model is None or block is None:
                    fail(f"{group} {check} at {corner}: sign-off {block}, model {model}")
                row += f" {block:<8.3f} {model:<8.3f}"
                largest = max(largest, model - block)
                if model - block > arguments.margin:
                    deviations.append(f"{group} {check} {corner} by {model - block:.3f} ns")
            lines.append(row.rstrip())
    lines.append(rule)
    print("\n".join(lines))

    print(f"port slacks: the models read at most {largest:.3f} ns more slack than sign-off")
    if deviations:
        fail(f"models above sign-off by more than {arguments.margin:.3f} ns: {'; '.join(deviations)}")
    print(f"port slacks: PASS every model within {arguments.margin:.3f} ns above sign-off")


if __name__ == "__main__":
    main()
