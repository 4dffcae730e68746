#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/formal_survivors
generated=$build/generated

fail() {
    echo "SURVIVORS FAIL: $*"
    exit 1
}

# TOOLS
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# MUTANTS
# Each edit must match exactly once in the current RTL, so an RTL change
# that moves a mutated term stops the run here.
rm -rf "$build"
mkdir -p "$generated"

python3 tests/formal/mutate.py rtl/bank_ram.v "$generated/mutant_bank_ram.v" \
    "module bank_ram (" "module bank_ram_mutant (" \
    ".ENA  (read_enable | reset)," ".ENA  (read_enable)," \
    || fail "cannot make the read gate mutant"
python3 tests/formal/mutate.py rtl/bank_ram.v "$generated/broken_bank_ram.v" \
    "module bank_ram (" "module bank_ram_mutant (" \
    ".ENA  (read_enable | reset)," ".ENA  (reset)," \
    || fail "cannot make the broken read gate"
python3 tests/formal/mutate.py rtl/pmu_rd_ag.v "$generated/mutant_pmu_rd_ag.v" \
    "module pmu_rd_ag #(" "module pmu_rd_ag_mutant #(" \
    "assign bank_request[bank] = |bank_grant[bank*8 +: 8];" \
    "assign bank_request[bank] = (bank == 13) | (|bank_grant[bank*8 +: 8]);" \
    || fail "cannot make the bank request mutant"

# READ GATE PROOFS
# abc pdr gave no result in 15 minutes on the two 8192-bit memories, so
# sby only writes the model, and yosys-abc proves it with the dprove
# settings of the signoff mutants check.
abc_script="read_aiger model/design_aiger.aig; fold; strash; &get; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500"

read_gate() {
    local task=$1
    local work=$build/read_gate_$task
    local log=$build/read_gate_$task.log

    sby -f -j 1 -d "$work" tests/formal/survivor_read_gate.sby "$task" > "$log" 2>&1
    if ! grep -q "engine_0 (none) did not return a status" "$log" || [ ! -s "$work/model/design_aiger.aig" ]; then
        result=ERROR
        detail="no model: $(grep -m1 "ERROR" "$log" | cut -c1-70)"
        return
    fi

    (cd "$work" && timeout 1200 yosys-abc -c "$abc_script") >> "$log" 2>&1
    local code=$?
    if [ $code -eq 124 ]; then
        result=TIMEOUT
        detail="yosys-abc stopped after 1200 s"
    elif [ $code -ne 0 ]; then
        result=ERROR
        detail="yosys-abc returned $code"
    elif grep -q "^Networks are equivalent" "$log"; then
        result=PASS
        detail="networks are equivalent (dprove)"
    elif grep -q "^Networks are not equivalent" "$log" && grep -q "was asserted in frame" "$log"; then
        result=FAIL
        detail="counterexample in frame $(sed -n 's/.*was asserted in frame \([0-9]*\)\..*/\1/p' "$log" | head -1)"
    else
        result=UNKNOWN
        detail=$(grep -m1 "^Networks are" "$log" | cut -c1-70)
    fi
}

# BANK REQUEST PROOFS
bank_request() {
    local task=$1
    local log=$build/bank_request_$task.log

    sby -f -j 1 -d "$build/bank_request_$task" tests/formal/survivor_bank_request.sby "$task" > "$log" 2>&1
    local code=$?
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
    [ -n "$result" ] || result=NONE
    case $result in
        PASS)
            detail=$(sed -n 's/.*\(Property proved\)\.  Time = *\([0-9.]*\) sec.*/property proved by abc pdr in \2 s/p' "$log" | head -1)
            if [ $code -ne 0 ]; then
                result=ERROR
                detail="sby returned $code"
            fi ;;
        FAIL)
            detail=$(sed -n 's/.*failed assertion survivor_bank_request\.\([^ ]*\) .* step \([0-9]*\)$/counterexample at step \2: \1/p' "$log" | head -1)
            if [ $code -ne 2 ]; then
                result=ERROR
                detail="sby returned $code"
            fi ;;
        *)
            detail=$(grep -m1 "ERROR\|TIMEOUT\|UNKNOWN" "$log" | cut -c1-70) ;;
    esac
}

# TASKS
# One at a time, one process each, and every task runs. A fault task is
# met only by a counterexample, and anything but the expected result fails.
entries=("16 read_gate prove PASS" "16 read_gate broken_gate FAIL")
for lane in 0 1 2 3 4 5 6 7; do
    entries+=("28 bank_request lane$lane PASS")
done
entries+=("28 bank_request free_start_clear FAIL")

status=0
failed=()
rows=()
for entry in "${entries[@]}"; do
    read -r survivor harness task want <<< "$entry"
    start=$(date +%s)
    $harness "$task"
    seconds=$(( $(date +%s) - start ))

    check=ok
    if [ "$result" != "$want" ] || [ -z "$detail" ]; then
        check=FAIL
        status=1
        failed+=("$survivor $task")
    fi
    rows+=("$(printf '%-8s %-17s %-8s %-8s %-5s %6s  %s' "$survivor" "$task" "$want" "$result" "$check" "$seconds" "$detail")")
done

# SUMMARY
printf '%-8s %-17s %-8s %-8s %-5s %6s  %s\n' survivor task expected result check time detail
printf '%s\n' "${rows[@]}"
if [ $status -eq 0 ]; then
    echo "SURVIVORS PASS"
else
    echo "SURVIVORS FAIL: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
fi
exit $status
