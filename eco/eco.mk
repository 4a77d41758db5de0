# Revision A1 ECO targets

ECO_THREADS ?= 4
ECO_TRIAL ?= build/eco-trial
# The shipped A0 is the hold ECO's database where it exists, else the routed base
ECO_A0_RESULTS ?= build/flow/results/ihp-sg13g2/vauxite
ECO_A0_ODB ?= $(firstword $(wildcard $(addprefix $(ECO_A0_RESULTS)/,eco/6_final.odb base/6_final.odb base/5_route.odb)))
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Routing layers as the flow sets them
ECO_ENV = PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow ECO_DIR=$(CURDIR)/$(ECO_TRIAL) \
  MIN_ROUTING_LAYER=$(shell awk '$$2 == "MIN_ROUTING_LAYER" {print $$4}' flow/config.mk) \
  MAX_ROUTING_LAYER=$(shell awk '$$2 == "MAX_ROUTING_LAYER" {print $$4}' flow/config.mk)

.PHONY: a1-trial a1-trial-equiv a1-trial-equiv-detects

# Trial of change 1 on a copy of the routed A0 database: timing before, the ECO, timing after, the proof
a1-trial:
	@test -n "$(ECO_A0_ODB)" || { echo "a1-trial: no routed A0 database in $(ECO_A0_RESULTS)"; exit 1; }
	mkdir -p $(ECO_TRIAL)
	@echo "A1 trial: starting from $(ECO_A0_ODB)"
	cp $(ECO_A0_ODB) $(ECO_TRIAL)/a0.odb
	for corner in slow fast; do \
	  $(ECO_ENV) ECO_ODB=$(CURDIR)/$(ECO_TRIAL)/a0.odb ECO_CORNER=$$corner \
	    $(ECO_OPENROAD) eco/a1_trial_report.tcl > $(ECO_TRIAL)/a0_$$corner.log 2>&1 || exit 1; \
	done
	$(ECO_ENV) ECO_START=$(CURDIR)/$(ECO_TRIAL)/a0.odb \
	  $(ECO_OPENROAD) eco/a1_change1_trial.tcl > $(ECO_TRIAL)/a1_trial.log 2>&1
	for corner in slow fast; do \
	  $(ECO_ENV) ECO_ODB=$(CURDIR)/$(ECO_TRIAL)/a1_trial.odb ECO_MAP=$(CURDIR)/$(ECO_TRIAL)/a1_spare_map.txt ECO_CORNER=$$corner \
	    $(ECO_OPENROAD) eco/a1_trial_report.tcl > $(ECO_TRIAL)/a1_$$corner.log 2>&1 || exit 1; \
	done
	$(ECO_EQUIV)
	grep -h "^ECO:\|^A1 trial:\|^worst slack\|^tns" $(addprefix $(ECO_TRIAL)/,a0_slow.log a0_fast.log a1_trial.log a1_slow.log a1_fast.log)

# Prove each part of the patch against its model
ECO_PROVE = yosys -p "read_liberty -ignore_miss_func $(ECO_SLOW_LIB); read_verilog $(1); read_verilog -sv eco/a1_$(2)_model.sv; \
  miter -equiv -flatten -make_assert a1_$(2)_model a1_$(2) miter; hierarchy -top miter; sat -verify -prove-asserts -show-ports miter"

define ECO_EQUIV
grep -q "^module a1_gate " $(ECO_TRIAL)/a1_patch.v
$(call ECO_PROVE,$(ECO_TRIAL)/a1_patch.v,gate) > $(ECO_TRIAL)/a1_equiv_gate.log 2>&1
grep "SAT proof finished" $(ECO_TRIAL)/a1_equiv_gate.log
echo "A1 trial: comparator and gating proved equal to the model"
if grep -q "^module a1_restore " $(ECO_TRIAL)/a1_patch.v; then \
  $(call ECO_PROVE,$(ECO_TRIAL)/a1_patch.v,restore) > $(ECO_TRIAL)/a1_equiv_restore.log 2>&1 && \
  grep "SAT proof finished" $(ECO_TRIAL)/a1_equiv_restore.log && \
  echo "A1 trial: restored registers' inputs proved equal to the model"; \
fi
endef

a1-trial-equiv:
	$(ECO_EQUIV)

