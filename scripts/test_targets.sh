#!/bin/sh
set -u

out=${1:?give the build folder for the logs}
tool=${LAYOUT_TOOL:?set LAYOUT_TOOL to the timing tool that runs the Tcl scripts}
cases=tests/cases
mkdir -p "$out"
failures=0

# expect NAME CODE TEXT COMMAND...
expect() {
    name=$1
    code=$2
    text=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    status=$?
    if [ "$status" -ne "$code" ]; then
        echo "test_targets: $name exited $status, expected $code"
        tail -n 5 "$out/$name.log"
        failures=$((failures + 1))
    elif ! grep -qF "$text" "$out/$name.log"; then
        echo "test_targets: $name exited $status without '$text'"
        tail -n 5 "$out/$name.log"
        failures=$((failures + 1))
    else
        echo "test_targets: $name exited $status as expected"
    fi
}

# area, hold buffers and threshold voltage
lane=$cases/targets_lane
for target in utilization hold-share slvt; do
    expect "$target-good" 0 "PASS" python3 scripts/targets.py "$target" --level lane "$lane/good.def"
done
expect utilization-bad 1 "MISS utilization lane: 63.0%" python3 scripts/targets.py utilization --level lane "$lane/bad.def"
expect hold-share-bad 1 "MISS hold_share lane: 19.67%" python3 scripts/targets.py hold-share --level lane "$lane/bad.def"
expect slvt-bad 1 "MISS slvt_share lane: 30.00%" python3 scripts/targets.py slvt --level lane "$lane/bad.def"
for target in utilization hold-share slvt cells; do
    expect "$target-no-components" 2 "has no COMPONENTS section" \
        python3 scripts/targets.py "$target" --level lane "$lane/no_components.def"
done
expect cells-missing 2 "cannot read" python3 scripts/targets.py cells --level lane "$lane/missing.def"
expect utilization-top-no-lef 2 "the top needs --lane-lef" python3 scripts/targets.py utilization --level top "$lane/good.def"

top=$cases/targets_top
expect utilization-top-good 0 "PASS utilization top: 52.0%" \
    python3 scripts/targets.py utilization --level top --lane-lef "$top/lane.lef" "$top/good.def"
expect utilization-top-crowded 1 "MISS utilization top: 104.1%" \
    python3 scripts/targets.py utilization --level top --lane-lef "$top/lane.lef" "$top/crowded.def"
expect utilization-top-seven-lanes 2 "the top places 7 lanes" \
    python3 scripts/targets.py utilization --level top --lane-lef "$top/lane.lef" "$top/seven_lanes.def"

# clock trees
clocks=$cases/targets_clocks
expect clocks-balanced 0 "PASS clocks lane" env LEVEL=lane NUM_CORES=1 DATABASE=$clocks/balanced.def \
    SDC_FILE=$clocks/clocks.sdc REPORT=$out/balanced.tsv "$tool" -exit scripts/targets_clocks.tcl
expect clocks-skewed 1 "MISS insertion 350, skew 80" env LEVEL=lane NUM_CORES=1 DATABASE=$clocks/skewed.def \
    SDC_FILE=$clocks/clocks.sdc REPORT=$out/skewed.tsv "$tool" -exit scripts/targets_clocks.tcl
expect clocks-missing 2 "cannot read" env LEVEL=lane NUM_CORES=1 DATABASE=$clocks/missing.odb \
    SDC_FILE=$clocks/clocks.sdc REPORT=$out/missing.tsv "$tool" -exit scripts/targets_clocks.tcl

# flat timing
flat=$cases/targets_flat
run_flat() {
    sdc=$1
    spef=$2
    shift 2
    env MODE=func CORNER=slow SDC_FILE=$flat/$sdc LANE_NETLIST=$flat/lane.v TOP_NETLIST=$flat/top.v \
        LANE_SPEF=$flat/$spef TOP_SPEF=$flat/top.spef REPORT_DIR=$out/flat "$tool" -exit scripts/targets_flat.tcl
}
expect flat-relaxed 0 "PASS flat func slow" run_flat relaxed.sdc lane.spef
expect flat-tight 1 "from u_sweeper_start/QN to u_lane_0/u_chain_start/D" run_flat tight.sdc lane.spef
expect flat-no-spef 2 "LANE_SPEF is not set or not readable" run_flat relaxed.sdc missing.spef

if [ "$failures" -ne 0 ]; then
    echo "test_targets: $failures cases went wrong"
    exit 1
fi
echo "test_targets: every case ended as expected"
