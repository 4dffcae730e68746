#!/bin/sh
# Usage: tb/run.sh [test[@seed] ...] [+plusarg ...]   (default: every run)
# TB_BUILD names the build folder (default build/tb), TB_RTL replaces the RTL file list,
# TB_JOBS sets the compile jobs (default 4), and TB_PROBES=0 builds without the probes inside the PMUs
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
mkdir -p "$build"
export TMPDIR=/tmp

# Behavioural model of the kit's clock gate, for simulation only
cat > "$build/icg_model.v" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

rtl=$(ls "$root"/rtl/*.v)
if [ -n "$TB_RTL" ]; then rtl=$TB_RTL; fi

# TB_TRACE=1 adds a waveform dump for debugging, written to trace.vcd in the build folder
top="--top-module tb_cluster"
extra=""

# The read latency figure and the run-control assertion look inside the PMUs. Sign-off
# builds the bench without them, because its gate-level runs keep no internal names.
defines="+define+INTERNAL_PROBES"
if [ "${TB_PROBES:-1}" = 0 ]; then defines=""; fi
if [ -n "$TB_TRACE" ]; then
  cat > "$build/trace_dump.sv" <<EOF
module trace_dump;
  initial begin
    \$dumpfile("$build/trace.vcd");
    \$dumpvars(0, tb_cluster);
  end
endmodule
EOF
  top="--trace -Wno-MULTITOP"
  extra="$build/trace_dump.sv"
fi

verilator --binary --timing -j "${TB_JOBS:-4}" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  $defines $top -Mdir "$build/obj" -o tb_cluster \
  "$build/icg_model.v" "$root/rtl/model/fakeregfile_128x64.v" $rtl $extra \
  "$root/model/ref/pmu_ref.sv" "$root/tb/tb_cluster.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# arguments that start with + go to every run
tests=""
plusargs=""
for argument in "$@"; do
  case $argument in
    +*) plusargs="$plusargs $argument" ;;
    *) tests="$tests $argument" ;;
  esac
done
[ -n "$tests" ] || tests="workload conflicts tokens ahb routes small reset_core reset_fabric fabric_reset_pulses status random@1 random@2 random@3 powerup_fclk_idle"
status=0
for test in $tests; do
  case $test in
    *@*) args="+test=${test%@*} +seed=${test#*@}" ;;
    *) args="+test=$test" ;;
  esac
  # the power-up run starts every register at a random value, drawn from its seed (1 unless named)
  case $test in
    powerup_fclk_idle@*) args="$args +verilator+rand+reset+2 +verilator+seed+${test#*@}" ;;
    powerup_fclk_idle) args="$args +verilator+rand+reset+2 +verilator+seed+1" ;;
  esac
  log=$build/$(echo "$test" | tr '@' '_').log
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/tb_cluster" $args $plusargs +period_ns=1) > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  printf '%-16s %6.1f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' "$log" || true
  case $verdict in "BENCH PASS") ;; *) status=1 ;; esac
done
exit $status
