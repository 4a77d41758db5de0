# Vauxite-TEQ build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/vauxite.toml
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*_256x*_c2_bm_bist.v)

.PHONY: all cases cases-check model-test lint bench function early clean

all: place

# Reference model and test cases
cases:
	$(PYTHON) -m model.cases --out tests/cases

cases-check:
	$(PYTHON) -m model.cases --check

model-test:
	$(PYTHON) -m pytest -q model

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module vauxite $(RTL_FILES)

# Sign-off groups that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage,faults --out build/signoff/function

# Constraints and taps on the placed database
early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

include flow/flow.mk

FLOW_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/vauxite/base

include scripts/checks.mk
include eco/eco.mk
include scripts/handoff.mk

# Full sign-off: both revisions to GDS, the command on each, the read-back of both packages, then the project's own checks.
# A failure of one step still lets the later ones run, so that every miss is seen.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: eco handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/vauxite || status=1; \
	{ $(MAKE) --no-print-directory handoff-a1 && $(SIGNOFF) run $(A1_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/vauxite_a1; } || status=1; \
	$(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(HANDOFF)/a1 || status=1; \
	$(MAKE) --no-print-directory handoff-readback-detects HANDOFF_DIR=$(HANDOFF) || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_RESULTS=$(ECO_RESULTS) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
