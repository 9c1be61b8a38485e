#!/bin/sh
# Sequential equivalence of an RTL module and a mutated copy of it, by PDR
# usage: scripts/mutant_proof.sh TOP PATCH OUT
# Prints "equivalent", "differs" or "undecided" and exits 0, 1 or 2.
set -e
top=$1
mutation=$2
out=$3

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
patch -s -p1 -d "$out" < "$mutation"

# Mutant copy with every module renamed
for name in $(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' rtl/*.sv); do
  printf 's/^module %s\\b/module %s_mutant/\n' $name $name
  printf 's/^\\( *\\)%s\\( *[#u]\\)/\\1%s_mutant\\2/\n' $name $name
done > "$out/rename.sed"
mkdir -p "$out/mutant"
for file in "$out"/rtl/*.sv; do
  case $file in *_pkg.sv) continue ;; esac
  sed -f "$out/rename.sed" "$file" > "$out/mutant/$(basename "$file")"
done

# Miter from all-zero registers, with rst_n and every other input free
yosys -q -l "$out/yosys.log" -p "read_slang --top $top --top ${top}_mutant rtl/*_pkg.sv \
    $(ls rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ') $out/mutant/*.sv; \
  proc; opt_clean; async2sync; miter -equiv -flatten $top ${top}_mutant miter; hierarchy -top miter; \
  memory_map; opt -fast; techmap; opt -fast; dffunmap; setundef -undriven -zero; setundef -zero -init; \
  aigmap; opt_clean; write_aiger -zinit $out/miter.aig" 2> "$out/yosys.warnings"

timeout 1200 yosys-abc -c "read_aiger $out/miter.aig; strash; print_stats; pdr -T 1000" > "$out/abc.log" 2>&1 || true
if grep -q "^Property proved" "$out/abc.log"; then
  echo "$top: equivalent"
  exit 0
elif grep -q "was asserted in frame" "$out/abc.log"; then
  echo "$top: differs ($(grep -o 'asserted in frame [0-9]*' "$out/abc.log"))"
  exit 1
fi
echo "$top: undecided"
exit 2
