# l2corr build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/l2corr.toml

.PHONY: help cases model-test bench mutants function-checks coverage lint ci signoff clean

help:
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model-test  run the reference model's self tests"
	@echo "make lint        lint the RTL with Verilator"
	@echo "make unit        build and run the unit benches of tests/unit"
	@echo "make bench       signoff: lock, design and bench"
	@echo "make mutants     signoff: mutants"
	@echo "make place       flow through detailed placement"
	@echo "make early       signoff --early on the placed database"
	@echo "make check-floorplan  hold the placed design to the floorplan and scan targets"
	@echo "make ci-place    flow through global placement with its checks and signoff --early"
	@echo "make cts, route, final  clock trees, routing, final database and GDS"
	@echo "make clock-report  clock insertion and skew at both corners"
	@echo "make scan-flush  shift a pattern through every scan chain of the final netlist"
	@echo "make icarus      four-state bench runs in Icarus"
	@echo "make antenna-strict  the strict antenna deck on the final GDS"
	@echo "make antenna-strict-test  the strict antenna check on a bad and a good input"
	@echo "make signoff     everything to the GDS, then signoff and the own checks"
	@echo "make views       hand-off views in build/views, then make views-check to read them back"
	@echo "make ci          what continuous integration runs"

# Reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# RTL lint
lint:
	$(PYTHON) scripts/lint_rtl.py

# Sign-off groups
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 6 --out build/signoff/mutants

# Function checks that continuous integration runs in one sign-off call
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

include flow/flow.mk
-include flow/views.mk
-include tb/bench.mk
-include scripts/scan.mk
-include scripts/unit.mk

# The placement runs beside the function checks, since neither reads the other
ci: model-test unit antenna-strict-test
	mkdir -p build
	status=0; \
	( $(MAKE) --no-print-directory ci-place > build/ci-place.log 2>&1; echo $$? > build/ci-place.status ) & \
	place_job=$$!; \
	$(MAKE) --no-print-directory function-checks || status=1; \
	wait $$place_job; \
	cat build/ci-place.log; \
	test "$$(cat build/ci-place.status)" = 0 || status=1; \
	test $$status = 0 && echo "CI checks finished"; \
	exit $$status

clean:
	rm -rf build/*
