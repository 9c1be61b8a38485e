#!/usr/bin/env bash
# Memory BIST on a netlist, fault-free and with one faulty memory at a time
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/kerala_tnr/final.v}
out=${OUT:-build/checks/bist}
faults=${FAULTS:-0 1 2 3 4 5 6 7 8 9}
seconds=${TIMEOUT:-900}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "BIST FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "the kit's SRAM model is missing"
rm -rf "$out"
mkdir -p "$out"
echo "netlist $netlist"

scripts/gate_models.sh "$out" || fail "no cell models"

# Faulty memory model
# A copy of the PDK model in which the instance named by the testbench
# reads bit 0 as 1. March C- reads zeros at every address, so the fault is
# seen in its first read pass.
python3 - "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/sram_core_faulty.v" <<'EOF' || fail "SRAM model not patched"
import sys
text = open(sys.argv[1]).read()
original = "assign A_DOUT=  dr_r;"
if text.count(original) != 1:
    sys.exit("the kit's SRAM model has changed: no single 'assign A_DOUT' line")
fault = """bit stuck = 1'b0;

function automatic bit contains(input string text, input string part);
  for (int i = 0; i + part.len() <= text.len(); i++)
    if (text.substr(i, i + part.len() - 1) == part)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  #1;
  stuck = bist_tb.fault_path != "" && contains($sformatf("%m"), bist_tb.fault_path);
  if (stuck)
    $display("fault in %m");
end

assign A_DOUT = dr_r | {{(P_DATA_WIDTH - 1){1'b0}}, stuck};"""
open(sys.argv[2], "w").write(text.replace(original, fault))
EOF

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module bist_tb --Mdir "$out/obj" -o bist \
  scripts/bist_tb.sv tb/spi_host.sv "$netlist" "$out/liberty_cells.v" scripts/simulation_cells.v \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$out/sram_core_faulty.v" \
  > "$out/verilator.log" 2>&1 || { tail -30 "$out/verilator.log"; fail "Verilator build failed"; }

# Runs
failed=0
for fault in none $faults; do
  log=$out/fault_$fault.log
  plusargs=""
  [ "$fault" = none ] || plusargs="+fault=$fault"
  status=0
  timeout "$seconds" "$out/obj/bist" $plusargs > "$log" 2>&1 || status=$?
  verdict=$(grep -E "^BIST (PASS|FAIL)" "$log" | tail -1 || true)
  result=$(grep -E "^STATUS" "$log" | tail -1 || true)
  if [ $status -eq 124 ]; then
    verdict="BIST FAIL: timed out after $seconds s"
  elif [ $status -ne 0 ]; then
    verdict="BIST FAIL: exited with $status"
  elif [ -z "$verdict" ]; then
    verdict="BIST FAIL: no verdict in $log"
  fi
  echo "fault $fault: $result: $verdict"
  if [ "$verdict" != "BIST PASS" ]; then
    grep "^ERROR" "$log" | head -5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed runs failed"
echo "BIST PASS"
