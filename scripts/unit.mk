# Unit benches

PYTHON ?= python3
UNIT_TIMEOUT ?= 300
UNIT_VERILATOR ?= 5.046
UNIT_ICARUS ?= 13.0

.PHONY: unit

# The benches use options and language features that older Verilator and Icarus releases reject, so an
# older release found first on the path fails here rather than in the middle of a build.
unit:
	@start=$$(date +%s); \
	for tool in verilator iverilog vvp $(PYTHON) timeout; do \
	  if ! command -v $$tool > /dev/null; then \
	    echo "unit: FAIL, $$tool not found"; \
	    exit 1; \
	  fi; \
	done; \
	verilator_version=$$(verilator --version | awk '{print $$2}'); \
	icarus_version=$$(iverilog -V 2>&1 | awk 'NR == 1 {print $$4}'); \
	echo "unit: Verilator $$verilator_version, Icarus $$icarus_version"; \
	if [ "$$(printf '%s\n' $(UNIT_VERILATOR) $$verilator_version | sort -V | head -n 1)" != "$(UNIT_VERILATOR)" ]; then \
	  echo "unit: FAIL, Verilator $(UNIT_VERILATOR) or later is needed"; \
	  exit 1; \
	fi; \
	if [ "$$(printf '%s\n' $(UNIT_ICARUS) $$icarus_version | sort -V | head -n 1)" != "$(UNIT_ICARUS)" ]; then \
	  echo "unit: FAIL, Icarus $(UNIT_ICARUS) or later is needed"; \
	  exit 1; \
	fi; \
	status=0; \
	summary=""; \
	group() { \
	  name=$$1; \
	  shift; \
	  echo "unit: $$name"; \
	  group_start=$$(date +%s); \
	  timeout $(UNIT_TIMEOUT) "$$@"; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - group_start )); \
	  if [ $$code -eq 0 ]; then \
	    result="PASS"; \
	  elif [ $$code -eq 124 ]; then \
	    result="FAIL (time-out after $(UNIT_TIMEOUT) s)"; \
	    status=1; \
	  else \
	    result="FAIL (exit $$code)"; \
	    status=1; \
	  fi; \
	  echo "unit: $$name $$result in $$seconds s"; \
	  summary="$$summary$$(printf '%-10s %s' $$name "$$result")\n"; \
	}; \
	group bridge $(PYTHON) tests/unit/bridge/run_bridge_tests.py; \
	group clocking bash tests/unit/clocking/run.sh verilator icarus; \
	group control bash tests/unit/control/run.sh; \
	group engine bash tests/unit/engine/run.sh; \
	echo "unit: summary"; \
	printf "$$summary"; \
	echo "unit: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status
