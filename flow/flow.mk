# Implementation targets

FLOW_CONFIG ?= $(abspath flow/config.mk)
FLOW_WORK ?= $(abspath build/flow)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place floorplan-check floorplan-check-detects

# Start again from synthesis when a constraint file changes, since the stock flow tracks only the top SDC
$(FLOW_WORK)/constraints.stamp: $(wildcard constraints/*.sdc)
	$(ORFS) clean_synth
	mkdir -p $(FLOW_WORK)
	touch $@

synth: $(FLOW_WORK)/constraints.stamp
	$(ORFS) synth

floorplan: $(FLOW_WORK)/constraints.stamp
	$(ORFS) floorplan

place: $(FLOW_WORK)/constraints.stamp
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_place_checks

floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=floorplan_check

# Passes only when the check rejects a config that turns the south macros' pins away from the band
floorplan-check-detects:
	! $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=floorplan_check_detects \
	  DESIGN_CONFIG=$(abspath tests/cases/floorplan_wrong_orientation.mk) > $(FLOW_WORK)/floorplan_check_detects.log 2>&1
	grep "FAIL  u_align_a orientation setting R0" $(FLOW_WORK)/floorplan_check_detects.log
