#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
#
# Usage: scripts/scan_flush.sh [NETLIST [CHAIN_LIST]]     the flow's stitched netlist by default
set -euo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
netlist=${1:-$flow_dir/9_stitch.v}
chain_list=${2:-$flow_dir/reports/9_scan_chains.txt}
build=${SCAN_FLUSH_DIR:-build/xscan/scan_flush}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

give_up() {
    echo "scan_flush: $1"
    echo "SCAN FLUSH FAIL"
    exit 1
}

[[ -f "$netlist" ]] || give_up "no netlist $netlist"
[[ -f "$chain_list" ]] || give_up "no chain list $chain_list"

# Read the chain lengths
plusargs=()
chains=0
total=0
while read -r word chain _ clock _ length _; do
    [[ "$word" == chain ]] || continue
    [[ "$length" =~ ^[0-9]+$ ]] || give_up "chain $chain has no length in $chain_list"
    plusargs+=("+chain${chain}_length=$length")
    echo "scan_flush: chain $chain on $clock, $length flops"
    chains=$((chains + 1))
    total=$((total + length))
done < "$chain_list"
[[ $chains -eq 8 ]] || give_up "$chains chains in $chain_list, 8 expected"

# Compare the chains with the scan flops of the netlist. The spare flops stay off the chains.
flops=$(grep -E "^ *sg13g2_sdf[a-z]+_[0-9]+ " "$netlist" | grep -cvE "^ *sg13g2_sdf[a-z]+_[0-9]+ spare_" || true)
spares=$(grep -cE "^ *sg13g2_sdf[a-z]+_[0-9]+ spare_" "$netlist" || true)
echo "scan_flush: $total flops on chains, $flops scan flops in $netlist besides $spares spare flops"
[[ $total -eq $flops ]] || give_up "the chains do not hold every scan flop"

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

# Delay every flop and latch output by 100 ps in a run-time copy of the cell models.
# With zero-delay cells a flop behind a clock buffer can take the value that
# the flop before it launched in the same time step, and the chain then seems short.
sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
grep -q "buf #0.1 (Q" "$build/sg13g2_stdcell.v" || give_up "no flop output found to delay in the cell models"

# Build
# Icarus is used because Verilator needs about 20 minutes to build the kit cell models at this size.
sources=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$build/sg13g2_stdcell.v"
    "$build/netlist.v"
    "$build/wrapper.v"
    tb/scan_flush_tb.sv
)
start=$SECONDS
echo "scan_flush: building in $build"
iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$build/scan_flush.vvp" \
    "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -v sorry "$build/build.log" | tail -20; give_up "build failed, see $build/build.log"; }
echo "scan_flush: build took $((SECONDS - start)) s"

# Shift and read the verdict
start=$SECONDS
set +e
timeout "${SCAN_FLUSH_TIMEOUT:-1200}" stdbuf -oL vvp -n "$build/scan_flush.vvp" "${plusargs[@]}" 2>&1 \
    | tee "$build/run.log" | grep --line-buffered -v "^SCAN FLUSH \|\$finish called"
status=${PIPESTATUS[0]}
set -e
echo "scan_flush: shift simulation took $((SECONDS - start)) s"
verdict=$(grep "^SCAN FLUSH " "$build/run.log" | tail -1 || true)
if [[ $status -ne 0 || -z "$verdict" ]]; then
    tail -5 "$build/run.log"
    echo "scan_flush: simulator stopped with status $status"
    verdict="SCAN FLUSH FAIL"
fi
echo "$verdict"
[[ "$verdict" == "SCAN FLUSH PASS" ]]
