#!/usr/bin/env bash
set -uo pipefail

make_flags=(--no-print-directory "$@")
passed=0
failed=0

report() {
    local name=$1 status=$2 seconds=$3
    if ((status == 0)); then
        echo "=== $name: passed in $seconds s"
        passed=$((passed + 1))
        return 0
    fi
    echo "=== $name: FAILED in $seconds s"
    failed=$((failed + 1))
    return 1
}

step() {
    local name=$1
    shift
    local start=$SECONDS status=0
    echo "=== $name"
    "$@" || status=$?
    report "$name" $status $((SECONDS - start))
}

skip() {
    echo "=== $1: FAILED (not run, $2)"
    failed=$((failed + 1))
}

# BACKGROUND STEPS
# A step that runs beside others keeps its output in a log of its own, which is
# printed when the step is collected, so that the streams do not interleave.
mkdir -p build/ci
declare -A step_pids
launch() {
    local key=$1
    shift
    local start=$SECONDS
    rm -f "build/ci/$key.seconds"
    (
        "$@"
        status=$?
        echo $((SECONDS - start)) >"build/ci/$key.seconds"
        exit $status
    ) >"build/ci/$key.log" 2>&1 &
    step_pids[$key]=$!
}

collect() {
    local key=$1 name=$2 status=0
    wait "${step_pids[$key]}" || status=$?
    echo "=== $name"
    cat "build/ci/$key.log"
    report "$name" $status "$(cat "build/ci/$key.seconds" 2>/dev/null || echo "?")"
}

# THREADS
# The function checks run beside the flow on a quarter of the cores. On one
# thread they took 1,153 s, against 1,806 s for the flow to global placement on
# two. The placed-database and floorplan checks run on one thread each beside
# the early sign-off.
cores=${NUM_CORES:-8}
function_cores=$((cores / 4))
((function_cores >= 1)) || function_cores=1
flow_cores=$((cores - function_cores))
((flow_cores >= 1)) || flow_cores=1
early_cores=$((flow_cores - 2))
((early_cores >= 1)) || early_cores=1
echo "ci: $cores cores, $function_cores for the function checks, $flow_cores for the flow"

# SYNTHESIS
# The function checks read the synthesized netlist, so they start once it is
# written.
step "synthesis" make "${make_flags[@]}" synth NUM_CORES=$cores

# FUNCTION
launch function make "${make_flags[@]}" ci-function NUM_CORES=$function_cores

# FLOW TO GLOBAL PLACEMENT
if step "floorplan and global placement" make "${make_flags[@]}" gpl NUM_CORES=$flow_cores; then
    launch place make "${make_flags[@]}" check-place CHECK_STAGE=gpl NUM_CORES=1
    launch floorplan make "${make_flags[@]}" check-floorplan CHECK_STAGE=gpl NUM_CORES=1
    step "early sign-off" make "${make_flags[@]}" early CHECK_STAGE=gpl NUM_CORES=$early_cores
    collect place "placed database"
    collect floorplan "floorplan and scan"
else
    skip "placed database" "no global placement"
    skip "early sign-off" "no global placement"
    skip "floorplan and scan" "no global placement"
fi

collect function "sign-off lock, design, bench, coverage and mutants"

echo "$passed passed, $failed failed"
((failed == 0))
