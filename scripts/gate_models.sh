#!/usr/bin/env bash
# Cell models for netlist simulation from the typical Liberty
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/gate_models.sh OUT_DIR}
mkdir -p "$out"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
for file in "$lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"; do
  [ -f "$file" ] || { echo "GATE MODELS FAIL: $file is missing"; exit 1; }
done

# Yosys leaves out the two clock gates, whose Liberty gives no latch function,
# so scripts/simulation_cells.v models them.
yosys -q -l "$out/gate_models.log" -p "
  read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $out/liberty_cells.v"

cells=$(grep -c '^module' "$out/liberty_cells.v")
[ "$cells" -gt 90 ] || { echo "GATE MODELS FAIL: only $cells cells read from Liberty"; exit 1; }
echo "$cells cells from Liberty in $out/liberty_cells.v"
