# own checks beside signoff: reset X on the RTL, scan shift on the placed netlist

CHECKS_DIR ?= build/checks
SCAN_DB ?= build/flow/results/ihp-sg13g2/mps/base/3_place.odb

.PHONY: check-reset-x check-scan

check-reset-x:
	python3 scripts/check_reset_x.py --out $(CHECKS_DIR)/reset_x

check-scan:
	python3 scripts/check_scan.py --db $(SCAN_DB) --out $(CHECKS_DIR)/scan
