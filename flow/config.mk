# Vauxite-TEQ flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = vauxite
export DESIGN_NICKNAME = vauxite
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# Design and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/vauxite_flow.sdc

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Standard-cell Liberty: the kit's own revision 0.1.4 (November 2025), read in place for every corner and stage.
# The LEFs stay the platform's. STDCELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib times a layout with the
# platform's revision 0.1.3 (make fill-timing only).
STDCELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Map at the slow corner, repair at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export POST_SYNTH_TCL = $(FLOW_DIR)/sdc_checks.tcl

# Floorplan: core sized from the synthesized area
export TARGET_UTILIZATION = 0.53
export TARGET_ASPECT = 1.6
export GROWTH_AFTER_SYNTHESIS = 0.18
export SPARE_SHARE = 0.027
export DIE_MARGIN = 10.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Floorplan: macro rows, keep-outs and grid
export MACRO_HALO = 10.0
export MACRO_SOUTH_ORIENT = MX
export MACRO_NORTH_ORIENT = R0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_checks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_checks.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/after_detail_place.tcl

# Placement: spare groups
export SPARE_REACH = 80.0
export SPARE_MIX = sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_xor2_1
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_EXTRA = *u_mapper*:3 *u_status*:2

# Placement: scan chains
export SCAN_CHAINS = 8
export ASYNC_INPUTS = rst_n axi_rst_n

# Clock tree, as planned in the specification (Clocking, Clock tree)
# CTS_ARGS replaces the flow's own tree settings, so the kit's fanout limit of 8 is repeated here.
CLOCK_LEAF_BUFFER = sg13g2_buf_4
CLOCK_TRUNK_BUFFER = sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 120 -sink_clustering_buffer $(CLOCK_LEAF_BUFFER) \
  -distance_between_buffers 200 -buf_list {$(CLOCK_LEAF_BUFFER) $(CLOCK_TRUNK_BUFFER)} \
  -root_buf $(CLOCK_TRUNK_BUFFER) -tree_buf $(CLOCK_TRUNK_BUFFER)

# Clock tree: root driver at the clk pin, split buffers with their largest load (pF), gated branch balance
export CLOCK_ROOT_CLOCKS = clk
export CLOCK_ROOT_DRIVER = sg13g2_buf_16
export CLOCK_SPLIT_BUFFERS = sg13g2_buf_4 0.080 sg13g2_buf_8 0.160
export CLOCK_GATE_BALANCE_CLOCK = clk
export CLOCK_GATE_BALANCE_TOLERANCE = 0.06

# Clock tree: wire estimate in kohm and pF per um
# The resistance is the extraction rules' for a minimum-width Metal2 to Metal5 wire, the capacitance the platform's.
export CLOCK_WIRE_RES = 0.44e-3
export CLOCK_WIRE_CAP = 1.448e-4
export PRE_CTS_TCL = $(FLOW_DIR)/before_cts.tcl
export MACRO_CLOCK_REACH = 150.0
export MACRO_CLOCK_BUFFER = sg13g2_buf_4
export CLOCK_DELAY_BUFFER = sg13g2_buf_4

# Clock tree: repair after the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Global routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl

# Global routing: antenna repair with a margin on the ratio, in place of the stock one
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# Fill and extraction
# Decap cells break the kit's M1.b spacing, so only plain fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules


# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cut_resistance.tcl