# Passes only when the proof fails on a patch with the data inputs of every mux2 swapped
a1-trial-equiv-detects:
	sed '/sg13g2_mux2_1/{s/\.A0(/.Ax(/;s/\.A1(/.A0(/;s/\.Ax(/.A1(/}' $(ECO_TRIAL)/a1_patch.v > $(ECO_TRIAL)/a1_patch_swapped.v
	! $(call ECO_PROVE,$(ECO_TRIAL)/a1_patch_swapped.v,gate) > $(ECO_TRIAL)/a1_equiv_detects.log 2>&1
	grep -q "SAT proof finished - model found: FAIL" $(ECO_TRIAL)/a1_equiv_detects.log
	echo "A1 trial: the proof rejects the swapped patch"

# Revision A1: the RTL patch on a copy, its synthesis, the spare-cell ECO on A0's final database
A1_BUILD ?= build/a1
A1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/vauxite/a1
A1_CONFIG := signoff/vauxite_a1.toml

.PHONY: a1-rtl a1-synth a1-eco a1-bench signoff-a1 handoff-a1

a1-rtl: $(A1_BUILD)/design.json

$(A1_BUILD)/design.json: design.json eco/a1.patch eco/a1_design.py $(wildcard rtl/*.sv)
	rm -rf $(A1_BUILD)/rtl
	mkdir -p $(A1_BUILD)
	cp -r rtl $(A1_BUILD)/rtl
	patch -p1 -d $(A1_BUILD) < eco/a1.patch
	$(PYTHON) eco/a1_design.py design.json $(A1_BUILD) > $@

a1-synth: $(A1_RESULTS)/1_2_yosys.v

$(A1_RESULTS)/1_2_yosys.v: $(A1_BUILD)/design.json $(FLOW_WORK)/constraints.stamp
	$(ORFS) FLOW_VARIANT=a1 VERILOG_FILES="$$(echo $(abspath $(A1_BUILD))/rtl/*.sv)" synth

a1-eco: eco $(A1_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory $(A1_RESULTS)/6_final.gds

# A0's fill rules without TopMetal1, whose fill A1 keeps. A1 protects A0's nets and, by the same rule, the nets
# that its own timing before fill selects, among them those of the change.
A1_FILL_RULES = $(A1_RESULTS)/a1_fill.json
FILL_NETS_A1 = $(foreach mode,$(FILL_MODES),$(A1_RESULTS)/fill_nets_$(mode).txt)

$(A1_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb eco/a1_eco.tcl eco/eco.mk $(FILL_INPUTS)
	mkdir -p $(A1_RESULTS)
	$(PYTHON) -c "import json, sys; rules = json.load(open('flow/fill.json')); del rules['layers']['TopMetal1']; \
	  json.dump(rules, open(sys.argv[1], 'w'), indent=1)" $(A1_FILL_RULES)
	$(ORFS) FLOW_VARIANT=a1 run RUN_SCRIPT=$(abspath eco/a1_eco.tcl) RUN_LOG_NAME_STEM=6_0_a1_eco \
	  A1_START=$(ECO_RESULTS)/6_final.odb A1_START_SDC=$(ECO_RESULTS)/6_final.sdc
	$(call FILL_PROTECT,a1,$(A1_RESULTS),$(A1_RESULTS)/6_0_a1_eco.odb,$(A1_FILL_RULES))
	$(call FILL_STAGE,a1,$(A1_RESULTS),$(A1_RESULTS)/6_0_a1_eco.odb,$(A1_RESULTS)/6_0_a1_eco.sdc,$(A1_FILL_RULES),$(FILL_NETS_A0) $(FILL_NETS_A1),1)
	$(DATES) record $(FLOW_WORK) a1

a1-bench: a1-rtl
	$(SIGNOFF) run $(A1_CONFIG) --only lock,design,bench --out build/signoff/a1-bench

signoff-a1: a1-eco
	$(SIGNOFF) run $(A1_CONFIG) --out build/signoff/vauxite_a1

# Revision A1's hand-off views, beside A0's, with the layer comparison of the two packages' GDS.
# Build A0's package first, because the comparison reads its GDS.
handoff-a1: a1-eco
	$(call HANDOFF_VIEWS,a1,$(HANDOFF)/a1)
	$(MAKE) --no-print-directory layer-compare LAYER_A0=$(HANDOFF)/vauxite.gds LAYER_A1=$(HANDOFF)/a1/vauxite.gds
	cp $(HANDOFF_CHECKS)/layer_compare.txt $(HANDOFF)/a1/layer_compare.txt
