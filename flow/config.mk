# l2corr flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = l2corr
export DESIGN_NICKNAME = l2corr
export PLATFORM = ihp-sg13g2
ifeq ($(origin RTL_FILES), undefined)
RTL_FILES := $(shell python3 -c "import json; print(' '.join('$(PROJECT_DIR)/' + name for name in json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
endif
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_MASTERS
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, and every later stage repairs at slow and fast.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The die and the core are the L of flow/outline.py, with the notch and its halo left out.
export DIE_AREA := $(shell python3 $(FLOW_DIR)/outline.py die)
export CORE_AREA := $(shell python3 $(FLOW_DIR)/outline.py core)
export NOTCH_BOX := $(shell python3 $(FLOW_DIR)/outline.py notch)
# Drop the synthesis buffers instead of repairing timing before placement, because
# without wires that repair works on fanout estimates and runs for hours at this size.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Scan
# Thirteen chains serve core_clk and one each the other domains, so that no chain crosses a domain.
export SCAN_CHAIN_CLOCKS = $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12,core_clk) smp_clk ring_clk ref_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 5
export SKIP_LAST_GASP = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/connect.tcl
