#!/usr/bin/env bash
# Test command of the repository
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
    local start=$SECONDS
    echo "test: $name"
    if "$@" > "build/test_$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "test: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "test: $name FAILED in $((SECONDS - start)) s"
        tail -25 "build/test_$name.log"
        return 1
    fi
}

# Count a step as failed without running it
blocked() {
    failed=$((failed + 1))
    echo "test: $1 FAILED, not run because $2 failed"
}

# A sign-off run passes here only with PASS, OPEN or PARTIAL as its verdict
signoff_step() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && [[ $status -eq 0 ]]
}

# Check the vectors against their generator
step vectors make check-vectors

# Prove the pilot write slots under the rule for 0x4 packets
step pilot_slots make prove-pilot-slots

# Run lock, design, bench, coverage and mutants by the sign-off command
step function signoff_step signoff/mesa_bpd.toml build/test_function_signoff.log \
    --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff-function

# Run the flow through global placement. Its stages stop on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an open supply. The later steps judge 7_global.odb, so
# they are not run on a database that an earlier build left behind when this step fails.
if step global_place make global-place FLOW_DIR="$flow_dir"; then
    step early signoff_step signoff/mesa_bpd.toml build/test_early_signoff.log \
        --early "$flow_dir/7_global.odb" -j "$jobs" --out build/signoff-early
    step floorplan make check-floorplan-global FLOW_DIR="$flow_dir"
    step reset_cones make check-reset-cones FLOW_DIR="$flow_dir"
else
    blocked early global_place
    blocked floorplan global_place
    blocked reset_cones global_place
fi

echo "test: $passed passed, $failed failed in $SECONDS s"
[[ $failed -eq 0 ]]
