#!/usr/bin/env bash
set -uo pipefail

make_flags=(--no-print-directory "$@")
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed"
        passed=$((passed + 1))
        return 0
    fi
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    return 1
}

skip() {
    echo "=== $1: FAILED (not run, $2)"
    failed=$((failed + 1))
}

# FUNCTION
step "sign-off lock, design, bench, coverage and mutants" make "${make_flags[@]}" ci-function

# FLOW TO PLACEMENT
if step "synthesis, floorplan and placement" make "${make_flags[@]}" place; then
    step "placed database" make "${make_flags[@]}" check-place
    step "early sign-off" make "${make_flags[@]}" early
    step "floorplan and scan" make "${make_flags[@]}" check-floorplan
else
    skip "placed database" "no placed database"
    skip "early sign-off" "no placed database"
    skip "floorplan and scan" "no placed database"
fi

echo "$passed passed, $failed failed"
((failed == 0))
