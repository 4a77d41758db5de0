# Implementation targets

FLOW_CONFIG ?= $(abspath flow/config.mk)
FLOW_WORK ?= $(abspath build/flow)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place cts grt route finish eco fill-timing handoff power-sources floorplan-check floorplan-check-detects \
  clock-report clock-picture data-slew

# Judge built stages by the content of their inputs, not by file dates, once for each top-level make.
# A fresh checkout gives every file a new date, and a restored build folder can be newer than changed inputs.
# A second top-level make on the same build folder is refused, since its restore would date or remove the results
# that the first one is building ($$PPID in the shell is this make's process).
DATES = $(PYTHON) flow/dates.py
ifeq ($(MAKELEVEL),0)
DATES_LOCK := $(shell $(DATES) lock $(FLOW_WORK) $$PPID)
ifneq ($(.SHELLSTATUS),0)
$(error $(DATES_LOCK))
endif
$(info $(DATES_LOCK))
$(info $(shell $(DATES) restore $(FLOW_WORK)))
endif

# Start again from synthesis when a constraint file changes, since the stock flow tracks only the top SDC
$(FLOW_WORK)/constraints.stamp: $(wildcard constraints/*.sdc)
	$(ORFS) clean_synth
	mkdir -p $(FLOW_WORK)
	touch $@

synth: $(FLOW_WORK)/constraints.stamp
	$(ORFS) synth
	$(DATES) record $(FLOW_WORK) synth

floorplan: $(FLOW_WORK)/constraints.stamp
	$(ORFS) floorplan
	$(DATES) record $(FLOW_WORK) floorplan

place: $(FLOW_WORK)/constraints.stamp
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_6_place_checks
	$(DATES) record $(FLOW_WORK) place

# Start a stage again when one of its hooks changes
$(FLOW_WORK)/cts.stamp: flow/before_cts.tcl flow/post_cts.tcl flow/macro_clocks.tcl flow/clock_balance.tcl \
  flow/clock_root.tcl flow/clock_split.tcl flow/clock_gate_balance.tcl flow/clock_balance_trim.tcl
	$(ORFS) clean_cts
	mkdir -p $(FLOW_WORK)
	touch $@

$(FLOW_WORK)/route.stamp: flow/fastroute.tcl flow/global_route_pre.tcl flow/global_route_post.tcl
	$(ORFS) clean_route
	mkdir -p $(FLOW_WORK)
	touch $@

cts: $(FLOW_WORK)/constraints.stamp $(FLOW_WORK)/cts.stamp
	$(ORFS) cts
	$(DATES) record $(FLOW_WORK) cts

grt: cts $(FLOW_WORK)/route.stamp
	$(ORFS) grt
	$(DATES) record $(FLOW_WORK) grt

route: grt
	$(ORFS) route
	$(DATES) record $(FLOW_WORK) route

finish: route
	$(ORFS) finish
	$(DATES) record $(FLOW_WORK) finish

# Chain removal and hold repair on the routed block, as a flow variant of its own
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vauxite/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vauxite/eco

# Delay cell, hold margin (ns), slew and capacitance margin (%), shortest buffer chain taken out, the size and
# setup slack (ns) below which the slew repair's buffers are sized up, the antenna diode, and the reach (um, x plus y)
# beyond which a memory output gets a buffer, of the ECO
ECO_SETTINGS = ECO_HOLD_CELL=sg13g2_dlygate4sd1_1 ECO_HOLD_MARGIN=0.1 ECO_SLEW_MARGIN=15 ECO_CHAIN_MIN=4 ECO_SIZE_CELL=sg13g2_buf_8 ECO_SIZE_SLACK=0.3 \
  ECO_DIODE_CELL=sg13g2_antennanp ECO_MEMORY_REACH=200 ECO_MEMORY_BUFFER=sg13g2_buf_4

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_eco.odb: $(FINAL_RESULTS)/6_final.odb flow/eco_extract.tcl flow/eco_repair.tcl
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=6_0_eco_extract ECO_SOURCE=$(FINAL_RESULTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(FINAL_RESULTS) $(ECO_SETTINGS)
	$(DATES) record $(FLOW_WORK) eco

# Metal fill, timing-aware: the nets whose slow-corner setup slack in func or shift mode is below the threshold
# in flow/fill.json, and the clock nets, keep the wide spacing; the rest of each layer fills at the kit's spacing.
FILL_MODES = func shift
FILL_NETS_A0 = $(foreach mode,$(FILL_MODES),$(ECO_RESULTS)/fill_nets_$(mode).txt)
FILL_INPUTS = flow/metal_fill.tcl flow/fill.json flow/fill_nets.tcl flow/fill_keepout.py scripts/fill_density.py

# $(1) flow variant, $(2) its results folder, $(3) database to fill, $(4) its SDC, $(5) fill rules, $(6) protected nets,
# $(7) 1 where some of the protected nets come from the other revision.
# Then the final report, the GDS, and the kit's density deck on it, which fails the stage when a density rule on
# Metal1 to Metal5 or TopMetal1 breaks (the GDS is then renamed, so that the stage runs again).
define FILL_STAGE
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/fill_keepout.py) RUN_LOG_NAME_STEM=6_1_fill_keepout \
	  FILL_DB=$(3) FILL_NETS="$(6)" FILL_RULES=$(5) FILL_KEEPOUT_DB=$(2)/6_1_keepout.odb FILL_NETS_OTHER_REVISION=$(7)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/metal_fill.tcl) RUN_LOG_NAME_STEM=6_1_metal_fill \
	  FILL_KEEPOUT_DB=$(2)/6_1_keepout.odb FILL_RULES=$(5) FILL_SDC=$(4)
	rm -f $(2)/6_1_keepout.odb
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(PYTHON_EXE) scripts/fill_density.py $(2)/6_final.gds $(FLOW_WORK)/reports/ihp-sg13g2/vauxite/$(1)/fill_density \
	  || { mv $(2)/6_final.gds $(2)/6_final.gds.density_failed; exit 1; }
endef

# The protected nets of a database before fill: $(1) flow variant, $(2) its results folder, $(3) the database,
# $(4) fill rules. Writes $(2)/fill_nets_MODE.txt.
define FILL_PROTECT
	rm -f $(2)/fill_slow.spef
	for mode in $(FILL_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/fill_nets.tcl) RUN_LOG_NAME_STEM=6_1_fill_nets_$$mode \
	    FILL_DB=$(3) FILL_SPEF=$(2)/fill_slow.spef FILL_MODE=$$mode \
	    FILL_SDC=$(abspath constraints)/vauxite_$$mode.sdc FILL_RULES=$(4) \
	    FILL_NETS_OUT=$(2)/fill_nets_$$mode.txt || exit 1; \
	done
endef

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_0_eco.odb $(FILL_INPUTS)
	$(call FILL_PROTECT,eco,$(ECO_RESULTS),$(ECO_RESULTS)/6_0_eco.odb,$(abspath flow/fill.json))
	$(call FILL_STAGE,eco,$(ECO_RESULTS),$(ECO_RESULTS)/6_0_eco.odb,$(ECO_RESULTS)/6_0_eco.sdc,$(abspath flow/fill.json),$(FILL_NETS_A0),0)
	$(DATES) record $(FLOW_WORK) fill

# Setup and hold at each corner and in each mode, as extracted and with the fill drawn as grounded wires,
# of A0 (FILL_TIMING_VARIANT=eco) or A1 (a1), with the total signal capacitance of each extraction
FILL_TIMING_VARIANT ?= eco
FILL_TIMING ?= $(abspath build/fill-timing/$(FILL_TIMING_VARIANT))
FILL_TIMING_TARGET = $(if $(filter a1,$(FILL_TIMING_VARIANT)),a1-eco,eco)

fill-timing: $(FILL_TIMING_TARGET)
	rm -rf $(FILL_TIMING)
	mkdir -p $(FILL_TIMING)
	for corner in slow fast; do for grounded in 0 1; do for mode in $(FILL_MODES); do \
	  $(ORFS) FLOW_VARIANT=$(FILL_TIMING_VARIANT) run RUN_SCRIPT=$(abspath flow/fill_timing.tcl) \
	    RUN_LOG_NAME_STEM=fill_timing_$${corner}_$${mode}_$$grounded \
	    FILL_TIMING_ODB=$(FLOW_WORK)/results/ihp-sg13g2/vauxite/$(FILL_TIMING_VARIANT)/6_final.odb \
	    FILL_TIMING_SDC=$(abspath constraints)/vauxite_$$mode.sdc FILL_TIMING_MODE=$$mode \
	    FILL_TIMING_CORNER=$$corner FILL_TIMING_GROUNDED=$$grounded FILL_TIMING_OUT=$(FILL_TIMING) \
	    > $(FILL_TIMING)/$${corner}_$${mode}_$$grounded.log 2>&1 || exit 1; \
	done; done; done
	for spef in $(FILL_TIMING)/*.spef; do \
	  awk -v name=$$(basename $$spef .spef) '/^\*C_UNIT/ {unit = $$3} /^\*D_NET/ {total += $$3; nets++} \
	    END {if (unit != "PF" || nets == 0) exit 1; printf "signal capacitance %s %.1f pF over %d nets\n", name, total, nets}' $$spef \
	    || { echo "fill-timing: no capacitance unit or net in $$spef"; exit 1; }; \
	done | tee $(FILL_TIMING)/capacitance.txt
	grep -h -E "^(Fill timing: .* corner|worst slack m|tns |unit )" $(FILL_TIMING)/*.log | tee $(FILL_TIMING)/summary.txt
	test $$(grep -c "^worst slack m" $(FILL_TIMING)/summary.txt) -eq 16

# Hand-off views: GDS, abstract, netlist, constraints by mode, parasitics and timing models by corner, spare-cell map,
# scan chain report (the placement's, which both revisions keep)
HANDOFF ?= $(abspath build/handoff)

# $(1) flow variant, $(2) folder
define HANDOFF_VIEWS
	mkdir -p $(2)
	cp $(FLOW_WORK)/results/ihp-sg13g2/vauxite/$(1)/6_final.gds $(2)/vauxite.gds
	cp $(FLOW_WORK)/reports/ihp-sg13g2/vauxite/base/scan_chains.txt $(2)/vauxite_scan_chains.txt
	SPARE_ODB=$(FLOW_WORK)/results/ihp-sg13g2/vauxite/$(1)/6_final.odb SPARE_MAP=$(2)/vauxite_spares.csv openroad -no_init -no_splash -threads 1 -exit scripts/spare_map.tcl
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff_views HANDOFF_DIR=$(2)
	for mode in func shift; do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_DIR=$(2) HANDOFF_MODE=$$mode || exit 1; \
	done
	for corner in slow typ fast; do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_DIR=$(2) HANDOFF_CORNER=$$corner || exit 1; \
	done
	ls -l $(2)
endef

handoff: eco
	$(call HANDOFF_VIEWS,eco,$(HANDOFF))

# Feed points for the sign-off configuration's [power] table
power-sources:
	@POWER_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=floorplan_check

# Passes only when the check rejects a config that turns the south macros' pins away from the band
floorplan-check-detects:
	! $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=floorplan_check_detects \
	  DESIGN_CONFIG=$(abspath tests/cases/floorplan_wrong_orientation.mk) > $(FLOW_WORK)/floorplan_check_detects.log 2>&1
	grep "FAIL  u_align_a orientation setting R0" $(FLOW_WORK)/floorplan_check_detects.log

# Clock tree report and picture of a database: CLOCK_ODB (default A0's final), CLOCK_SPEF (default none, placement
# estimates), CLOCK_CORNER, and the share of cycles in which the clock gates open in the workload (release 1.1's)
CLOCK_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_SPEF ?=
CLOCK_CORNER ?= typ
CLOCK_GATED_SHARE ?= 0.0758
CLOCK_OUT ?= $(abspath build/clock)

clock-report:
	mkdir -p $(CLOCK_OUT)
	CLOCK_REPORT_ODB=$(CLOCK_ODB) CLOCK_REPORT_SPEF=$(CLOCK_SPEF) CLOCK_REPORT_CORNER=$(CLOCK_CORNER) \
	  CLOCK_REPORT_GATED=$(CLOCK_GATED_SHARE) CLOCK_REPORT_SDC=$(abspath constraints/vauxite_func.sdc) \
	  CLOCK_REPORT_MACROS="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl > $(CLOCK_OUT)/report_$(CLOCK_CORNER).log 2>&1 \
	  || { tail -5 $(CLOCK_OUT)/report_$(CLOCK_CORNER).log; exit 1; }
	grep "^clock-report" $(CLOCK_OUT)/report_$(CLOCK_CORNER).log

clock-picture:
	mkdir -p $(CLOCK_OUT)
	CLOCK_DUMP_ODB=$(CLOCK_ODB) CLOCK_DUMP=$(CLOCK_OUT)/tree.txt openroad -no_init -no_splash -exit scripts/clock_tree_dump.tcl
	$(PYTHON) scripts/clock_tree_picture.py $(CLOCK_OUT)/tree.txt $(CLOCK_OUT)/clock_tree.png

# Data-path slew survey of a layout at one corner and mode: SLEW_ODB (default A0's final), SLEW_SPEF (default
# sign-off's extraction of A0 at that corner), SLEW_CORNER, SLEW_MODE. A report only; sign-off judges the limit.
SLEW_ODB ?= $(ECO_RESULTS)/6_final.odb
SLEW_CORNER ?= slow
SLEW_MODE ?= func
SLEW_CONDITION = $(word 2,$(subst :, ,$(filter $(SLEW_CORNER):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))
SLEW_SPEF ?= $(abspath build/signoff/vauxite/parasitics/$(SLEW_CONDITION).spef)
SLEW_OUT ?= $(abspath build/slew)
SLEW_SRAM_CONDITION = $(subst m40C,m55C,$(SLEW_CONDITION))
SLEW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(SLEW_CONDITION).lib \
  $(foreach macro,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"),\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(SLEW_SRAM_CONDITION).lib)

data-slew:
	mkdir -p $(SLEW_OUT)
	SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) SLEW_SDC=$(abspath constraints)/vauxite_$(SLEW_MODE).sdc \
	  SLEW_LIBS="$(SLEW_LIBS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/data_slew.tcl > $(SLEW_OUT)/$(SLEW_CORNER)_$(SLEW_MODE).log 2>&1 \
	  || { tail -5 $(SLEW_OUT)/$(SLEW_CORNER)_$(SLEW_MODE).log; exit 1; }
	grep "^data-slew: " $(SLEW_OUT)/$(SLEW_CORNER)_$(SLEW_MODE).log | head -12
