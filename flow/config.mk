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
# Twenty-one chains serve core_clk and one each the other domains, so that no chain crosses a domain.
export SCAN_CHAIN_CLOCKS = $(foreach chain,$(shell seq 0 20),core_clk) smp_clk ring_clk ref_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Placement
# Spread the cells over the whole L. At 0.62 they packed into the north-west
# at 0.6 local density and left the east of the north arm and the south of the
# west arm empty, while the cells need only 0.46 of the free area.
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Wire parasitics of the estimates, scaled per corner as sign-off scales its
# extraction (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# Repair slew and capacitance with a margin at every stage. The placement
# estimate read the product SRAM data inputs under their 0.595 ns limit and the
# read registers under 300 fF, and run 16 routed them at up to 1.07 ns and
# 324 fF, more than the post-route repair could mend.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
# Repair every failing endpoint, which are few once the engine paths are cut
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1
# Never clone a gate in timing repair, because a clone of a root clock gate
# left the FIRM gate at its pin and put its copy far from it.
export SKIP_GATE_CLONING = 1
# Skip the stock per-stage timing reports, which take minutes at this size.
# The placed design is reported by flow/report_place.tcl instead.
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/connect.tcl

# Routing tracks on the cells' grid (flow/tracks.tcl)
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# Clock trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most
# eight sinks. A trunk buffer every 100 um made the core_clk tree 4.1 ns deep at
# the slow corner, and every 400 um 3.0 ns, with the wire delay between buffers
# still small.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# Timing is repaired after the tree in flow/cts_post.tcl, once the SDC has been
# read again with the tree built, so that the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export L2CORR_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Global routing
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Fill cells without decap cells, which break rule M1.b next to some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
