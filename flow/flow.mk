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

.PHONY: synth floorplan place place-only early check-floorplan place-report ci-place ci-place-db ci-checks flow-clean \
    cts route final eco eco-ports clock-report reset-arcs reset-arcs-test layout-picture power-sources signoff \
    antenna-strict antenna-strict-test

synth:
	$(ORFS) synth
	python3 flow/cell_count.py $(FLOW_REPORTS)/synth_stat.txt
	python3 scripts/utilization.py $(FLOW_REPORTS)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

# The clock tree step reads 3_place.odb, which the stock flow copies from the
# database before timing repair, so the repaired database takes its place.
place-only: floorplan
	$(ORFS) place place_repair_timing
	cmp -s $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb || \
	    cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

# The placed design fails here on an unconstrained endpoint, a query that
# matches nothing, an illegal macro or an unconnected supply.
place: place-only
	mkdir -p $(FLOW_WORK)/checks
	$(CHECK_ENV) CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_ENDPOINTS=$(FLOW_WORK)/checks/untimed_func.txt \
	    openroad -no_init -threads 1 -exit scripts/check_placed.tcl
	$(CHECK_ENV) CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_ENDPOINTS=$(FLOW_WORK)/checks/untimed_shift.txt \
	    openroad -no_init -threads 1 -exit scripts/check_placed.tcl
	python3 scripts/check_endpoints.py $(FLOW_WORK)/checks/untimed_func.txt $(FLOW_WORK)/checks/untimed_shift.txt

early: place
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_ODB) --out build/signoff/early

# The two targets below look at the database that is there and build nothing,
# so that a changed script never reruns the flow under a report.
check-floorplan:
	$(CHECK_ENV) openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl

place-report:
	$(ORFS) RECORD_DIR=$(FLOW_RECORDS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place run

# CI placement
# CI places without the timing and routability passes of global placement,
# which cost most of the stage and change none of what the checks look at, and
# then legalizes, so that the notch and halo checks see legal cells. It works in
# its own folder so that it never reuses a database placed with the full
# settings.
CI_WORK ?= $(CURDIR)/build/ci-place
CI_RESULTS = $(CI_WORK)/results/ihp-sg13g2/l2corr/base
CI_ODB ?= $(CI_RESULTS)/3_5_place_dp.odb
CI_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CI_WORK) NUM_CORES=$(FLOW_CORES) \
    GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
CI_CHECK_ENV = CHECK_ODB=$(CI_ODB) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CORE_AREA="$$(python3 flow/outline.py core)"

ci-place-db:
	@echo "ci-place: synthesis"
	$(CI_ORFS) synth
	python3 flow/cell_count.py $(CI_WORK)/reports/ihp-sg13g2/l2corr/base/synth_stat.txt
	python3 scripts/utilization.py $(CI_WORK)/reports/ihp-sg13g2/l2corr/base/synth_stat.txt
	@echo "ci-place: floorplan, global and detailed placement"
	$(CI_ORFS) $(CI_RESULTS)/3_5_place_dp.odb

ci-checks:
	@echo "ci-place: constraint, macro and supply checks on $(CI_ODB)"
	mkdir -p $(CI_WORK)/checks
	$(CI_CHECK_ENV) CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_ENDPOINTS=$(CI_WORK)/checks/untimed_func.txt \
	    openroad -no_init -threads 1 -exit scripts/check_placed.tcl
	$(CI_CHECK_ENV) CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_ENDPOINTS=$(CI_WORK)/checks/untimed_shift.txt \
	    openroad -no_init -threads 1 -exit scripts/check_placed.tcl
	python3 scripts/check_endpoints.py $(CI_WORK)/checks/untimed_func.txt $(CI_WORK)/checks/untimed_shift.txt
	@echo "ci-place: floorplan and scan check"
	$(CI_CHECK_ENV) openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
	@echo "ci-place: early sign-off"
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(CI_ODB) --out build/signoff/ci-early

ci-place: ci-place-db
	$(MAKE) --no-print-directory ci-checks

# Clock trees, routing and the final layout
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Post-route repair with the sign-off parasitics
# The stage works in a flow variant of its own. It copies the final database,
# repairs and reroutes it, and makes the final report and the GDS again there.
# It runs a copy of its script, since OpenROAD reads a script as it goes.
ECO_SIGNOFF ?= build/signoff/base-run
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/l2corr/$(ECO_VARIANT)
# A second round starts from the first round's database (ECO_SOURCE) with the
# parasitics of its own sign-off run.
ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
    NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(ECO_VARIANT)
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/
	cp flow/eco.tcl $(ECO_RESULTS)/eco.tcl
	$(ECO_ORFS) ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(CURDIR)/$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    ECO_SIGNOFF_REPORT=$(CURDIR)/$(ECO_SIGNOFF)/report.json \
	    RUN_SCRIPT=$(ECO_RESULTS)/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# Port buffer repair on the repaired database (flow/eco_ports.tcl), in a flow
