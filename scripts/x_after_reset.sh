#!/bin/bash
# Four-state reset check

set -u -o pipefail
build=${CHECKS_BUILD:-build/checks}/x_after_reset
patch_file=""
if [ $# -gt 0 ]; then
  patch_file=$1
  build=$build.$(basename "$patch_file" .patch)
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "x-after-reset: FAIL, $1"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"

# Read the sources from design.json
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || fail "design.json not read"
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))") \
  || fail "design.json not read"

# Apply a patch to a copy of the RTL
if [ -n "$patch_file" ]; then
  echo "x-after-reset: RTL patched with $patch_file"
  mkdir -p "$build/copy"
  cp -r rtl "$build/copy/" || fail "RTL not copied"
  patch -d "$build/copy" -p1 --quiet < "$patch_file" || fail "$patch_file does not apply"
  rtl_files=$(for file in $rtl_files; do echo "$build/copy/$file"; done)
fi

# Collect the kit models of the macros, their cores and the cells that the RTL instantiates
models=""
for macro in $macros; do
  [ -f "$sram_models/$macro.v" ] || fail "no kit model for $macro"
  models="$models $sram_models/$macro.v"
done
models="$models $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
models="$models $cell_models/sg13g2_stdcell.v $cell_models/sg13g2_udp.v"

# Compile with Icarus and the macros' functional models.
# Concurrent assertions are left out, since Icarus cannot run them.
echo "x-after-reset: compiling $(echo $rtl_files | wc -w) RTL files with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$build/x_after_reset.vvp" -s x_after_reset_tb \
  scripts/x_after_reset_tb.sv $rtl_files $models > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" | grep -i "error" | head -20
[ $status -eq 0 ] || fail "Icarus could not compile the RTL (see $build/compile.log)"

# Simulate and read the verdict
echo "x-after-reset: simulating"
timeout 600 vvp -n "$build/x_after_reset.vvp" 2>&1 | tee "$build/simulation.log"
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "FAIL" "$build/simulation.log" && exit 1
grep -q "^x-after-reset: PASS$" "$build/simulation.log" || fail "no verdict in $build/simulation.log"
