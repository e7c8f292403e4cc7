#!/usr/bin/env python3
"""Layout stages, rerun from the first whose inputs changed in content."""

import hashlib
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "ajuga_trk"
RESULTS = BUILD / "results" / "ihp-sg13g2" / "ajuga_trk" / "base"
KEYS = BUILD / "stages"
NETLIST = BUILD / "synth" / "ajuga_trk.v"

# Each stage: name, ORFS stage of its variables, hook variables it sources, own input files.
# A hook variable counts only for the step that sources it. Each stage's key holds the key of the
# stage before it, but for the outline, which reads the netlist itself: an unchanged netlist from
# changed sources then reruns nothing after synthesis.
STAGES = [
    ("synth", None, [], ["tools/synth.tcl", "constraints/*.sdc", "$RTL_FILES"]),
    ("outline", None, [], ["flow/outline.tcl", str(NETLIST)]),
    ("1_synth", "synth", ["PRE_SYNTH_TCL", "POST_SYNTH_TCL"], ["constraints/*.sdc"]),
    ("2_1_floorplan", "floorplan", ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "MAKE_TRACKS",
                                    "FASTROUTE_TCL", "IO_CONSTRAINTS", "FOOTPRINT_TCL"], []),
    ("2_2_floorplan_macro", "floorplan", ["PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL",
                                          "MACRO_PLACEMENT_TCL", "MACRO_PLACEMENT"], []),
    ("2_3_floorplan_tapcell", "floorplan", ["PRE_TAPCELL_TCL", "POST_TAPCELL_TCL", "TAPCELL_TCL"], []),
    ("2_4_floorplan_pdn", "floorplan", ["PRE_PDN_TCL", "POST_PDN_TCL", "PDN_TCL"], []),
    ("3_1_place_gp_skip_io", "place", ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"], []),
    ("3_2_place_iop", "place", ["PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL"], []),
    ("3_3_place_gp", "place", ["PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL"],
     ["flow/read_capture_place.tcl", "flow/scan_stitch.tcl", "flow/scan_enable_tree.tcl"]),
    ("3_4_place_resized", "place", ["PRE_RESIZE_TCL", "POST_RESIZE_TCL"], []),
    ("3_5_place_dp", "place", ["PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"], []),
    ("placed_def", None, [], ["flow/write_def.tcl"]),
    ("place_report", None, [], ["flow/report_place.tcl"]),
    ("4_1_cts", "cts", ["PRE_CTS_TCL", "POST_CTS_TCL"], []),
    ("5_1_grt", "grt", ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"], []),
    ("5_2_route", "route", ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"], ["flow/cut_resistance.tcl"]),
    ("5_3_fillcell", "route", ["PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"], []),
    ("6_1_fill", "final", ["PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL"], []),
    ("6_report", "final", ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"], []),
    ("6_gds", "final", [], []),
    ("final_def", None, [], []),
]
HOOKS = {hook for stage in STAGES for hook in stage[2]}

# Settings that every step of the flow reads, beside those that the flow's list ties to a stage
COMMON = ["PLATFORM", "DESIGN_NAME", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_FILES",
          "SLOW_LIB_FILES", "FAST_LIB_FILES", "TYP_LIB_FILES", "CORNERS", "DONT_USE_CELLS", "PLACE_SITE",
          "SDC_FILE", "DIE_AREA", "CORE_AREA", "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT",
          "MIN_BUF_CELL_AND_PORTS", "IO_PLACER_H", "IO_PLACER_V", "MIN_ROUTING_LAYER",
          "MAX_ROUTING_LAYER", "FILL_CELLS"]


def run(command, **options):
    print(f"stages: {command if isinstance(command, str) else shlex.join(command)}", flush=True)
    subprocess.run(command, check=True, cwd=ROOT, **options)


def orfs(*targets, capture=False):
    command = shlex.split(os.environ["ORFS_MAKE"]) + list(targets)
    if capture:
        return subprocess.run(command, check=True, cwd=ROOT, capture_output=True, text=True).stdout
    run(command)


def settings(stage):
    """Names of the flow's variables that a step reads."""
    listed = yaml.safe_load(Path(os.environ["FLOW_HOME"], "scripts", "variables.yaml").read_text())
    names = set(COMMON) | set(stage[2])
    for name, entry in listed.items():
        stages = entry.get("stages") or ["All stages"]
        if (stage[1] in stages or "All stages" in stages) and name not in HOOKS:
            names.add(name)
    return sorted(names)


def values(names):
    """The flow's value of each name, as its make files set them."""
    found = {}
    for line in orfs(*[f"print-{name}" for name in names], capture=True).splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            found[name] = value.strip()
    return found


def digest_file(path, digest):
    digest.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
    digest.update(path.read_bytes())


def key(stage, previous, flow_values):
    digest = hashlib.sha256(previous.encode())
    for pattern in stage[3]:
        words = os.environ.get("RTL_FILES", "").split() if pattern == "$RTL_FILES" else [pattern]
        for word in words:
            for path in sorted(ROOT.glob(word)) if not os.path.isabs(word) else [Path(word)]:
                digest_file(path, digest)
    for name in (settings(stage) if stage[1] else []):
        value = flow_values.get(name, "")
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            path = Path(word)
            if path.is_file():
                digest_file(path, digest)
    return digest.hexdigest()


def execute(name):
    if name == "synth":
        run(os.environ["SYNTH_COMMAND"], shell=True)
    elif name == "outline":
        run(os.environ["OUTLINE_COMMAND"], shell=True)
    elif name == "placed_def":
        run(os.environ["WRITE_DEF_COMMAND"], shell=True)
    elif name == "6_gds":
        orfs("do-gds")
    elif name == "final_def":
        shutil.copyfile(RESULTS / "6_final.def", BUILD / "final.def")
    elif name == "place_report":
        orfs("run", f"RUN_SCRIPT={ROOT}/flow/report_place.tcl", "RUN_LOG_NAME_STEM=3_report")
    else:
        if name == "1_synth":
            RESULTS.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(NETLIST, RESULTS / "1_2_yosys.v")
            shutil.copyfile(ROOT / "constraints" / "flow.sdc", RESULTS / "1_2_yosys.sdc")
        orfs(f"do-{name}")
        if name == "2_4_floorplan_pdn":
            orfs("do-2_floorplan", "do-2_floorplan.sdc")
        if name == "3_5_place_dp":
            orfs("do-3_place", "do-3_place.sdc")
        if name == "4_1_cts":
            orfs("do-4_cts")
        if name == "5_3_fillcell":
            orfs("do-5_route", "do-5_route.sdc")
        if name == "6_1_fill":
            orfs("do-6_1_fill.sdc", "do-6_final.sdc")


def output(name):
    if name == "synth":
        return NETLIST
    if name == "outline":
        return BUILD / "outline.mk"
    if name == "placed_def":
        return BUILD / "placed.def"
    if name == "place_report":
        return BUILD / "place.rpt"
    if name == "6_report":
        return RESULTS / "6_final.odb"
    if name == "6_gds":
        return RESULTS / "6_final.gds"
    if name == "final_def":
        return BUILD / "final.def"
    return RESULTS / f"{name}.odb"


def main(last):
    names = [stage[0] for stage in STAGES]
    if last not in names:
        sys.exit(f"stages: unknown stage {last}; known: {' '.join(names)}")
    KEYS.mkdir(parents=True, exist_ok=True)
    flow_values = None
    previous = ""
    for stage in STAGES[: names.index(last) + 1]:
        name = stage[0]
        if stage[1] and flow_values is None:
            every = sorted({n for s in STAGES if s[1] for n in settings(s)})
            flow_values = values(every)
        current = key(stage, "" if name == "outline" else previous, flow_values or {})
        stamp = KEYS / f"{name}.key"
        if stamp.exists() and stamp.read_text() == current and output(name).exists():
            print(f"stages: {name} is up to date", flush=True)
        else:
            stamp.unlink(missing_ok=True)
            execute(name)
            stamp.write_text(current)
            if name == "outline":
                flow_values = None
        previous = current


if __name__ == "__main__":
    try:
        main(sys.argv[1])
    except subprocess.CalledProcessError as error:
        sys.exit(f"stages: failed with exit code {error.returncode}")
