#!/usr/bin/env python3
"""Idle power check."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

TARGET_PCT = 15.0
THREADS = "4"
SCOPE = "ajuga_power_tb/bench/dut"
TOP = "ajuga_power_tb"
LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
# Each run and the figures that its testbench prints at the ends of its steady window.
RUNS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "workload": ("window_start_ns", "window_end_ns"),
}


def fail(reason):
    print(f"CHECK POWER FAIL: {reason}")
    sys.exit(1)


def run(command, log, **kwargs):
    print(f"power: {' '.join(str(word) for word in command[:3])} ... > {log}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                **kwargs).returncode
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        print("\n".join(tail))
        fail(f"{command[0]} exited {status}, see {log}")


def stale(target, sources):
    if not target.exists():
        return True
    built = target.stat().st_mtime
    return any(Path(source).stat().st_mtime > built for source in sources)


def verilator(top, files, folder, extra):
    binary = folder / "obj" / f"V{top}"
    if stale(binary, [file for file in files if not file.startswith("-")]):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "files.f").write_text("\n".join(["-DFUNCTIONAL", "--timescale 1ns/1ps"] + files) + "\n")
        run(["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", *extra, "--top-module", top,
             "-Mdir", folder / "obj", "-f", folder / "files.f"], folder / "build.log")
    return binary


def main():
    flow_home = Path(os.environ["FLOW_HOME"])
    pdk_root = Path(os.environ["PDK_ROOT"])
    layout = Path(os.environ.get("LAYOUT_DEF") or "build/ajuga_trk/final.def")
    spef = os.environ.get("SPEF", "")
    build = Path(os.environ.get("CHECKS_BUILD", "build/checks")) / "power"
    period = os.environ.get("BENCH_PERIOD_NS", "8")
    for file in [layout] + ([Path(spef)] if spef else []):
        if not file.exists():
            fail(f"no file {file}")
    sram = pdk_root / SRAM_MODELS
    memories = [str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), str(sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    bench = ["model/ajuga_model_pkg.sv", "tb/ajuga_tb_pkg.sv", "tb/ajuga_trk_tb.sv"]
    design = json.load(open("design.json"))

    # Find the steady windows on the RTL
    binary = verilator("ajuga_trk_tb", memories + ["tb/sg13g2_slgcp_1.sv"] + design["files"] + bench,
                       build / "rtl", [])
    windows = {}
    for name, (start, end) in RUNS.items():
        log = build / f"rtl_{name}.log"
        run([binary, f"+test={name}", f"+period_ns={period}"], log)
        text = log.read_text()
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.MULTILINE))
        if "BENCH PASS" not in text or start not in figures or end not in figures:
            fail(f"the RTL run {name} gave no window, see {log}")
        windows[name] = (int(figures[start]), int(figures[end]))
        print(f"power: {name} window {windows[name][0]} to {windows[name][1]} ns on the RTL")

    # Write the layout's netlist and cell models from Liberty
    # The clock gate has no function in Liberty, so the testbench's own model stands in for it.
    netlist = build / "layout.v"
    if stale(netlist, [layout]):
        run(["openroad", "-threads", THREADS, "-no_splash", "-exit", "scripts/checks/write_netlist.tcl"],
            build / "netlist.log", env=dict(os.environ, LAYOUT_DEF=str(layout), NETLIST=str(netlist)))
    cells = build / "cells.v"
    liberty = flow_home / LIBERTY
    if stale(cells, [liberty]):
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
            build / "cells.log")

    # Build the testbench on the netlist
    binary = verilator(TOP, memories + ["tb/sg13g2_slgcp_1.sv", str(cells), str(netlist)] + bench +
                       ["tb/power/ajuga_power_tb.sv", "tb/power/trace.vlt"], build / "gates",
                       ["--trace-saif", "--trace-underscore", "--x-assign", "unique", "--x-initial", "unique"])

    # Run each window and report its power
    results = {}
    for name, (start, end) in windows.items():
        raw = build / f"{name}_raw.saif"
        saif = build / f"{name}.saif"
        log = build / f"gates_{name}.log"
        run([binary, f"+test={name}", f"+period_ns={period}", "+verilator+rand+reset+2",
             f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_file={raw}"], log)
        text = log.read_text()
        if "POWER RUN PASS" not in text or "BENCH FAIL" in text:
            fail(f"the gate-level run {name} failed in its window, see {log}")
        if f"FIGURE {RUNS[name][0]} {start}" not in text:
            fail(f"the gate-level run {name} did not reach its window at {start} ns, see {log}")
        print(f"power: {name} ran on the gates, " + re.search(r"POWER WINDOW END .*", text).group(0))
        run(["python3", "scripts/checks/window_saif.py", raw, saif, "--from-ns", start, "--to-ns", end,
             "--top", TOP], build / f"{name}_saif.log")
        print("power: " + (build / f"{name}_saif.log").read_text().strip())
        raw.unlink()

        result = build / f"{name}.power"
        run(["openroad", "-threads", THREADS, "-no_splash", "-exit", "scripts/checks/report_power.tcl"],
            build / f"{name}_power.log",
            env=dict(os.environ, LAYOUT_DEF=str(layout), SPEF=spef, ACTIVITY=str(saif),
                     ACTIVITY_SCOPE=SCOPE, POWER_RESULT=str(result)))
        figures = {}
        for line in result.read_text().splitlines():
            key, value = line.split(" ", 1)
            figures[key] = value
        annotation = (Path(str(result) + ".annotation")).read_text()
        counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.MULTILINE)}
        if "unannotated" not in counts or len(counts) < 2:
            fail(f"cannot read the activity annotation in {result}.annotation")
        annotated = sum(value for key, value in counts.items() if key != "unannotated")
        figures["annotated_pct"] = 100.0 * annotated / (annotated + counts["unannotated"])
        results[name] = figures

    # Report
    print(f"power: parasitics {results['workload']['parasitics']}, typical corner, activity of "
          + ", ".join(f"{name} {results[name]['annotated_pct']:.1f}%" for name in results) + " of the pins")
    print(f"{'run':10} {'total mW':>10} {'SRAMs mW':>10} {'cells mW':>10} {'clock mW':>10} {'clock %':>8}")
    cell_power = {}
    for name, figures in results.items():
        total = float(figures["total"]) * 1e3
        macro = float(figures["macro"]) * 1e3
        pad = float(figures["pad"]) * 1e3
        clock = float(figures["clock"]) * 1e3
        cell_power[name] = total - macro - pad
        print(f"{name:10} {total:10.3f} {macro:10.3f} {cell_power[name]:10.3f} {clock:10.3f} "
              f"{100.0 * clock / cell_power[name]:8.1f}")
    for name, figures in results.items():
        if figures["annotated_pct"] < 95.0:
            fail(f"the {name} run gives the activity of {figures['annotated_pct']:.1f}% of the pins, below 95%")
    ratio = 100.0 * cell_power["idle"] / cell_power["workload"]
    total_ratio = 100.0 * float(results["idle"]["total"]) / float(results["workload"]["total"])
    print(f"power: idle cells at {ratio:.1f}% of the workload's (with SRAMs {total_ratio:.1f}%), at most {TARGET_PCT:.0f}%")
    if ratio > TARGET_PCT:
        fail(f"idle cell power is {ratio:.1f}% of the workload's, above {TARGET_PCT:.0f}%")
    print(f"CHECK POWER PASS: idle cells at {ratio:.1f}% of the workload's")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, AttributeError) as error:
        fail(f"stopped on {type(error).__name__}: {error}")
