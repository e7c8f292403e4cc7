#!/usr/bin/env python3
"""Idle power check."""

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import area_inventory  # noqa: E402

TARGET_PCT = 15.0
ANNOTATED_PCT = 95.0
THREADS = "4"
TOP = "ajuga_power_tb"
SCOPE = "ajuga_power_tb/bench/dut"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
BENCH = ["model/ajuga_model_pkg.sv", "tb/ajuga_tb_pkg.sv", "tb/ajuga_trk_tb.sv", "tb/power/ajuga_power_tb.sv"]
# Each run and the figures that the testbench prints at the ends of its steady window
RUNS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "workload": ("window_start_ns", "window_end_ns"),
}


def fail(reason):
    print(f"CHECK POWER FAIL: {reason}", flush=True)
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def run(command, log, **kwargs):
    print(f"power: {' '.join(str(word) for word in command[:3])} ... > {log}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                **kwargs).returncode
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        print("\n".join(tail))
        fail(f"{command[0]} exited {status}, see {log}")
    return Path(log).read_text(errors="replace")


def unit_map(netlist):
    """Unit of each cell of the netlist, by the register or macro that it feeds."""
    cells = area_inventory.read_netlist(netlist)
    owner = area_inventory.unit_owners(cells, area_inventory.net_drivers(cells), 3)
    return {name: owner.get(index, "ports") for index, (_, name, _) in enumerate(cells)}


def read_units(result, units_of):
    """Power of each unit in mW, from the instance report."""
    units = {}
    cells = 0
    for line in Path(f"{result}.instances").read_text().splitlines():
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"[-+.0-9e]+", words[3]):
            continue
        name = words[4].replace("\\", "")
        unit = units_of.get(name, "cells outside the netlist")
        units[unit] = units.get(unit, 0.0) + float(words[3]) * 1e3
        cells += 1
    if cells == 0:
        fail(f"no instance lines in {result}.instances")
    return units


def read_report(result):
    figures = {}
    for line in result.read_text().splitlines():
        key, value = line.split(" ", 1)
        figures[key] = value
    annotation = Path(f"{result}.annotation").read_text()
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.MULTILINE)}
    if "unannotated" not in counts or "vcd" not in counts:
        fail(f"cannot read the activity annotation in {result}.annotation")
    total_pins = sum(counts.values())
    figures["annotated_pct"] = 100.0 * counts["vcd"] / total_pins
    figures["pins"] = total_pins
    for key in ("total", "macro", "pad", "clock"):
        figures[key] = float(figures[key]) * 1e3
    figures["cells"] = figures["total"] - figures["macro"] - figures["pad"]
    return figures


