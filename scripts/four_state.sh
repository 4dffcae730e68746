#!/bin/sh
# Usage: scripts/four_state.sh [extra.v ...]
# Extra files are compiled with the bench, each of their modules as a further
# top (tests/cases/xprop_forced_x.v is one).
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${XPROP_BUILD:-build/scripts/xprop}
mkdir -p "$build"
export TMPDIR=/tmp

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

# CLOCK GATE MODEL
# The kit's cell is a latch and an AND gate, written here for simulation only.
cat > "$build/icg_model.v" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

tops="-s tb_four_state"
for extra in "$@"; do
    [ -r "$extra" ] || fail "cannot read $extra"
    for module in $(sed -n 's/^ *module *\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$extra"); do
        tops="$tops -s $module"
    done
done

# SIMULATION
iverilog -g2012 -o "$build/four_state.vvp" $tops "$build/icg_model.v" rtl/model/fakeregfile_128x64.v \
    rtl/*.v tests/xprop/tb_four_state.v "$@" > "$build/compile.log" 2>&1 \
    || { tail -20 "$build/compile.log"; fail "the RTL did not compile"; }
vvp -n "$build/four_state.vvp" > "$build/four_state.log" 2>&1 || true

# PORT LISTS
# Every output of the cluster must be on the bench's control or data list.
outputs=$(sed -n 's/^ *output *\(\[[^]]*\]\)\{0,1\} *\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' rtl/pmu_cluster.v)
[ -n "$outputs" ] || fail "no output ports found in rtl/pmu_cluster.v"
listed=$(sed -n 's/^\(control\|data\) outputs: //p' "$build/four_state.log")
for port in $outputs; do
    case " $(echo $listed) " in
        *" $port "*) ;;
        *) fail "output $port is on neither list of the bench" ;;
    esac
done
for port in $listed; do
    case " $(echo $outputs) " in
        *" $port "*) ;;
        *) fail "the bench lists $port, which is no output of pmu_cluster" ;;
    esac
done

grep -E '^(control|data) outputs' "$build/four_state.log"
grep -E "^(pass|FAIL) " "$build/four_state.log" | head -40 || true
verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$build/four_state.log" | tail -1)
[ -n "$verdict" ] || { tail -20 "$build/four_state.log"; fail "the simulation gave no verdict"; }
echo "$verdict"
case $verdict in
    "FOUR STATE PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
