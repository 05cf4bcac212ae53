# l2corr hand-off views

VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
# The timing models and constraints are written before the whole sign-off run,
# which checks them, so they read the flow's own extraction of the final
# database (OpenRCX with the platform's rules). The sign-off parasitics are
# copied as the SPEF views once that run has made them.
VIEWS_SPEF_SLOW ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_SPEF_FAST ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_SPEF_DIR ?= build/signoff/full/parasitics
VIEWS_CONSTRAINTS ?= constraints
VIEWS_THREADS ?= 4
VIEWS_SRAMS := $(shell sed -n 's/^SRAM_MASTERS = //p' flow/config.mk)
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF_SLOW)) \
    VIEWS_SRAMS="$(VIEWS_SRAMS)"
VIEWS_OPENROAD = openroad -no_init -threads $(VIEWS_THREADS) -exit

.PHONY: views views-inputs views-gds views-lef views-liberty views-netlist views-spef views-sdc views-check views-update

views: views-gds views-lef views-liberty views-netlist views-sdc
	@echo "views: built in $(VIEWS_DIR) from $(VIEWS_ODB)"
	@ls -l $(VIEWS_DIR)

# Stop before any tool runs when an input is missing
views-inputs:
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) \
	    $(VIEWS_CONSTRAINTS)/func.sdc $(VIEWS_CONSTRAINTS)/shift.sdc; do \
	    test -s $$file || { echo "views: FAIL missing $$file"; exit 1; }; \
	done
	test -n "$(VIEWS_SRAMS)" || { echo "views: FAIL no SRAM_MASTERS in flow/config.mk"; exit 1; }
	mkdir -p $(VIEWS_DIR)

# The GDS already holds the SRAM layouts, merged by the flow's GDS step
views-gds: views-inputs
	cp $(VIEWS_GDS) $(VIEWS_DIR)/l2corr.gds

views-lef: views-inputs
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_LEF=$(VIEWS_DIR)/l2corr.lef openroad -python -exit scripts/views/write_lef.py

# One session a corner, because with both corners loaded the fast model takes the slow clock-to-output
views-liberty: views-inputs
	$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_SDC=$(VIEWS_CONSTRAINTS)/func.sdc VIEWS_LIBERTY=$(VIEWS_DIR)/l2corr_slow.lib \
	    $(VIEWS_OPENROAD) scripts/views/write_liberty.tcl
	$(VIEWS_ENV) VIEWS_SPEF=$(abspath $(VIEWS_SPEF_FAST)) VIEWS_CORNER=fast VIEWS_SDC=$(VIEWS_CONSTRAINTS)/func.sdc \
	    VIEWS_LIBERTY=$(VIEWS_DIR)/l2corr_fast.lib $(VIEWS_OPENROAD) scripts/views/write_liberty.tcl

views-netlist: views-inputs
	$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) scripts/views/write_netlist.tcl

views-spef:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef $(VIEWS_DIR)/l2corr_slow.spef
	cp $(VIEWS_SPEF_DIR)/fast_1p32V_m40C.spef $(VIEWS_DIR)/l2corr_fast.spef

views-sdc: views-inputs
	for mode in func shift; do \
	    $(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_CONSTRAINTS)/$$mode.sdc VIEWS_OUT=$(VIEWS_DIR)/l2corr_$$mode.sdc \
	    $(VIEWS_OPENROAD) scripts/views/write_sdc.tcl || exit 1; \
	done

# Read the views back: LEF and Liberty in a test top, the netlists in Yosys,
# the constraints in plain sta. Point VIEWS_CHECK_FROM at another folder to
# check a copy.
VIEWS_CHECK_FROM ?= $(VIEWS_DIR)
views-check:
	status=0; \
	FLOW_HOME=$(FLOW_HOME) VIEWS_LEF=$(VIEWS_CHECK_FROM)/l2corr.lef VIEWS_LIBERTY_SLOW=$(VIEWS_CHECK_FROM)/l2corr_slow.lib \
	    VIEWS_LIBERTY_FAST=$(VIEWS_CHECK_FROM)/l2corr_fast.lib VIEWS_CHECK_DIR=$(VIEWS_CHECK_FROM)/check \
	    $(VIEWS_OPENROAD) scripts/views/check_views.tcl || status=1; \
	VIEWS_SRAMS="$(VIEWS_SRAMS)" python3 scripts/views/check_netlist.py $(VIEWS_CHECK_FROM) || status=1; \
	for mode in func shift; do \
	    FLOW_HOME=$(FLOW_HOME) VIEWS_SRAMS="$(VIEWS_SRAMS)" VIEWS_NETLIST=$(VIEWS_CHECK_FROM)/l2corr.v \
	    VIEWS_SDC=$(VIEWS_CHECK_FROM)/l2corr_$$mode.sdc sta -no_init -exit scripts/views/check_sdc.tcl || status=1; \
	done; \
	exit $$status

# Copy the built LEF and Liberty over the committed ones
views-update:
	cp $(VIEWS_DIR)/l2corr.lef $(VIEWS_DIR)/l2corr_slow.lib $(VIEWS_DIR)/l2corr_fast.lib views/
