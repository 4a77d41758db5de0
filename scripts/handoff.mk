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
