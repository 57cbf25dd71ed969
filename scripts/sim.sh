#!/usr/bin/env bash
# Testbench runs under Verilator
#
# Usage: scripts/sim.sh [RUN ...]        every run of design.json when none is named
#        SEED=N scripts/sim.sh ...        start every register at a random value (seed N)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${SIM_DIR:-build/sim}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Collect sources from design.json
read -r -a rtl < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a runs_all < <(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
runs=("${@:-${runs_all[@]}}")
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Build the bench once
echo "sim: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Irtl \
    --top-module mesa_bpd_tb -Mdir "$build/obj" -o Vbench \
    "${models[@]}" "${rtl[@]}" tb/mesa_bpd_tb.sv > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "sim: build failed"; exit 1; }

# Run each test and read its last line
random=()
if [[ -n "${SEED:-}" ]]; then
    random=(+verilator+rand+reset+2 +verilator+seed+"$SEED")
fi
passed=0
failed=0
for run in "${runs[@]}"; do
    log=$build/$run.log
    if "$build/obj/Vbench" +test="$run" +period_ns=7.35 "${random[@]}" > "$log" 2>&1 \
        && [[ "$(grep -v "^- " "$log" | tail -1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        passed=$((passed + 1))
        echo "sim: $run passed $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        echo "sim: $run FAILED, see $log"
        grep -m3 "BENCH FAIL\|%Error\|MISMATCH\|mismatch" "$log" || tail -3 "$log"
    fi
done
echo "sim: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
