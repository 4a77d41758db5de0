# Own sign-off checks

CHECKS_BUILD ?= build/checks
CHECKS_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/vauxite/base)
# The flow writes the chain report at placement, which both revisions keep
CHECKS_CHAIN_REPORT ?= build/flow/reports/ihp-sg13g2/vauxite/base/scan_chains.txt
CHECKS_DATABASE ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
LATENCY_A0_RUNS ?= build/signoff/vauxite/bench
LATENCY_A1_RUNS ?= build/signoff/vauxite_a1/bench
CHECK_CASES = tests/cases/checks

# The block is closed flat as one level, so flat timing across a hierarchy has no check of its own
OWN_CHECKS = scan-shift x-after-reset output-phase targets latency-equal clock-slew layer-compare fill-density antenna
OWN_DETECTS = $(addsuffix -detects,$(OWN_CHECKS))

export CHECKS_BUILD

.PHONY: checks own-checks own-checks-detects $(OWN_CHECKS) $(OWN_DETECTS)

checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks; status=$$?; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks-detects && exit $$status

# Run every check, so that one failure does not hide the others
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

own-checks-detects:
	@failed=""; \
	for check in $(OWN_DETECTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks on bad inputs: FAIL:$$failed"; exit 1; fi; \
	echo "own checks on bad inputs: PASS"

# Scan shift through every chain of the final netlist, or of the latest database until routing
scan-shift:
	FLOW_RESULTS=$(CHECKS_RESULTS) SCAN_CHAIN_REPORT=$(CHECKS_CHAIN_REPORT) scripts/scan_shift.sh

# Four-state simulation of the RTL through both resets
x-after-reset:
	scripts/x_after_reset.sh

# Slot phase of every output, counted from the core reset's release
output-phase:
	scripts/output_phase.sh

# Outline, clock tree and spare targets
targets:
	@[ -n "$(CHECKS_DATABASE)" ] || { echo "targets: FAIL, no database in $(CHECKS_RESULTS)"; exit 1; }
	scripts/check_targets.sh $(CHECKS_DATABASE)

# Decision latency of A0 and A1 from their bench runs
latency-equal:
	scripts/latency_equal.sh $(LATENCY_A0_RUNS) $(LATENCY_A1_RUNS)

# Clock tree slew, only where the SDC limits it
clock-slew:
	@[ -n "$(CHECKS_DATABASE)" ] || { echo "clock-slew: FAIL, no database in $(CHECKS_RESULTS)"; exit 1; }
	scripts/check_clock_slew.sh $(CHECKS_DATABASE) constraints

# The kit's density deck on both revisions' GDS, as the fill stages ran it: every density rule on Metal1 to
# Metal5 and TopMetal1 holds
FILL_DENSITY_REPORTS ?= build/flow/reports/ihp-sg13g2/vauxite
fill-density:
	@status=0; for variant in eco a1; do \
	  echo "fill-density: $$variant"; \
	  $(PYTHON) scripts/fill_density.py --judge $(FILL_DENSITY_REPORTS)/$$variant/fill_density/run.log \
	    $$(ls $(FILL_DENSITY_REPORTS)/$$variant/fill_density/*.lyrdb 2>/dev/null | head -1) || status=1; \
	done; exit $$status

# Antenna ratios on both revisions' GDS, with the memories' own wires and gates, where a diode or a driver
# protects only the layers from the one that joins it upward. The two decks run side by side.
ANTENNA_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/vauxite
ANTENNA_VARIANTS ?= eco a1
antenna:
	@mkdir -p $(CHECKS_BUILD)/antenna
	@for variant in $(ANTENNA_VARIANTS); do \
	  echo "antenna: $$variant, $(ANTENNA_RESULTS)/$$variant/6_final.gds"; \
	  $(PYTHON) scripts/antenna_strict.py $(ANTENNA_RESULTS)/$$variant/6_final.gds $(CHECKS_BUILD)/antenna/$$variant \
	    > $(CHECKS_BUILD)/antenna/$$variant.log 2>&1 & \
	done; wait; \
	status=0; for variant in $(ANTENNA_VARIANTS); do \
	  echo "antenna: $$variant"; cat $(CHECKS_BUILD)/antenna/$$variant.log; \
	  tail -n 20 $(CHECKS_BUILD)/antenna/$$variant.log | grep -q "^antenna: PASS" || status=1; \
	done; exit $$status

# Each target below passes only when its check rejects a bad input
scan-shift-detects:
	@mkdir -p $(CHECKS_BUILD)
	! FLOW_RESULTS=$(CHECKS_RESULTS) SCAN_CHAIN_REPORT=$(CHECKS_CHAIN_REPORT) \
	  scripts/scan_shift.sh $(CHECK_CASES)/scan_shift_enable_tied.tcl > $(CHECKS_BUILD)/scan_shift_detects.log 2>&1
	grep -E "^scan-shift: chain 3 .* bits wrong" $(CHECKS_BUILD)/scan_shift_detects.log
	! FLOW_RESULTS=$(CHECKS_RESULTS) SCAN_CHAIN_REPORT=$(CHECKS_BUILD)/no_scan_chains.txt \
	  scripts/scan_shift.sh > $(CHECKS_BUILD)/scan_shift_detects_no_report.log 2>&1
	grep "^scan-shift: FAIL, no chain report at" $(CHECKS_BUILD)/scan_shift_detects_no_report.log

x-after-reset-detects:
	@mkdir -p $(CHECKS_BUILD)
	! scripts/x_after_reset.sh $(CHECK_CASES)/x_after_reset_held_valid.patch > $(CHECKS_BUILD)/x_after_reset_detects.log 2>&1
	grep "^x-after-reset: be_valid is X or Z" $(CHECKS_BUILD)/x_after_reset_detects.log

output-phase-detects:
	@mkdir -p $(CHECKS_BUILD)
	! scripts/output_phase.sh tests/faults/release_phase_early.patch > $(CHECKS_BUILD)/output_phase_detects.log 2>&1
	grep -m 1 "^ERROR: be_valid in slot phase 3 of the count from the rst_n release, expected phase 4" \
	  $(CHECKS_BUILD)/output_phase_detects.log

targets-detects:
	@mkdir -p $(CHECKS_BUILD)
	@[ -n "$(CHECKS_DATABASE)" ] || { echo "targets-detects: FAIL, no database in $(CHECKS_RESULTS)"; exit 1; }
	! scripts/check_targets.sh $(CHECKS_DATABASE) $(CHECK_CASES)/targets_west_spares_removed.tcl \
	  > $(CHECKS_BUILD)/targets_detects.log 2>&1
	grep -E "FAIL +[1-9][0-9]* of [0-9]+ functional flops beyond" $(CHECKS_BUILD)/targets_detects.log
	! scripts/check_targets.sh $(CHECKS_DATABASE) $(CHECK_CASES)/targets_late_register.tcl \
	  > $(CHECKS_BUILD)/targets_detects_skew.log 2>&1
	grep -E "FAIL +clk skew [0-9.]+ ns, limit 0.450 ns" $(CHECKS_BUILD)/targets_detects_skew.log

latency-equal-detects:
	@mkdir -p $(CHECKS_BUILD)
	! LATENCY_REPORT=$(CHECKS_BUILD)/latency_equal_detects.txt \
	  scripts/latency_equal.sh $(CHECK_CASES)/latency_a0 $(CHECK_CASES)/latency_a1_longer \
	  > $(CHECKS_BUILD)/latency_equal_detects.log 2>&1
	grep "^latency-equal: A0 and A1 differ" $(CHECKS_BUILD)/latency_equal_detects.log

# The bad input adds a clock-path limit to a copy of the constraints
clock-slew-detects:
	@[ -n "$(CHECKS_DATABASE)" ] || { echo "clock-slew-detects: FAIL, no database in $(CHECKS_RESULTS)"; exit 1; }
	rm -rf $(CHECKS_BUILD)/clock_slew_case
	mkdir -p $(CHECKS_BUILD)/clock_slew_case
	cp -r constraints $(CHECKS_BUILD)/clock_slew_case/
	cat $(CHECK_CASES)/clock_slew_limit.sdc >> $(CHECKS_BUILD)/clock_slew_case/constraints/vauxite_common.sdc
	! scripts/check_clock_slew.sh $(CHECKS_DATABASE) $(CHECKS_BUILD)/clock_slew_case/constraints \
	  > $(CHECKS_BUILD)/clock_slew_detects.log 2>&1
	grep -E "^clock-slew: (func|shift) mode, (slow|fast) corner: [0-9]+ pins over their limit" $(CHECKS_BUILD)/clock_slew_detects.log

# The density deck's log and report of the release 1.0 fill on A0, in which Metal2 to Metal4 break their rules
fill-density-detects:
	@mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) scripts/fill_density.py --judge $(CHECK_CASES)/fill_density_1_0/run.log \
	  $(CHECK_CASES)/fill_density_1_0/density.lyrdb > $(CHECKS_BUILD)/fill_density_detects.log 2>&1
	grep "^fill-density: FAIL M2Fil.h on Metal2: " $(CHECKS_BUILD)/fill_density_detects.log
	grep "^fill-density: FAIL M3.j on Metal3" $(CHECKS_BUILD)/fill_density_detects.log

# A gate under a 40 um2 Metal2 plate whose diode joins it only on Metal3, which the kit's own deck passes;
# the same layout with the diode joined on Metal1 must pass, and a missing GDS must fail
antenna-detects:
	@mkdir -p $(CHECKS_BUILD)
	rm -rf $(CHECKS_BUILD)/antenna_cases
	klayout -b -r scripts/antenna_cases.py -rd out_dir=$(CHECKS_BUILD)/antenna_cases
	! $(PYTHON) scripts/antenna_strict.py $(CHECKS_BUILD)/antenna_cases/diode_on_metal3.gds \
	  $(CHECKS_BUILD)/antenna_cases/metal3 > $(CHECKS_BUILD)/antenna_detects.log 2>&1
	grep -E "^antenna: FAIL Ant.b_Metal2: 1 gates" $(CHECKS_BUILD)/antenna_detects.log
	grep -E "^  gate at \(1.00, 0.50\) um, ratio 308.9" $(CHECKS_BUILD)/antenna_detects.log
	$(PYTHON) scripts/antenna_strict.py $(CHECKS_BUILD)/antenna_cases/diode_on_metal1.gds \
	  $(CHECKS_BUILD)/antenna_cases/metal1 > $(CHECKS_BUILD)/antenna_detects_joined.log 2>&1
	grep "^antenna: PASS" $(CHECKS_BUILD)/antenna_detects_joined.log
	! $(PYTHON) scripts/antenna_strict.py $(CHECKS_BUILD)/antenna_cases/missing.gds \
	  $(CHECKS_BUILD)/antenna_cases/missing > $(CHECKS_BUILD)/antenna_detects_missing.log 2>&1
	grep "^antenna: FAIL, no GDS at" $(CHECKS_BUILD)/antenna_detects_missing.log
