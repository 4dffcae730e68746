#!/usr/bin/env bash
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-$model_dir/../build/model}
threads=4
mkdir -p "$build_dir"

command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

# RUN ONE MODEL
# Usage: run NAME SOURCE [CONSTANT=VALUE ...]. Each override replaces one
# line of the const block, and a missing constant stops the run. The
# verifier's exit status is left in status and its state count in states.
run() {
  local name=$1 source=$2
  shift 2
  local model=$build_dir/$name.m
  cp "$model_dir/$source" "$model"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$model"
    grep -q "^  $constant: $value;" "$model" || { echo "$name: no constant $constant in $source"; exit 1; }
  done

  # The finished state has no enabled rule, so progress is checked by the
  # liveness properties rather than by deadlock detection.
  rumur --quiet --threads $threads --deadlock-detection off --colour off \
    --output "$build_dir/$name.c" "$model"
  cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  status=0
  timeout 300 "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || status=$?
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build_dir/$name.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "$name: FAIL, still running after 300 s"
    exit 1
  fi
}

# Usage: check NAME SOURCE [CONSTANT=VALUE ...]. Passes when no error is found.
check() {
  run "$@"
  local name=$1
  if [ $status -ne 0 ] || ! grep -q "No error found" "$build_dir/$name.log" || [ -z "$states" ]; then
    echo "$name: FAIL (${states:-no} states), see $build_dir/$name.log"
    grep -E "failed|violated|error" "$build_dir/$name.log" | head -5
    exit 1
  fi
  echo "$name: PASS, $states states"
}

# Usage: check_fails NAME SOURCE MESSAGE [CONSTANT=VALUE ...]. Passes only
# when the verifier stops on the named assertion or invariant, so a model
# that breaks in another way still fails.
check_fails() {
  local name=$1 source=$2 message=$3
  shift 3
  run "$name" "$source" "$@"
  if [ $status -eq 0 ] || [ -z "$states" ] \
      || ! grep -F "failed" "$build_dir/$name.log" | grep -qF "$message"; then
    echo "$name: FAIL, expected \"$message\" (${states:-no} states), see $build_dir/$name.log"
    grep -E "failed|violated|error" "$build_dir/$name.log" | head -5
    exit 1
  fi
  echo "$name: PASS, fails as expected after $states states"
}

# BUFFER AND TOKEN PROTOCOL
check buffers buffers.m

# Pending-done width against the write path of the specification: skid buffer
# 2, spine 1, PMU input 1 and pmu_wr_fifo 8 vectors, smallest buffer 4 vectors.
check buffers_in_flight buffers.m BUFFERS=4 VECTORS=4 PASSES=8 WRITE_PATH=12 DONE_WIDTH=3

# READ PIPELINE, CREDIT PULSES AND ROUTE DRAIN
# The default is a PMU of the south arm behind the merge register.
check read_pipe read_pipe.m

# The drain count covers 3 enable stages, LANES - 1 replays, 4 registers and
# the merge register.
check read_pipe_three_lanes read_pipe.m LANES=3 PATTERNS=8 DRAIN_CYCLES=10
check read_pipe_eight_lanes read_pipe.m LANES=8 BANKS=1 PATTERNS=1 DRAIN_CYCLES=15

# PMUs with no merge register, each at its own exact count. The head's count
# of 15 leaves them one spare cycle.
check read_pipe_near read_pipe.m MERGE_STAGES=0 DRAIN_CYCLES=8
check read_pipe_near_eight_lanes read_pipe.m LANES=8 BANKS=1 PATTERNS=1 MERGE_STAGES=0 DRAIN_CYCLES=14

# Credit count and FIFO depth of the RTL
check read_pipe_full_depth read_pipe.m DEPTH=12 VECTORS=13 ROUTE_CLOSES=1

# AHB CROSSING
# From an idle crossing, with the slave's responses left out, at any ratio
# of the clocks. A 3-cycle rst_n pulse leaves core_in_reset low for up to 2
# cycles between the synchronizer and the end of the reset pipeline.
# Without the armed registers the core hold ends there on the acknowledge
# of the same reset.
check crossing_core_reset crossing.m START=1 RST_PULSES=1 FRST_PULSES=0 RESPONSES=0 ROUNDS=20
check_fails crossing_old_core_reset crossing.m "start without a launched access" \
  ARMED=0 START=1 RST_PULSES=1 FRST_PULSES=0 RESPONSES=0

# One pulse of each reset at any time. The holds end within 21 rounds of
# both clocks after both resets are high.
check crossing_both_resets crossing.m START=1 RST_PULSES=1 FRST_PULSES=1 RESPONSES=0 ROUNDS=21

# The slave's responses and pairs of pulses need the interface's clock
# range. RATIO=3 allows any fclk period of at least 3 clk periods, which
# covers the range of 4 with margin for jitter.
check crossing_responses crossing.m START=1 RATIO=3 RST_PULSES=1 FRST_PULSES=1
check crossing_core_pulses crossing.m START=1 RATIO=3 RST_PULSES=2 FRST_PULSES=0 RESPONSES=0
check crossing_fabric_pulses crossing.m START=1 RATIO=3 RST_PULSES=0 FRST_PULSES=2

# A fabric half that arms at its first edge out of reset fails two frst_n
# pulses at the rated ratio. The mended one still fails them when an fclk
# period can hold as few as 2 clk edges.
check_fails crossing_fabric_pulses_first_edge crossing.m "start without a launched access" \
  ARM_WAIT=0 START=1 RATIO=4 RST_PULSES=0 FRST_PULSES=2 RESPONSES=0
check_fails crossing_fabric_pulses_ratio_2 crossing.m "response for an access that was not served" \
  START=1 RATIO=2 RST_PULSES=0 FRST_PULSES=2

echo "model: PASS"
