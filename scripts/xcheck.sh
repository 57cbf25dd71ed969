#!/usr/bin/env bash
# Four-state check after reset
#
# Usage: scripts/xcheck.sh [NETLIST]     the RTL of design.json when no netlist is given
set -euo pipefail
cd "$(dirname "$0")/.."

build=${XCHECK_DIR:-build/xscan/xcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=${1:-}
mkdir -p "$build"

give_up() {
    echo "xcheck: $1"
    echo "XCHECK FAIL"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done

# Collect the kit models
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# Pick the design
if [[ -z "$netlist" ]]; then
    read -r -a design < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    models+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    echo "xcheck: RTL, ${#design[@]} files"
else
    [[ -f "$netlist" ]] || give_up "no netlist $netlist"

    # Copy the netlist with its module renamed, and wrap it with bus ports.
    # An instance that shares its name with a net (the tie cells) is renamed, since Verilog
    # gives both one name space.
    python3 - "$netlist" "$build/netlist.v" > "$build/wrapper.v" <<'PYTHON' || give_up "cannot read $netlist"
import re
import sys

netlist, copy = sys.argv[1:3]
text = open(netlist).read()
text = re.sub(r"^module mesa_bpd\b", "module mesa_bpd_cells", text, count=1, flags=re.M)
nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+ |\w+)\s*;", text, flags=re.M))
text = re.sub(r"^(\s*(?:sg13g2_|RM_IHPSG13_)\w*\s+)(\\\S+ |\w+)(\s*\()",
                        lambda m: m.group(1) + (m.group(2).rstrip() + "_cell " if m.group(2) in nets else m.group(2)) + m.group(3),
                        text, flags=re.M)
open(copy, "w").write(text)

widths = {}
directions = {}
vectors = set()
pattern = r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*(\w+)|\\(\w+)\[(\d+)\]|(\w+))\s*;"
for direction, msb, vector, bus, bit, single in re.findall(pattern, text, flags=re.M):
    name = vector or bus or single
    directions[name] = direction
    if vector:
        vectors.add(name)
    width = int(msb or bit or -1) + 1
    widths[name] = max(widths.get(name, 0), width)

declarations = []
connections = []
for name, width in widths.items():
    size = f"[{width - 1}:0] " if width else ""
    declarations.append(f"  {directions[name]} wire {size}{name}")
    if width and name not in vectors:
        connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in range(width)]
    else:
        connections.append(f"    .{name} ({name})")

print("module mesa_bpd (")
print(",\n".join(declarations))
print(");")
print("  mesa_bpd_cells cells (")
print(",\n".join(connections))
print("  );")
print("endmodule")
PYTHON
    design=("$build/netlist.v" "$build/wrapper.v")

    # Delay every flop and latch output by 100 ps in a run-time copy of the cell models.
    # With zero-delay cells a flop behind a clock buffer or gate can sample data that other
    # flops launched in the same time step.
    sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
    delayed=$(grep -c "buf #0.1 (Q" "$build/sg13g2_stdcell.v" || true)
    [[ $delayed -gt 0 ]] || give_up "no flop output found to delay in the cell models"
    models+=("$build/sg13g2_stdcell.v")
    echo "xcheck: netlist $netlist, flop outputs delayed by 100 ps on $delayed model lines"
fi

# Compile
echo "xcheck: compiling in $build"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -Irtl -s xcheck_tb -o "$build/xcheck.vvp" \
    "${models[@]}" "${design[@]}" tb/xcheck_tb.sv > "$build/compile.log" 2>&1; then
    grep -v "sorry" "$build/compile.log" | tail -20
    give_up "compile failed, see $build/compile.log"
fi

# Simulate and read the verdict
echo "xcheck: simulating"
start=$SECONDS
set +e
timeout "${XCHECK_TIMEOUT:-1800}" stdbuf -oL vvp -n "$build/xcheck.vvp" 2>&1 \
    | tee "$build/run.log" | grep --line-buffered -v "^XCHECK \|\$finish called"
status=${PIPESTATUS[0]}
set -e
echo "xcheck: simulation took $((SECONDS - start)) s"
verdict=$(grep "^XCHECK " "$build/run.log" | tail -1 || true)
if [[ $status -ne 0 || -z "$verdict" ]]; then
    echo "xcheck: simulator stopped with status $status"
    verdict="XCHECK FAIL"
fi
echo "$verdict"
[[ "$verdict" == "XCHECK PASS" ]]
