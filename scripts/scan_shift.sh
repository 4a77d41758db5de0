#!/bin/bash
# Scan shift simulation

set -u -o pipefail
results=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/vauxite/base}
# The chain report that the flow writes at placement; both revisions keep A0's placement and chains
chain_report=${SCAN_CHAIN_REPORT:-build/flow/reports/ihp-sg13g2/vauxite/base/scan_chains.txt}
build=${CHECKS_BUILD:-build/checks}/scan_shift
edit_script=""
if [ $# -gt 0 ]; then
  edit_script=$1
  build=$build.$(basename "$edit_script" .tcl)
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "scan-shift: FAIL, $1"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
[ -f "$chain_report" ] || fail "no chain report at $chain_report"

# Take the final netlist, or write one from the latest database until the design is routed
final=0
if [ -z "$edit_script" ] && [ -f "$results/6_final.v" ]; then
  netlist=$results/6_final.v
  final=1
  echo "scan-shift: final netlist $netlist"
else
  database=""
  for stage in 6_final 5_route 4_cts 3_place; do
    [ -f "$results/$stage.odb" ] && { database=$results/$stage.odb; break; }
  done
  [ -n "$database" ] || fail "no database in $results"
  netlist=$build/netlist.v
  echo "scan-shift: writing the netlist of $database"
  NETLIST_DATABASE=$database NETLIST_EDIT=$edit_script NETLIST_OUT=$netlist \
    openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
    || { tail -5 "$build/write_netlist.log"; fail "netlist not written"; }
  grep "^scan-shift" "$build/write_netlist.log"
fi

# Write cell models from Liberty.
# Liberty gives the clock gate no function, so it has a model of its own.
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))") \
  || fail "design.json not read"
models="$build/cells.v scripts/sg13g2_slgcp_1.v"
for macro in $macros; do
  [ -f "$sram_models/$macro.v" ] || fail "no kit model for $macro"
  models="$models $sram_models/$macro.v"
done
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || fail "no cell models from $liberty"

# Trace the chains in the netlist and compare them with the flow's report
python3 scripts/trace_scan_chains.py "$netlist" --cells $models --report "$chain_report" --out "$build/chains.hex" \
  || fail "the chains in $netlist are not whole or differ from $chain_report"

# Build the bench on the netlist
echo "scan-shift: building with $(verilator --version)"
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  scripts/scan_shift_tb.sv "$netlist" $models \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || { grep "%Error" "$build/build.log" | head; fail "bench not built"; }

# Shift from a random start state
echo "scan-shift: simulating"
timeout 600 "$build/obj/scan_shift" +chains="$build/chains.hex" +verilator+rand+reset+2 +verilator+seed+7 \
  2>&1 | tee "$build/simulation.log"
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "FAIL" "$build/simulation.log" && exit 1
grep -q "^scan-shift: all 8 chains shift$" "$build/simulation.log" || fail "no verdict in $build/simulation.log"

# Pass only on the final netlist
[ $final -eq 1 ] || fail "simulated on the netlist of $database, not the final 6_final.v"
echo "scan-shift: PASS"
