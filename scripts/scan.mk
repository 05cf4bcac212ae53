# Scan flush

SCAN_DATABASE ?= build/flow/results/ihp-sg13g2/l2corr/eco/6_final.odb
SCAN_WORK ?= build/scan/flush

.PHONY: scan-flush

scan-flush:
	$(PYTHON) scripts/scan_flush.py $(SCAN_DATABASE) --work $(SCAN_WORK)
