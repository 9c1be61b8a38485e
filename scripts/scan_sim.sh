#!/usr/bin/env bash
# Scan shift and capture simulation of a netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/kerala_tnr/final.v}
out=${OUT:-build/checks/scan}
seconds=${TIMEOUT:-1800}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist is missing"
rm -rf "$out"
mkdir -p "$out"
echo "netlist $netlist"

# Cell models and chains
scripts/gate_models.sh "$out" || fail "no cell models"
python3 scripts/scan_chains.py "$netlist" --out "$out" \
  --models "$out/liberty_cells.v" scripts/simulation_cells.v $srams || fail "chains not traced"

# Each scan flop model samples its D and Q half a test clock before its
# group's capture edge, when both are settled, and notes whether its clock
# gate lets the edge through. Values read at the edge itself would race with
# the other flops of the group in a simulation without delays.
python3 - "$out/liberty_cells.v" "$out/scan_cells.v" <<'EOF' || fail "scan flop models not patched"
import re, sys
text = open(sys.argv[1]).read()
recorder = """
  parameter integer INDEX = -1;
  parameter integer GROUP = -1;
  localparam integer SLOT = INDEX < 0 ? 0 : INDEX;
  always @(scan_shift_tb.capture_sample)
    if (INDEX >= 0 && scan_shift_tb.capture_group == GROUP) begin
      scan_shift_tb.sampled_d[SLOT] = D;
      scan_shift_tb.sampled_q[SLOT] = Q;
    end
  always @(posedge CLK)
    if (INDEX >= 0 && !SCE)
      scan_shift_tb.capture_clocked[SLOT] = 1'b1;
"""
text, count = re.subn(r"^(module sg13g2_sdf\w+\(.*?\);\n)", lambda m: m.group(1) + recorder, text, flags=re.M)
if count == 0:
    sys.exit("no scan flop model found")
open(sys.argv[2], "w").write(text)
EOF

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --trace --trace-underscore --trace-depth 2 -DFUNCTIONAL \
  --top-module scan_shift_tb -I"$out" --Mdir "$out/obj" -o scan_shift \
  scripts/scan_shift_tb.sv "$out/netlist.v" "$out/scan_cells.v" scripts/simulation_cells.v \
  $srams "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/verilator.log" 2>&1 || { tail -30 "$out/verilator.log"; fail "Verilator build failed"; }

# Check run
status=0
timeout "$seconds" "$out/obj/scan_shift" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $seconds s"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q "^SCAN PASS" "$out/sim.log" || fail "no SCAN PASS in $out/sim.log"

# Activity run
# Only the nets of the netlist itself are traced. Most of their names begin
# with an underscore, which Verilator leaves out of a trace unless told
# otherwise.
status=0
timeout "$seconds" "$out/obj/scan_shift" +activity="$out/shift.vcd" > "$out/activity.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "activity run exited with $status"
grep "^ACTIVITY" "$out/activity.log" || fail "no activity window in $out/activity.log"
grep -q "^SCAN PASS" "$out/activity.log" || fail "the activity run failed, see $out/activity.log"
[ -s "$out/shift.vcd" ] || fail "no shift activity in $out/shift.vcd"