# variant of its own
ECO_PORTS_VARIANT ?= eco_ports
ECO_PORTS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/l2corr/$(ECO_PORTS_VARIANT)
eco-ports:
	mkdir -p $(ECO_PORTS_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_PORTS_RESULTS)/
	cp flow/eco_ports.tcl $(ECO_PORTS_RESULTS)/eco_ports.tcl
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	    FLOW_VARIANT=$(ECO_PORTS_VARIANT) RUN_SCRIPT=$(ECO_PORTS_RESULTS)/eco_ports.tcl RUN_LOG_NAME_STEM=eco_ports run
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	    FLOW_VARIANT=$(ECO_PORTS_VARIANT) do-6_report
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	    FLOW_VARIANT=$(ECO_PORTS_VARIANT) do-gds

# Sign-off's parasitics of each corner, which views-spef copies
SIGNOFF_SPEF_DIR ?= build/signoff/full/parasitics
SIGNOFF_SPEF_SLOW ?= $(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
SIGNOFF_SPEF_FAST ?= $(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef

# Clock insertion and skew at both corners, on the final database with
# sign-off's parasitics of each corner. Both corners are reported before the
# target fails.
CLOCK_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_SPEF_SLOW ?= $(SIGNOFF_SPEF_SLOW)
CLOCK_SPEF_FAST ?= $(SIGNOFF_SPEF_FAST)
clock-report:
	mkdir -p $(FLOW_WORK)/checks
	status=0; \
	for pair in slow:$(CLOCK_SPEF_SLOW) fast:$(CLOCK_SPEF_FAST); do \
	    corner=$${pair%%:*}; spef=$${pair#*:}; \
	    test -s $$spef || { echo "clock_report: FAIL missing $$spef"; status=1; continue; }; \
	    CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$$spef CHECK_SDC=$(CURDIR)/constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
	    CLOCK_CORNER=$$corner CLOCK_REPORT=$(FLOW_WORK)/checks/clocks_$$corner.tsv \
	    openroad -no_init -threads 1 -exit scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Soft-reset assertion paths into the registers that each reset keeps, at
# both corners on the final database with sign-off's parasitics
# (scripts/reset_arcs.tcl). Both corners are reported before the target fails.
RESET_ODB ?= $(ECO_RESULTS)/6_final.odb
RESET_SPEF_SLOW ?= $(SIGNOFF_SPEF_SLOW)
RESET_SPEF_FAST ?= $(SIGNOFF_SPEF_FAST)
RESET_THREADS ?= 4
RESET_ENV = CHECK_ODB=$(RESET_ODB) CHECK_SDC=$(CURDIR)/constraints/func.sdc PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME)
RESET_OPENROAD = openroad -no_init -threads $(RESET_THREADS) -exit scripts/reset_arcs.tcl
reset-arcs:
	mkdir -p $(FLOW_WORK)/checks
	status=0; \
	for pair in slow:$(RESET_SPEF_SLOW) fast:$(RESET_SPEF_FAST); do \
	    corner=$${pair%%:*}; \
	    $(RESET_ENV) CHECK_SPEF=$${pair#*:} RESET_CORNER=$$corner RESET_REPORT=$(FLOW_WORK)/checks/reset_arcs_$$corner.tsv \
	    $(RESET_OPENROAD) || status=1; \
	done; \
	exit $$status

# The reset-arc check on two bad inputs at the slow corner, which it must both
# fail: the clear arcs left disabled, so that no path is found, and a setup
# and hold uncertainty of 50 ns on every clock, longer than any period, so
# that every path fails. Each must fail for its own reason in the report.
RESET_TEST_DIR ?= $(FLOW_WORK)/checks/reset_arcs_test
reset-arcs-test:
	rm -rf $(RESET_TEST_DIR) && mkdir -p $(RESET_TEST_DIR)
	printf 'set_clock_uncertainty -setup 50.0 [all_clocks]\nset_clock_uncertainty -hold 50.0 [all_clocks]\n' \
	    > $(RESET_TEST_DIR)/uncertain.sdc
	$(RESET_ENV) CHECK_SPEF=$(RESET_SPEF_SLOW) RESET_CORNER=slow RESET_ARCS=0 RESET_REPORT=$(RESET_TEST_DIR)/disabled.tsv \
	    $(RESET_OPENROAD); \
	    test $$? = 1 || { echo "reset-arcs-test: FAIL, the check did not fail with the arcs disabled"; exit 1; }
	awk -F'\t' 'NR > 1 { rows++; if ($$5 != 0 || $$12 != "FAIL") bad++ } END { exit !(rows == 3 && !bad) }' \
	    $(RESET_TEST_DIR)/disabled.tsv || { echo "reset-arcs-test: FAIL, a domain found paths with the arcs disabled"; exit 1; }
	$(RESET_ENV) CHECK_SPEF=$(RESET_SPEF_SLOW) RESET_CORNER=slow RESET_EXTRA_SDC=$(RESET_TEST_DIR)/uncertain.sdc \
	    RESET_REPORT=$(RESET_TEST_DIR)/uncertain.tsv $(RESET_OPENROAD); \
	    test $$? = 1 || { echo "reset-arcs-test: FAIL, the check did not fail under 50 ns of uncertainty"; exit 1; }
	awk -F'\t' 'NR > 1 { rows++; if ($$5 == 0 || $$12 != "FAIL" || !($$6 < 0 || $$8 < 0 || $$10 < 0)) bad++ } END { exit !(rows == 3 && !bad) }' \
	    $(RESET_TEST_DIR)/uncertain.tsv || { echo "reset-arcs-test: FAIL, a domain passed under 50 ns of uncertainty"; exit 1; }
	@echo "reset-arcs-test: PASS, no path without the arcs and every domain failing under 50 ns of uncertainty"

# Layout picture of the final GDS
LAYOUT_PNG ?= build/flow/layout.png
LAYOUT_GDS ?= $(ECO_RESULTS)/6_final.gds
layout-picture:
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/layout_picture.py \
	    -rd gds_file=$(LAYOUT_GDS) -rd png_file=$(LAYOUT_PNG)

# Supply feed points for sign-off, from the floorplan's TopMetal1 straps
power-sources:
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_FILE=$(CURDIR)/signoff/power_sources.toml \
	    openroad -no_init -threads 1 -exit scripts/power_sources.tcl

# Everything from the sources to the GDS, then the whole sign-off and the
# project's own checks. The first sign-off run only extracts and times the
# routed database, to give the post-route repair its parasitics; the second
# judges the repaired one in full, the hand-off views that the repair's
# database gives among them, and records its main figures in runs/signoff.csv
# (--record), which the commit of the run carries, so that the record check
# of a later run compares with the run of record. The four-state bench runs alongside the
# first run and the repair, since it reads only the RTL. Each step runs even
# if an earlier check failed, and the target fails at the end if any did.
signoff: final
	status=0; \
	mkdir -p build/icarus; \
	( $(MAKE) --no-print-directory icarus > build/icarus/make_icarus.log 2>&1; echo $$? > build/icarus/make_icarus.status ) & \
	icarus_job=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 10 --only parasitics,slack,electrical -D results=build/flow/results/ihp-sg13g2/l2corr/base \
	    --out build/signoff/base-run; base_status=$$?; \
	if [ $$base_status -gt 1 ] || [ ! -s build/signoff/base-run/report.json ] || \
	    [ ! -s build/signoff/base-run/parasitics/slow_1p08V_125C.spef ]; then \
	    echo "signoff: the first sign-off run could not run (exit $$base_status, or no report or parasitics)"; status=1; \
	else \
	    echo "signoff: the first sign-off run judged the unrepaired database (exit $$base_status); its verdict is the repair's input, not the block's"; \
	fi; \
	$(MAKE) --no-print-directory eco ECO_SIGNOFF=build/signoff/base-run || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	wait $$icarus_job; \
	cat build/icarus/make_icarus.log; \
	test "$$(cat build/icarus/make_icarus.status)" = 0 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 10 --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory views-spef views-check || status=1; \
	$(MAKE) --no-print-directory reset-arcs || status=1; \
	$(MAKE) --no-print-directory reset-arcs-test || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory antenna-strict || status=1; \
	exit $$status

# The strict antenna deck of the sign-off tool's closing notes (IHP antennas)
# on the final GDS, which sign-off's own antenna check does not stand for
# (scripts/antenna_strict.py). It fails on a gate over 220 and lists every gate
# over 200. The deck is derived from the kit's at run time into the build
# folder.
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_WORK ?= $(FLOW_WORK)/checks/antenna_strict
antenna-strict:
	python3 scripts/antenna_strict.py $(ANTENNA_GDS) l2corr $(ANTENNA_WORK)

# The strict antenna check on an inverter with a Metal1 plate on its input,
# which it must fail, and on the bare inverter, which it must pass
antenna-strict-test:
	rm -rf build/antenna-test && mkdir -p build/antenna-test
	ANTENNA_TEST_DIR=$(CURDIR)/build/antenna-test python3 scripts/antenna_bad_gds.py
	python3 scripts/antenna_strict.py build/antenna-test/bad.gds antenna_bad build/antenna-test/bad; \
	    test $$? = 1 || { echo "antenna-strict-test: the bad input did not fail"; exit 1; }
	python3 scripts/antenna_strict.py build/antenna-test/good.gds antenna_good build/antenna-test/good
	@echo "antenna-strict-test: PASS, the plate fails and the bare inverter passes"

flow-clean:
	rm -rf $(FLOW_WORK)
