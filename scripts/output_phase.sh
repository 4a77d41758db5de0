#!/bin/bash
# Output slot phase simulation

set -u -o pipefail
build=${CHECKS_BUILD:-build/checks}/output_phase
patch_file=""
if [ $# -gt 0 ]; then
  patch_file=$1
  build=$build.$(basename "$patch_file" .patch)
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "output-phase: FAIL, $1"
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
  echo "output-phase: RTL patched with $patch_file"
  mkdir -p "$build/copy"
  cp -r rtl "$build/copy/" || fail "RTL not copied"
  patch -d "$build/copy" -p1 --quiet < "$patch_file" || fail "$patch_file does not apply"
  rtl_files=$(for file in $rtl_files; do echo "$build/copy/$file"; done)
fi

# Collect the kit models of the macros and their cores, and the clock gate's model
models="scripts/sg13g2_slgcp_1.v"
for macro in $macros; do
  [ -f "$sram_models/$macro.v" ] || fail "no kit model for $macro"
  models="$models $sram_models/$macro.v"
done
models="$models $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Build the output phase bench on the RTL
echo "output-phase: building with $(verilator --version)"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module vauxite_output_phase_tb \
  -Mdir "$build/obj" -o output_phase tb/axi_lite_master.sv tests/output_phase_tb.sv $rtl_files $models \
  > "$build/build.log" 2>&1 || { grep "%Error" "$build/build.log" | head; fail "bench not built"; }

# Simulate and read the verdict
echo "output-phase: simulating"
timeout 600 "$build/obj/output_phase" +seed=1 +period_ns=7.147 2>&1 | tee "$build/simulation.log"
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "BENCH FAIL" "$build/simulation.log" && fail "the bench failed"
grep -q "^BENCH PASS$" "$build/simulation.log" || fail "no verdict in $build/simulation.log"
echo "output-phase: PASS"
