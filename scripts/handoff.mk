# Hand-off checks

HANDOFF_CHECKS ?= build/checks/handoff
HANDOFF_RESULTS ?= $(or $(FLOW_WORK),build/flow)/results/ihp-sg13g2/vauxite
SPARE_ODB ?= $(HANDOFF_RESULTS)/eco/6_final.odb
SPARE_MAP ?= $(HANDOFF_CHECKS)/vauxite_spares.csv
LAYER_A0 ?= $(HANDOFF_RESULTS)/eco/6_final.gds
LAYER_A1 ?= $(HANDOFF_RESULTS)/a1/6_final.gds
LAYER_THREADS ?= 2
LAYER_COMPARE = $(PYTHON_EXE) scripts/layer_compare.py --threads $(LAYER_THREADS)

.PHONY: spare-map layer-compare layer-compare-detects

# Spare cell map of a routed database
spare-map:
	mkdir -p $(dir $(SPARE_MAP))
	SPARE_ODB=$(SPARE_ODB) SPARE_MAP=$(SPARE_MAP) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/spare_map.tcl

# A1 may differ from A0 on metal, via and metal-fill layers only
layer-compare:
	@[ -n "$(PYTHON_EXE)" ] || { echo "layer-compare: FAIL, PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(HANDOFF_CHECKS)
	$(LAYER_COMPARE) --report $(HANDOFF_CHECKS)/layer_compare.txt $(LAYER_A0) $(LAYER_A1)

# Passes only when A0 matches itself and a copy with one cell shifted is rejected on its base layers
layer-compare-detects:
	@[ -n "$(PYTHON_EXE)" ] || { echo "layer-compare-detects: FAIL, PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(HANDOFF_CHECKS)
	$(LAYER_COMPARE) $(LAYER_A0) $(LAYER_A0) > $(HANDOFF_CHECKS)/layer_compare_self.log 2>&1
	grep "^layer-compare: PASS" $(HANDOFF_CHECKS)/layer_compare_self.log
	$(PYTHON_EXE) tests/cases/checks/layer_compare_shifted_cell.py $(LAYER_A0) $(HANDOFF_CHECKS)/a1_shifted_cell.gds
	! $(LAYER_COMPARE) $(LAYER_A0) $(HANDOFF_CHECKS)/a1_shifted_cell.gds > $(HANDOFF_CHECKS)/layer_compare_detects.log 2>&1
	grep -E "^layer-compare: FAIL, [0-9]+ base layers differ: .*(Activ|GatPoly)\.drawing" $(HANDOFF_CHECKS)/layer_compare_detects.log

# Hand-off package read-back
HANDOFF_DIR ?= build/handoff
HANDOFF_PACKAGE = $(abspath $(HANDOFF_DIR))
HANDOFF_LOGS = $(HANDOFF_CHECKS)/readback_$(notdir $(HANDOFF_PACKAGE))
HANDOFF_SRAMS = $(shell sed -n 's/^SRAM_MACROS = //p' flow/config.mk)
HANDOFF_READBACK = HANDOFF_SRAMS="$(HANDOFF_SRAMS)" openroad -no_init -no_splash -threads 4 -exit scripts/handoff_readback.tcl
HANDOFF_CASE = $(HANDOFF_CHECKS)/readback_case
HANDOFF_CASE_PIN = s_axi_rdata[7]

.PHONY: handoff-readback handoff-readback-detects

# Read the package as a chip team would, in one session for each corner's Liberty file
handoff-readback:
	@mkdir -p $(HANDOFF_LOGS)
	@failed=""; \
	for corner in slow typ fast; do \
	  echo "handoff-readback: reading corner $$corner of $(HANDOFF_PACKAGE)"; \
	  HANDOFF_DIR=$(HANDOFF_PACKAGE) HANDOFF_CORNER=$$corner $(HANDOFF_READBACK) > $(HANDOFF_LOGS)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep "^handoff-readback:" $(HANDOFF_LOGS)/$$corner.log || echo "handoff-readback: no report from corner $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-readback: FAIL, corners$$failed, logs in $(HANDOFF_LOGS)"; exit 1; fi; \
	echo "handoff-readback: PASS, corners slow typ fast of $(HANDOFF_PACKAGE)"

# Passes only when the read-back rejects a copy of the package whose LEF lacks one pin and whose scan chain
# report names one flop of each chain that the netlist does not have
handoff-readback-detects:
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)
	for view in $(HANDOFF_PACKAGE)/*; do ln -s $$view $(HANDOFF_CASE)/ || exit 1; done
	rm $(HANDOFF_CASE)/vauxite.lef
	tclsh $(CHECK_CASES)/handoff_lef_pin_removed.tcl $(HANDOFF_PACKAGE)/vauxite.lef "$(HANDOFF_CASE_PIN)" $(HANDOFF_CASE)/vauxite.lef
	rm $(HANDOFF_CASE)/vauxite_scan_chains.txt
	awk '/^chain / {print; named = 0; next} !named && NF {print $$0 "_renamed"; named = 1; next} {print}' \
	  $(HANDOFF_PACKAGE)/vauxite_scan_chains.txt > $(HANDOFF_CASE)/vauxite_scan_chains.txt
	! HANDOFF_DIR=$(abspath $(HANDOFF_CASE)) HANDOFF_CORNER=slow $(HANDOFF_READBACK) > $(HANDOFF_CHECKS)/readback_detects.log 2>&1
	grep -F "handoff-readback: miss, port $(HANDOFF_CASE_PIN) of the netlist is not in the LEF macro" $(HANDOFF_CHECKS)/readback_detects.log
	grep "^handoff-readback: miss, 8 flops of vauxite_scan_chains.txt are not in the netlist" $(HANDOFF_CHECKS)/readback_detects.log
	grep "^handoff-readback: FAIL slow" $(HANDOFF_CHECKS)/readback_detects.log

# Window of axi_clk's arrival against clk at the pins, from a package's netlist and SPEF, one corner a session
CLOCK_WINDOW_LOGS = $(HANDOFF_CHECKS)/clock_window_$(notdir $(HANDOFF_PACKAGE))
STDCELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: clock-window
clock-window:
	@mkdir -p $(CLOCK_WINDOW_LOGS); failed=""; \
	for corner in slow typ fast; do \
	  WINDOW_PACKAGE=$(HANDOFF_PACKAGE) WINDOW_CORNER=$$corner WINDOW_SRAMS="$(HANDOFF_SRAMS)" STDCELL_LIB_DIR=$(STDCELL_LIB_DIR) \
	    sta -no_init -no_splash -threads 4 -exit scripts/clock_window.tcl > $(CLOCK_WINDOW_LOGS)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep "^clock-window:" $(CLOCK_WINDOW_LOGS)/$$corner.log || { echo "clock-window: no report from corner $$corner"; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-window: FAIL, corners$$failed, logs in $(CLOCK_WINDOW_LOGS)"; exit 1; fi
