# Four-state bench runs

ICARUS_OUT ?= build/icarus
ICARUS_RUNS ?= workload stop_restart stop_restart_reset
ICARUS_BENCH ?= tb/l2corr_tb.sv

.PHONY: icarus

icarus:
	ICARUS_OUT=$(ICARUS_OUT) ICARUS_RUNS="$(ICARUS_RUNS)" ICARUS_BENCH=$(ICARUS_BENCH) bash tb/icarus/run_icarus.sh
