FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include flow/config.mk flow/stages.mk

FLOW_SCRIPTS = flow/scripts
FLOW_LOGS = $(FLOW_DIR)/logs

# TOOLS
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) NUM_CORES=$(FLOW_THREADS) \
  WORK_HOME=$(abspath $(FLOW_DIR)) RESULTS_DIR=$(abspath $(FLOW_DIR)) \
  LOG_DIR=$(abspath $(FLOW_LOGS)) REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
  OBJECTS_DIR=$(abspath $(FLOW_DIR))/objects \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)"
flow_orfs_value = $(shell $(FLOW_ORFS) print-$(1) | sed -n 's/^$(1): //p')
FLOW_OPENROAD = env FLOW_DIR=$(FLOW_DIR) PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" \
  SLOW_LIB_FILES="$(call flow_orfs_value,SLOW_LIB_FILES)" \
  FAST_LIB_FILES="$(call flow_orfs_value,FAST_LIB_FILES)" \
  openroad -exit -no_init -threads $(FLOW_THREADS)

flow_image = @mkdir -p $(FLOW_DIR)/reports && env FLOW_DIR=$(FLOW_DIR) IMAGE_ODB=$(1).odb IMAGE_NAME=$(1).png \
  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit -log $(FLOW_LOGS)/$(1)_image.log $(FLOW_SCRIPTS)/image.tcl

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs and is rewritten only when one of them
# changes, so that a stage reruns on a change of content rather than of time.
.PHONY: flow-always
define flow_stamp
$(FLOW_DIR)/$(1).inputs: flow-always $(2)
	@mkdir -p $(FLOW_LOGS)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/config.mk flow/stages.mk $(FLOW_SCRIPTS)/load.tcl constraints/flow.sdc
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/config.mk $(FLOW_SCRIPTS)/synth.tcl,$(FLOW_RTL) $(FLOW_DONT_USE_CELLS)))
$(eval $(call flow_stamp,floorplan,$(FLOW_DIR)/1_synth.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl))
$(eval $(call flow_stamp,pdn,$(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl))
$(eval $(call flow_stamp,pdn-image,$(FLOW_DIR)/3_pdn.odb $(FLOW_SCRIPTS)/image.tcl))
$(eval $(call flow_stamp,place,$(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(REGISTER_SLICE_TCL) flow/bitslice/slots.py scripts/bitslice.py))
$(eval $(call flow_stamp,place-report,$(FLOW_DIR)/3_place.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/image.tcl))

# STAGES
.PHONY: synth floorplan pdn place place-report check-floorplan check-floorplan-bad

synth: $(FLOW_DIR)/1_synth.odb
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.inputs
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

pdn: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/reports/3_pdn.png
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_pdn.log $(FLOW_SCRIPTS)/pdn.tcl
$(FLOW_DIR)/reports/3_pdn.png: $(FLOW_DIR)/pdn-image.inputs
	$(call flow_image,3_pdn)

place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.inputs
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_place.log $(FLOW_SCRIPTS)/place.tcl

place-report: $(FLOW_DIR)/reports/3_place.rpt $(FLOW_DIR)/reports/3_pdn.png
$(FLOW_DIR)/reports/3_place.rpt: $(FLOW_DIR)/place-report.inputs
	@mkdir -p $(FLOW_DIR)/reports
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_report.log $(FLOW_SCRIPTS)/report.tcl
	$(call flow_image,3_place)

# FLOORPLAN CHECK
FLOW_CHECK = openroad -python -exit -no_init -no_splash -threads 1 scripts/check_floorplan.py \
  --config flow/stages.mk --synth-odb $(FLOW_DIR)/1_synth.odb

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_CHECK) --odb $(FLOW_DIR)/3_place.odb

# The check must reject the defects that the case puts into a copy of the placed database,
# each with its own message.
FLOW_BAD_MISSES = "banks west to east are" "u_rec_bank1/u_ram has its pins on its east edge" \
  "inside the 2.0 um keep-out of u_org_bank0/u_ram" "port org_tdata\[0\] is on the east edge" \
  "port cmd_valid is on M8"
check-floorplan-bad: $(FLOW_DIR)/3_place.odb tests/cases/floorplan_bad.tcl
	@mkdir -p $(FLOW_DIR)/tests
	env FLOW_DIR=$(FLOW_DIR) openroad -exit -no_init -threads 1 -log $(FLOW_DIR)/tests/floorplan_bad.log \
	  tests/cases/floorplan_bad.tcl
	if $(FLOW_CHECK) --odb $(FLOW_DIR)/tests/3_place_bad.odb > $(FLOW_DIR)/tests/check_floorplan_bad.txt; then \
	  echo "check_floorplan passed a bad database"; exit 1; fi
	@cat $(FLOW_DIR)/tests/check_floorplan_bad.txt
	@for miss in $(FLOW_BAD_MISSES); do grep -q "MISS .*$$miss" $(FLOW_DIR)/tests/check_floorplan_bad.txt \
	  || { echo "check_floorplan did not report: $$miss"; exit 1; }; done
	@echo "check_floorplan rejected the bad database as expected"

include flow/backend.mk
