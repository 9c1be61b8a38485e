#!/usr/bin/env bash
# Antenna ratios on a streamed layout, with the metal and gates inside the
# SRAMs and pads, and with a driver or diode counted only from the metal that
# joins it to the gate.
#
# Usage: scripts/antenna_gds.sh GDS TOPCELL OUT_DIR
#
# The kit's deck (antenna.drc) marks a gate's net as protected once a diffusion
# of more than 0.16 um2 is on it at the top metal. A gate that an SRAM input or
# a router's detour joins to its driver only at Metal4 then passes, although
# the wire below Metal4 was etched with the gate alone. This check runs the
# kit's deck with three edits, made here at run time into OUT_DIR/strict.drc
# (the deck itself is not copied into the project): the mark is dropped, the
# diffusion is read with each layer, and a layer's ratio is 0 only where a
# diffusion of more than 0.16 um2 joins the gate at that layer.
# scripts/antenna_report.py then judges the report. The deck is run again only
# when the GDS differs from the one that OUT_DIR's report was made from.
set -euo pipefail

# klayout reads the report path from the deck's folder, so both are absolute.
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
script_dir=$(cd "$(dirname "$0")" && pwd)

[ -f "$gds" ] || { echo "ANTENNA FAIL: no layout $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA FAIL: no deck $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc.new"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$edit" "$out/strict.drc.new"; then
    echo "ANTENNA FAIL: the kit's deck no longer takes the edit: $edit"
    exit 1
  fi
done

stamp="$(md5sum < "$gds" | cut -d' ' -f1) $(md5sum < "$out/strict.drc.new" | cut -d' ' -f1) $top"
if [ -f "$out/antenna.lyrdb" ] && [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$stamp" ]; then
  echo "antenna: report of $(date -r "$out/antenna.lyrdb" -u '+%F %T') on the same layout and deck"
else
  rm -f "$out/antenna.lyrdb" "$out/stamp" "$out/deck.log"
  mv "$out/strict.drc.new" "$out/strict.drc"
  start=$(date +%s)
  if ! timeout "${ANTENNA_TIMEOUT:-7200}" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
      -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1; then
    tail -5 "$out/klayout.log"
    echo "ANTENNA FAIL: the deck did not finish"
    exit 1
  fi
  echo "antenna: deck ran $(( $(date +%s) - start )) s on $threads threads"
  echo "$stamp" > "$out/stamp"
fi
rm -f "$out/strict.drc.new"
python3 "$script_dir/antenna_report.py" "$out/antenna.lyrdb" "$out/deck.log" ${ANTENNA_ALLOWANCE:-}
