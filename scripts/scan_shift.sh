#!/bin/sh
# Usage: scripts/scan_shift.sh pmu|pmu_cluster
# SCAN_PMU_NETLIST, SCAN_TOP_NETLIST, SCAN_PMU_CHAINS and SCAN_TOP_CHAINS
# replace the routed netlists and the flow's chain lists.
set -e

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/scripts/scan}/$level
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
pmu_netlist=${SCAN_PMU_NETLIST:-build/pmu/final.v}
top_netlist=${SCAN_TOP_NETLIST:-build/pmu_cluster/final.v}
pmu_chains=${SCAN_PMU_CHAINS:-build/pmu/scan_chains.txt}
top_chains=${SCAN_TOP_CHAINS:-build/pmu_cluster/scan_chains_cts.txt}
export TMPDIR=/tmp

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

case $level in
    pmu) inputs="$pmu_netlist $pmu_chains" ;;
    pmu_cluster) inputs="$pmu_netlist $pmu_chains $top_netlist $top_chains" ;;
    *) fail "level '$level' is neither pmu nor pmu_cluster" ;;
esac
for path in $inputs rtl/model/fakeregfile_128x64.v; do
    [ -r "$path" ] || fail "cannot read $path"
done
kit_models=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null) || fail "no cell models in $models"
mkdir -p "$build"

# CELL MODELS AND CHAIN TABLE
# The kit's own models are read where they are installed. Only the wrappers
# for the other flavours are written here.
python3 tests/scan/cell_models.py "$build/cells.v" 0.05 $kit_models "$models/empty.v" \
    || fail "cell models could not be written"
if [ "$level" = pmu ]; then
    netlists=$pmu_netlist
    top=$pmu_netlist
    python3 tests/scan/chain_table.py --pmu-chains "$pmu_chains" --pmu-netlist "$pmu_netlist" \
        "$build/chains.txt" || fail "chain table could not be written"
    defines=""
else
    netlists="$pmu_netlist $top_netlist"
    top=$top_netlist
    python3 tests/scan/chain_table.py --pmu-chains "$pmu_chains" --pmu-netlist "$pmu_netlist" \
        --top-chains "$top_chains" --top-netlist "$top_netlist" "$build/chains.txt" \
        || fail "chain table could not be written"
    defines="-DCLUSTER"
fi
width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$top" | head -1)
[ -n "$width" ] || fail "$top declares no scan_in bus"
width=$((width + 1))

# SIMULATION
iverilog -g2012 -o "$build/scan.vvp" -s tb_scan_shift -DSCAN_WIDTH=$width $defines \
    tests/scan/tb_scan_shift.v "$build/cells.v" $kit_models "$models/empty.v" rtl/model/fakeregfile_128x64.v $netlists \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "the netlist did not compile"; }
vvp -n "$build/scan.vvp" +chains="$build/chains.txt" > "$build/scan.log" 2>&1 || true

grep -E '^FAIL ' "$build/scan.log" | head -40 || true
echo "$(grep -c '^pass ' "$build/scan.log") chains passed, log in $build/scan.log"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$build/scan.log" | tail -1)
[ -n "$verdict" ] || { tail -20 "$build/scan.log"; fail "the simulation gave no verdict"; }
echo "$verdict"
case $verdict in
    "SCAN SHIFT PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
