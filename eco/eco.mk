# Revision A1 ECO targets

ECO_THREADS ?= 4
ECO_TRIAL ?= build/eco-trial
# The shipped A0 is the hold ECO's database where it exists, else the routed base
ECO_A0_RESULTS ?= build/flow/results/ihp-sg13g2/vauxite
ECO_A0_ODB ?= $(firstword $(wildcard $(addprefix $(ECO_A0_RESULTS)/,eco/6_final.odb base/6_final.odb base/5_route.odb)))
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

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
