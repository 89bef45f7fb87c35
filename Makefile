PROJECT_ROOT := $(abspath .)
SHELL := /bin/bash
include flow/flow.mk
include flow/scan.mk

SIGNOFF = signoff run signoff/gyongyos_ibc.toml
SIGNOFF_CORES ?= 4
PYTEST = python3 -m pytest -q

.PHONY: test ci signoff-fast model-test flow-ci early check-vt check-vt-bad xcheck xcheck-bad check-bitslice check-bitslice-bad power-sources-bad

# CONTINUOUS INTEGRATION
test: ci

ci: signoff-fast model-test flow-ci

signoff-fast:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-fast

model-test:
	$(PYTEST) tests/test_model.py tests/test_bench_log.py

flow-ci: place check-floorplan check-floorplan-bad check-scan check-scan-bad check-bitslice check-bitslice-bad lef-notch-bad power-sources-bad early check-vt check-vt-bad xcheck xcheck-bad

early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/3_place.odb --out build/signoff/early

# OWN CHECKS
check-vt: $(FLOW_DIR)/1_2_yosys.v
	python3 scripts/check_vt.py $<

check-vt-bad:
	! python3 scripts/check_vt.py tests/cases/vt_over.v

xcheck: $(FLOW_DIR)/1_2_yosys.v
	python3 scripts/xcheck.py $< --out build/xcheck

xcheck-bad:
	! python3 scripts/xcheck.py tests/cases/xcheck_bad_top.v --out build/xcheck_bad

$(FLOW_DIR)/1_2_yosys.v: $(FLOW_DIR)/1_synth.odb ;

# BIT-SLICE REPORT
BITSLICE = openroad -python -exit -no_init -no_splash -threads 1 scripts/bitslice.py report
BITSLICE_ODB ?= $(FLOW_DIR)/3_place.odb

check-bitslice: $(BITSLICE_ODB)
	$(BITSLICE) --odb $< --netlist $(FLOW_DIR)/1_2_yosys.v --out $(FLOW_DIR)/reports/bitslice.txt

# The case moves one slice register by a site in a copy of the placed database.
check-bitslice-bad: $(FLOW_DIR)/3_place.odb tests/cases/bitslice_moved.tcl
	env FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -threads 1 tests/cases/bitslice_moved.tcl
	! $(BITSLICE) --odb $(FLOW_DIR)/tests/3_place_bitslice_bad.odb --netlist $(FLOW_DIR)/1_2_yosys.v \
	  --out $(FLOW_DIR)/tests/bitslice_bad.txt

# SIGN-OFF
# Rebuilds the flow to GDS and the hand-off views, runs the project's own checks on the final
# layout, then the sign-off command with every check.
.PHONY: signoff own-checks
own-checks: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_vt.py $(FLOW_DIR)/6_final.v
	python3 scripts/xcheck.py $(FLOW_DIR)/6_final.v --out build/xcheck_final
	$(MAKE) --no-print-directory check-bitslice BITSLICE_ODB=$(FLOW_DIR)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(FLOW_DIR)/6_final.v --chains $(FLOW_DIR)/scan_chains.txt \
	  --out $(FLOW_DIR)/shift_final
	$(MAKE) --no-print-directory check-floorplan
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def --check signoff/gyongyos_ibc.toml

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds handoff own-checks
	$(SIGNOFF) -D flow=$(FLOW_DIR) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/gyongyos_ibc

# The notch script must refuse an abstract without a notch obstruction.
lef-notch-bad:
	! python3 scripts/lef_notch.py tests/cases/lef_no_notch.lef

# The feed points of the sign-off configuration must sit at the M9 strap ends of the layout
# (make power-sources writes them); the case has one point 0.1 um off its strap's end.
.PHONY: power-sources power-sources-bad
power-sources: $(FLOW_DIR)/6_final.def
	python3 scripts/power_sources.py $< --write signoff/gyongyos_ibc.toml

power-sources-bad:
	! python3 scripts/power_sources.py tests/cases/power_sources/straps.def \
	  --check tests/cases/power_sources/shifted.toml
