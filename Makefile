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

flow-ci: place check-floorplan check-floorplan-bad check-scan check-scan-bad check-bitslice check-bitslice-bad lef-notch-bad lef-pins-bad lef-notch-blocked-bad check-views-lef notch-access notch-access-bad check-sdc-bad power-sources-bad early check-vt check-vt-bad xcheck xcheck-bad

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
own-checks: $(FLOW_DIR)/6_final.odb handoff
	python3 scripts/check_vt.py $(FLOW_DIR)/6_final.v
	python3 scripts/xcheck.py $(FLOW_DIR)/6_final.v --out build/xcheck_final
	$(MAKE) --no-print-directory check-bitslice BITSLICE_ODB=$(FLOW_DIR)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(FLOW_DIR)/6_final.v --chains $(FLOW_DIR)/scan_chains.txt \
	  --out $(FLOW_DIR)/shift_final
	$(MAKE) --no-print-directory check-floorplan
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def --check signoff/gyongyos_ibc.toml
	$(MAKE) --no-print-directory view-check VIEW_LIBS=$(HANDOFF_DIR)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds handoff own-checks
	$(SIGNOFF) -D flow=$(FLOW_DIR) -D handoff=$(HANDOFF_DIR) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/gyongyos_ibc

# The notch script must refuse an abstract without a notch obstruction.
lef-notch-bad:
	! python3 scripts/lef_notch.py tests/cases/lef_no_notch.lef

# The committed abstract: nothing obstructs the notch, every M9 supply strap end is open to the
# outline edge that its strap runs to, and every signal pin is on its interface's edge.
.PHONY: check-views-lef lef-notch-blocked-bad
check-views-lef:
	python3 scripts/lef_notch.py --check views/gyongyos_ibc.lef

# The check must refuse an abstract with an obstruction reaching into the notch and one between
# a supply strap's end and its edge.
lef-notch-blocked-bad:
	@out=$$(python3 scripts/lef_notch.py --check tests/cases/lef_notch_blocked.lef); status=$$?; echo "$$out"; \
	  test $$status -eq 1 && grep -q "obstruction on M4 reaches into the notch" <<< "$$out" \
	  && grep -q "supply pin VDD on M9: an obstruction lies between the end and the north edge" <<< "$$out"

# A router reaches every rec_* pin of the committed abstract from the notch: 77 nets from ports
# on the die edge across the notch, global and detailed route, no violation. The failing case
# obstructs the notch on M1 to M9 first, as the abstract writer's own abstract did.
NOTCH_ACCESS = env PLATFORM_DIR=$(PLATFORM_DIR) NOTCH_LEF=views/gyongyos_ibc.lef NOTCH_THREADS=4 \
  openroad -exit -no_init -threads 4
.PHONY: notch-access notch-access-bad
notch-access:
	@mkdir -p build/notch_access
	env NOTCH_OUT=build/notch_access $(NOTCH_ACCESS) -log build/notch_access/notch_access.log \
	  scripts/notch_access.tcl >/dev/null
	@grep "notch_access:" build/notch_access/notch_access.log

notch-access-bad:
	@mkdir -p build/notch_access_bad
	@! env NOTCH_OUT=build/notch_access_bad NOTCH_BLOCKED=1 $(NOTCH_ACCESS) \
	  -log build/notch_access_bad/notch_access.log scripts/notch_access.tcl >/dev/null
	grep -q "the notch obstructed on M1 to M9" build/notch_access_bad/notch_access.log
	grep -q "GRT-0116\|notch_access: FAIL" build/notch_access_bad/notch_access.log

# The same script must refuse an abstract with a pin off the outline and a pin on another
# interface's edge, and leave the file as it was.
.PHONY: lef-pins-bad check-sdc-bad
lef-pins-bad:
	@mkdir -p build/tests && cp tests/cases/lef_pin_inside.lef build/tests/lef_pin_inside.lef
	@out=$$(python3 scripts/lef_notch.py build/tests/lef_pin_inside.lef); status=$$?; echo "$$out"; \
	  test $$status -eq 1 && grep -q "res_valid lies inside the outline" <<< "$$out" \
	  && grep -q "rec_ready is on the west edge" <<< "$$out"
	cmp tests/cases/lef_pin_inside.lef build/tests/lef_pin_inside.lef

# A hand-off SDC must stand alone: the case sources another file.
check-sdc-bad:
	@out=$$(python3 scripts/check_sdc.py tests/cases/sdc_sources.sdc); status=$$?; echo "$$out"; \
	  test $$status -eq 1 && grep -q "source is no constraint command" <<< "$$out"

