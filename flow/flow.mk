# l2corr flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/l2corr/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/l2corr/base
FLOW_RECORDS ?= $(CURDIR)/build/flow/records
PLACED_ODB = $(FLOW_RESULTS)/3_6_place_repair_timing.odb
SIGNOFF_CONFIG ?= signoff/l2corr.toml
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
CHECK_ENV = CHECK_ODB=$(PLACED_ODB) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CORE_AREA="$$(python3 flow/outline.py core)"

.PHONY: synth floorplan place place-only early check-floorplan place-report flow-clean

synth:
	$(ORFS) synth
	python3 flow/cell_count.py $(FLOW_REPORTS)/synth_stat.txt
	python3 scripts/utilization.py $(FLOW_REPORTS)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place-only: floorplan
	$(ORFS) place place_repair_timing

# The placed design fails here on an unconstrained endpoint, a query that
# matches nothing, an illegal macro or an unconnected supply.
place: place-only
	$(CHECK_ENV) CHECK_SDC=$(CURDIR)/constraints/func.sdc openroad -no_init -exit scripts/check_placed.tcl
	$(CHECK_ENV) CHECK_SDC=$(CURDIR)/constraints/shift.sdc openroad -no_init -exit scripts/check_placed.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place-only
	$(CHECK_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

place-report: place-only
	$(ORFS) RECORD_DIR=$(FLOW_RECORDS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place run

flow-clean:
	rm -rf $(FLOW_WORK)
