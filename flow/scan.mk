SCAN_DIR ?= $(FLOW_DIR)
SCAN_PYTHON = openroad -python -exit -no_init -no_splash -threads 1

.PHONY: check-scan check-scan-bad scan-shift scan-shift-bad

# CHAIN CHECK
check-scan: $(SCAN_DIR)/3_place.odb
	$(SCAN_PYTHON) scripts/check_scan.py --odb $< --chains $(SCAN_DIR)/scan_chains.txt

# The check must reject each defect that the case puts into a copy of the placed database, with
# the miss that the case lists for it.
check-scan-bad: $(SCAN_DIR)/3_place.odb tests/cases/scan_bad.tcl
	@mkdir -p $(SCAN_DIR)/tests
	env SCAN_DIR=$(SCAN_DIR) openroad -exit -no_init -threads 1 -log $(SCAN_DIR)/tests/scan_bad.log \
	  tests/cases/scan_bad.tcl
	if $(SCAN_PYTHON) scripts/check_scan.py --odb $(SCAN_DIR)/tests/3_place_scan_bad.odb \
	  --chains $(SCAN_DIR)/scan_chains.txt > $(SCAN_DIR)/tests/check_scan_bad.txt; then \
	  echo "check_scan passed a bad database"; exit 1; fi
	@cat $(SCAN_DIR)/tests/check_scan_bad.txt
	@while read -r miss; do grep -qF "MISS $$miss" $(SCAN_DIR)/tests/check_scan_bad.txt \
	  || { echo "check_scan did not report: $$miss"; exit 1; }; done < $(SCAN_DIR)/tests/scan_bad_expected.txt
	@echo "check_scan rejected the bad database as expected"

# SHIFT SIMULATION
scan-shift: $(SCAN_DIR)/3_place.odb
	python3 scripts/scan_shift.py --odb $< --chains $(SCAN_DIR)/scan_chains.txt \
	  --out $(SCAN_DIR)/shift

# The case skips one flop of chain 3, which must then fail alone.
scan-shift-bad: $(SCAN_DIR)/3_place.odb tests/cases/scan_si_broken.tcl
	@mkdir -p $(SCAN_DIR)/tests
	env SCAN_DIR=$(SCAN_DIR) openroad -exit -no_init -threads 1 -log $(SCAN_DIR)/tests/scan_si_broken.log \
	  tests/cases/scan_si_broken.tcl
	if python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/tests/3_place_si_broken.v \
	  --chains $(SCAN_DIR)/scan_chains.txt --out $(SCAN_DIR)/shift_bad > $(SCAN_DIR)/tests/scan_shift_bad.txt; then \
	  echo "scan_shift passed a broken chain"; exit 1; fi
	@cat $(SCAN_DIR)/tests/scan_shift_bad.txt
	grep -q "FAIL chain 3" $(SCAN_DIR)/tests/scan_shift_bad.txt
	test $$(grep -c "^PASS chain" $(SCAN_DIR)/tests/scan_shift_bad.txt) -eq 7
	@echo "scan_shift rejected the broken chain as expected"
