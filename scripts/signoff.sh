#!/usr/bin/env bash
set -uo pipefail

make_flags=(--no-print-directory "$@")
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
        return 0
    fi
    echo "=== $name: FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    return 1
}

skip() {
    echo "=== $1: FAILED (not run, $2)"
    failed=$((failed + 1))
}

# LAYOUT
if step "flow to GDS" make "${make_flags[@]}" gds; then
    step "sign-off command" make "${make_flags[@]}" signoff-run
    step "floorplan and scan" make "${make_flags[@]}" check-floorplan
    step "placed database" make "${make_flags[@]}" check-place
    step "clock insertion and skew" make "${make_flags[@]}" check-clock
    step "cell mix" make "${make_flags[@]}" check-cells
    step "scan shift simulation" make "${make_flags[@]}" scan-shift
    step "idle power" make "${make_flags[@]}" idle-power
    step "hand-off views, Liberty and stacking checks" make "${make_flags[@]}" handoff
    step "stacked copies across the seam" make "${make_flags[@]}" check-array
else
    for name in "sign-off command" "floorplan and scan" "placed database" "clock insertion and skew" "cell mix" \
        "scan shift simulation" "idle power" "hand-off views, Liberty and stacking checks" \
        "stacked copies across the seam"; do
        skip "$name" "no GDS"
    done
fi

# RTL
step "four-state reset check" make "${make_flags[@]}" xcheck

echo "$passed passed, $failed failed in $SECONDS s"
((failed == 0))
