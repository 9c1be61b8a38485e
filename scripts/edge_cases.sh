#!/usr/bin/env bash
# edge_cases_tb at a given CHROMA_TAPS: scripts/edge_cases.sh TAPS OUT PLUSARGS...
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 TAPS OUT PLUSARGS..." >&2
  exit 2
fi
taps=$1
out=$2
shift 2
jobs=${JOBS:-1}
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

rm -rf "$out"
mkdir -p "$out"

# Package copy with the chosen filter length
sed -E "s/(localparam int CHROMA_TAPS = )[0-9]+;/\1$taps;/" rtl/kerala_pkg.sv >"$out/kerala_pkg.sv"
if ! grep -q "localparam int CHROMA_TAPS = $taps;" "$out/kerala_pkg.sv"; then
  echo "FAIL build: CHROMA_TAPS not found in rtl/kerala_pkg.sv" >&2
  exit 1
fi

scripts/gate_models.sh "$out" >/dev/null || { echo "FAIL build: no cell models"; exit 1; }

# Design files, cell and macro models and bench files as the sign-off configuration names them
python3 - "$out" >"$out/files.txt" <<'EOF'
import json, os, sys, tomllib
out = sys.argv[1]
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/kerala_tnr.toml", "rb"))
files = [os.path.join(out, "kerala_pkg.sv") if name == "rtl/kerala_pkg.sv" else name for name in design["files"]]
for macro in config["macro"]:
    files += [os.path.expandvars(name) for name in macro["model"]]
bench = next(entry for entry in config["extra_bench"] if entry["top"] == "edge_cases_tb")
files += [os.path.join(out, "liberty_cells.v"), "scripts/simulation_cells.v"]
files += bench["files"]
print("\n".join(files))
EOF

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --timescale 1ns/1ps -j 3 \
  --top-module edge_cases_tb -Mdir "$out/obj" -o edge_cases_tb \
  $(cat "$out/files.txt") >"$out/build.log" 2>&1
if [ ! -x "$out/obj/edge_cases_tb" ]; then
  tail -20 "$out/build.log"
  echo "FAIL build: see $out/build.log"
  exit 1
fi

# A run passes when its last line, Verilator's summary aside, is BENCH PASS
# and nothing failed before it
run() {
  local plusargs=$1
  local name
  local log
  name=$(echo "$plusargs" | sed -E 's/^\+//; s/ +\+/,/g; s/[^A-Za-z0-9=.,_-]/_/g')
  log=$out/$name.log
  local start=$SECONDS
  timeout 900 "$out/obj/edge_cases_tb" $plusargs +period_ns=$period_ns >"$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s): $log"
    return 1
  fi
}

status=0
running=0
for plusargs in "$@"; do
  run "$plusargs" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || status=1
    running=$((running - 1))
  fi
done
while [ "$running" -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done
exit $status
