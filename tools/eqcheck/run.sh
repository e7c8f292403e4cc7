#!/usr/bin/env bash
# Netlist to RTL equivalence

set -euo pipefail

netlist=${EQ_NETLIST:?}
build=${EQ_DIR:?}
threads=${EQ_THREADS:?}
budget=${EQ_BUDGET_S:?}
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib

finish() {
    local status=$?
    if [ $status -eq 0 ]; then echo "EQCHECK PASS"; else echo "EQCHECK FAIL"; fi
    exit $status
}
trap finish EXIT

if [ ! -f "$netlist" ]; then
    echo "eqcheck: no netlist $netlist"
    exit 1
fi
echo "eqcheck: netlist $netlist"

# Synthesize the RTL again for its stages and hints
synth=$build/synth
rm -rf "$synth"
mkdir -p "$synth"
echo "eqcheck: synthesizing the RTL into $synth"
if ! SYNTH_THREADS=$threads SYNTH_STAGES=$synth/stages gatesyn tools/synth.tcl "$synth" $RTL_FILES \
        > "$synth/synth.log" 2>&1; then
    tail -30 "$synth/synth.log"
    exit 1
fi

# Lay out the run folder
# eqcheck refuses paths through symbolic links and inputs beside its job, so the run goes
# in the real folder with the inputs in a folder below.
mkdir -p "${EQ_RUN:?}"
run=$(realpath "$EQ_RUN")
rm -rf "$run"
mkdir -p "$run/in"
echo "eqcheck: running in $run"

# Write the reference without the scan outputs
# The RTL ties scan_out low and the layout stitches the chains to it, so it is compared on neither side.
echo "eqcheck: writing the reference"
gatesyn ref --top ajuga_trk --lib "$lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" --remove-port scan_out --threads "$threads" \
    -o "$run/in/ref.v" --findings "$run/in/ref.findings" $RTL_FILES > "$run/ref.log" 2>&1 \
    || { tail -30 "$run/ref.log"; exit 1; }

# Copy the netlist without the scan outputs
python3 tools/eqcheck/drop_ports.py --top ajuga_trk --port scan_out "$netlist" "$run/in/ajuga_trk.v"

# Write the job
cp -r "$synth/hints" "$run/in/hints"
python3 tools/eqcheck/write_job.py --hints "$run/in/hints/hints.lec" \
    --set LIB_DIR="$lib_dir" --set THREADS="$threads" --set BUDGET="$budget" --allow "clock_gates: as_enables" \
    tools/eqcheck/job.yaml "$run/job.yaml"

# Prove
echo "eqcheck: proving with $threads threads within $budget s"
status=0
(cd "$run" && eqcheck --config job.yaml) 2>&1 | tee "$run/eqcheck.out" || status=$?
echo "$status" > "$run/exit_code"
echo "eqcheck: exit $status"
exit $status
