#!/usr/bin/env bash
# Test command of the repository
#
# Steps: vectors against their generator, the sign-off command's lock, design, bench and
# mutant checks, the flow through placement and scan stitching (its own checks stop it on
# an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply),
# the sign-off command's early run on the stitched database, and the floorplan and scan check.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
jobs=${SIGNOFF_JOBS:-8}
passed=0
failed=0
mkdir -p build

step() {
    local name=$1
    shift
    echo "test: $name"
    if "$@" > "build/test_$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "test: $name passed"
    else
        failed=$((failed + 1))
        echo "test: $name FAILED"
        tail -25 "build/test_$name.log"
    fi
}

# A sign-off run passes here only with PASS, OPEN or PARTIAL as its verdict
signoff_step() {
    local log=$1
    shift
    signoff run signoff/mesa_bpd.toml "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && [[ $status -eq 0 ]]
}

step vectors make check-vectors
step function signoff_step build/test_function_signoff.log \
    --only lock,design,bench,mutants -j "$jobs" --out build/signoff-function
step place make stitch FLOW_DIR="$flow_dir"
step early signoff_step build/test_early_signoff.log \
    --early "$flow_dir/9_stitch.odb" -j "$jobs" --out build/signoff-early
step floorplan make check-floorplan FLOW_DIR="$flow_dir"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