# The feed points of the sign-off configuration must sit at the M9 strap ends of the layout
# (make power-sources writes them); the case has one point 0.1 um off its strap's end.
.PHONY: power-sources power-sources-bad
power-sources: $(FLOW_DIR)/6_final.def
	python3 scripts/power_sources.py $< --write signoff/gyongyos_ibc.toml

power-sources-bad:
	! python3 scripts/power_sources.py tests/cases/power_sources/straps.def \
	  --check tests/cases/power_sources/shifted.toml

# CLOCK INSERTION
# Insertion delay and skew of both clocks on a final database, one corner per session. The
# paths can point at another build's database.
.PHONY: clock-report clock-report-bad
CLOCK_ODB ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/6_final.spef
CLOCK_SDC ?= constraints/func.sdc
CLOCK_DIR ?= build/clock
CLOCK_RUN = env SLOW_LIB_FILES="$(call flow_orfs_value,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call flow_orfs_value,FAST_LIB_FILES)" \
  openroad -exit -no_init -no_splash -threads 1 scripts/clock_insertion.tcl

# VIEW CHECK
# The Liberty views against the flat block they were written from: the worst setup and hold
# slack at every data port, at SS and FF, each side in a session of its own. The failing case
# is a view written from the SDC with the input driving cell and not completed by
# scripts/view_min.py. make signoff runs the check on the hand-off folder's views.
.PHONY: view-check view-check-bad
VIEW_FLOW ?= $(FLOW_DIR)
VIEW_HANDOFF ?= $(HANDOFF_DIR)
VIEW_LEFS = --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --block-lef views/gyongyos_ibc.lef
VIEW_ENV = env SLOW_LIB_FILES="$(call flow_orfs_value,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call flow_orfs_value,FAST_LIB_FILES)"
VIEW_LIBS ?= views
view-check:
	$(VIEW_ENV) python3 scripts/view_check.py --odb $(VIEW_FLOW)/6_final.odb --spef $(VIEW_HANDOFF)/gyongyos_ibc.spef \
	  --netlist $(VIEW_HANDOFF)/gyongyos_ibc.v --lib $(VIEW_LIBS)/gyongyos_ibc_CORNER.lib \
	  --min-lib $(VIEW_LIBS)/gyongyos_ibc_CORNER_min.lib $(VIEW_LEFS) --out build/view_check

view-check-bad:
	@mkdir -p build/view_check_bad
	$(VIEW_ENV) FLOW_DIR=$(VIEW_FLOW) PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" FLOW_CORNERS=ff VIEW_BAD_LIB=build/view_check_bad/driven_ff.lib \
	  openroad -exit -no_init -no_splash -threads 1 -log build/view_check_bad/write.log tests/cases/view_driven.tcl >/dev/null
	! $(VIEW_ENV) python3 scripts/view_check.py --odb $(VIEW_FLOW)/6_final.odb --spef $(VIEW_HANDOFF)/gyongyos_ibc.spef \
	  --netlist $(VIEW_HANDOFF)/gyongyos_ibc.v --lib build/view_check_bad/driven_CORNER.lib $(VIEW_LEFS) --corners ff \
	  --out build/view_check_bad

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@for corner in ss ff; do \
	  env CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	    $(CLOCK_RUN) > $(CLOCK_DIR)/clock_$$corner.log 2>&1 \
	    || { grep -E 'CLOCK FAIL|ERROR|Error' $(CLOCK_DIR)/clock_$$corner.log; exit 1; }; \
	  grep -E '^(corner|arrivals|clk|axil_clk) ' $(CLOCK_DIR)/clock_$$corner.log | tee $(CLOCK_DIR)/clock_$$corner.txt; \
	done

# The script must stop on a missing SPEF, and on an SDC whose clk reaches no register.
clock-report-bad:
	@mkdir -p $(CLOCK_DIR)
	if env CLOCK_CORNER=ss CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_DIR)/missing.spef CLOCK_SDC=$(CLOCK_SDC) \
	  $(CLOCK_RUN) > $(CLOCK_DIR)/bad_missing.log 2>&1; then echo "clock report ran without its SPEF"; exit 1; fi
	grep 'CLOCK FAIL: SPEF .* is missing' $(CLOCK_DIR)/bad_missing.log
	if env CLOCK_CORNER=ss CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=tests/cases/clock_no_registers.sdc \
	  $(CLOCK_RUN) > $(CLOCK_DIR)/bad_registers.log 2>&1; then echo "clock report passed a clock without registers"; exit 1; fi
	grep 'CLOCK FAIL: clock clk reaches no register clock pin' $(CLOCK_DIR)/bad_registers.log
	@echo "clock report rejected both bad inputs as expected"