def main():
    pdk_root = Path(setting("PDK_ROOT"))
    layout = Path(setting("LAYOUT_DEF"))
    netlist = Path(setting("NETLIST"))
    spef = os.environ.get("SPEF", "")
    bench_command = shlex.split(setting("BENCH_COMMAND"))
    simulate = shlex.split(setting("SIMULATE_POWER"))
    gate_options = shlex.split(os.environ.get("SIMULATE_GATES_OPTIONS", ""))
    build = Path(setting("CHECKS_BUILD")) / "power"
    period = float(setting("BENCH_PERIOD_NS"))
    cycles = int(setting("POWER_CYCLES"))
    for file in [layout, netlist] + ([Path(spef)] if spef else []):
        if not file.exists():
            fail(f"no file {file}")
    build.mkdir(parents=True, exist_ok=True)

    # Find the steady windows on the RTL
    windows = {}
    for name, (start, end) in RUNS.items():
        text = run(bench_command + [f"+test={name}", f"+period_ns={period:g}"], build / f"rtl_{name}.log")
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.MULTILINE))
        if "BENCH PASS" not in text or "BENCH FAIL" in text or start not in figures or end not in figures:
            fail(f"the RTL run {name} gave no window, see {build / f'rtl_{name}.log'}")
        first, last = int(figures[start]), int(figures[end])
        close = first + round(cycles * period)
        if close > last:
            fail(f"the {name} window, {first} to {last} ns, is shorter than {cycles} cycles")
        windows[name] = (first, close)
        print(f"power: {name} window {first} to {last} ns on the RTL, taking {first} to {close} ns", flush=True)

    # List the netlist with the kit's models
    memories = [pdk_root / SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                pdk_root / SRAM_MODELS / "RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
    cells = [pdk_root / CELL_MODELS / "sg13g2_udp.v", pdk_root / CELL_MODELS / "sg13g2_stdcell.v"]
    files = build / "gates.f"
    files.write_text("\n".join(["-DFUNCTIONAL", "--timescale 1ns/1ps", *gate_options,
                                *map(str, memories + cells), str(netlist), *BENCH]) + "\n")

    # Simulate each window on the gates and report its power
    units_of = unit_map(netlist)
    results = {}
    for name, (start, end) in windows.items():
        activity = build / f"{name}.vcd"
        log = build / f"gates_{name}.log"
        activity.unlink(missing_ok=True)
        text = run(simulate + ["-f", files, "--top", TOP, f"+test={name}", f"+period_ns={period:g}",
                               f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_file={activity}"], log)
        if "POWER RUN PASS" not in text or "FAIL" in text:
            fail(f"the gate-level run {name} failed by its window's end, see {log}")
        if f"FIGURE {RUNS[name][0]} {start}" not in text:
            fail(f"the gate-level run {name} did not reach its window at {start} ns, see {log}")
        if not activity.exists() or activity.stat().st_size == 0:
            fail(f"the gate-level run {name} wrote no activity to {activity}")
        print(f"power: {name} ran on the gates, " + re.search(r"POWER WINDOW END .*", text).group(0)
              + f", {activity.stat().st_size / 1e6:.0f} MB of activity", flush=True)

        result = build / f"{name}.power"
        for stale in (result, Path(f"{result}.annotation"), Path(f"{result}.report")):
            stale.unlink(missing_ok=True)
        run(["openroad", "-threads", THREADS, "-no_splash", "-exit", "scripts/checks/report_power.tcl"],
            build / f"{name}_power.log",
            env=dict(os.environ, LAYOUT_DEF=str(layout), SPEF=spef, ACTIVITY=str(activity),
                     ACTIVITY_SCOPE=SCOPE, POWER_RESULT=str(result)))
        results[name] = read_report(result)
        results[name]["units"] = read_units(result, units_of)

        # Drop the activity, which runs to gigabytes for the workload
        activity.unlink()
        print(f"power: {name} {results[name]['total']:.3f} mW, activity on "
              f"{results[name]['annotated_pct']:.3f}% of {results[name]['pins']} pins", flush=True)
        if results[name]["annotated_pct"] < ANNOTATED_PCT:
            fail(f"the {name} run gives the activity of {results[name]['annotated_pct']:.1f}% of the pins, "
                 f"below {ANNOTATED_PCT:.0f}%")

    # Report
    print(f"power: parasitics {results['workload']['parasitics']}, typical corner, {cycles} cycles a window")
    print(f"{'run':10} {'total mW':>10} {'SRAMs mW':>10} {'cells mW':>10} {'clock mW':>10} {'clock %':>8} "
          f"{'pins %':>8}")
    for name, figures in results.items():
        print(f"{name:10} {figures['total']:10.3f} {figures['macro']:10.3f} {figures['cells']:10.3f} "
              f"{figures['clock']:10.3f} {100.0 * figures['clock'] / figures['cells']:8.1f} "
              f"{figures['annotated_pct']:8.3f}")
    print(f"{'unit':36} {'idle mW':>10} {'workload mW':>12}")
    units = results["workload"]["units"]
    for unit in sorted(units, key=lambda key: -units[key])[:24]:
        print(f"{unit:36} {results['idle']['units'].get(unit, 0.0):10.3f} {units[unit]:12.3f}")
    ratio = 100.0 * results["idle"]["cells"] / results["workload"]["cells"]
    total_ratio = 100.0 * results["idle"]["total"] / results["workload"]["total"]
    print(f"power: idle cells at {ratio:.1f}% of the workload's (with SRAMs {total_ratio:.1f}%), "
          f"at most {TARGET_PCT:.0f}%")
    if ratio > TARGET_PCT:
        fail(f"idle cell power is {ratio:.1f}% of the workload's, above {TARGET_PCT:.0f}%")
    print(f"CHECK POWER PASS: idle cells at {ratio:.1f}% of the workload's")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, AttributeError) as error:
        fail(f"stopped on {type(error).__name__}: {error}")
