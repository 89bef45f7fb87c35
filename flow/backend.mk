# CLOCK TREE
export CTS_BUFFER = BUFx12_ASAP7_75t_L
# Lead of the SRAM clocks over their launch flops at the fast corner, in ps.
export MACRO_CLOCK_LEAD = 45
export SETUP_MARGIN = 5
export HOLD_MARGIN = 10
# Margins of the ECO round on the routed database, in ps.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5

# ROUTING
# Reserve per layer at global route, M2 to M7.
export ROUTE_LAYER_ADJUSTMENTS = 0.45 0.30 0.20 0.20 0.15 0.15
export ROUTE_THREADS = 8
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# The routed database that becomes 6_final: 5_3_fill, or 6_1_eco after an ECO round.
FINAL_SOURCE ?= 6_1_eco

HANDOFF_DIR ?= build/handoff
IMAGE_SMALL_WIDTH = 800

FLOW_OPENROAD_ROUTE = $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD))
FLOW_OPENROAD_CORNER = $(subst openroad -exit,env FLOW_CORNERS=$(1) openroad -exit,$(FLOW_OPENROAD))

# CONTENT STAMPS
FLOW_CTS_SETTINGS = $(CTS_BUFFER) $(MACRO_CLOCK_LEAD) $(SETUP_MARGIN) $(HOLD_MARGIN)
FLOW_ROUTE_SETTINGS = $(ROUTE_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN)
$(eval $(call flow_stamp,cts,$(FLOW_DIR)/3_place.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts.tcl \
  $(FLOW_SCRIPTS)/report.tcl,$(FLOW_CTS_SETTINGS)))
$(eval $(call flow_stamp,grt,$(FLOW_DIR)/4_cts.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl \
  $(FLOW_SCRIPTS)/report.tcl,$(FLOW_ROUTE_SETTINGS)))
$(eval $(call flow_stamp,route,$(FLOW_DIR)/5_1_grt.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl))
$(eval $(call flow_stamp,fill,$(FLOW_DIR)/5_2_route.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl,$(FILL_CELLS)))
$(eval $(call flow_stamp,parasitics,$(FLOW_DIR)/5_3_fill.odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/extract.tcl))
$(eval $(call flow_stamp,eco,$(FLOW_DIR)/5_3_fill.odb $(FLOW_DIR)/5_3_fill.spef $(FLOW_COMMON) \
  $(FLOW_SCRIPTS)/eco.tcl,$(FLOW_ROUTE_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(FILL_CELLS)))
$(eval $(call flow_stamp,final,$(FLOW_DIR)/$(FINAL_SOURCE).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/final.tcl \
  $(FLOW_SCRIPTS)/report.tcl $(FLOW_SCRIPTS)/image.tcl,$(FINAL_SOURCE)))
$(eval $(call flow_stamp,gds,$(FLOW_DIR)/6_final.def flow/config.mk))
$(eval $(call flow_stamp,handoff,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds \
  $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/handoff.tcl scripts/lef_notch.py constraints/flow.sdc constraints/func.sdc))

# STAGES
.PHONY: cts grt route final parasitics eco gds handoff

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.inputs
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/4_cts.log $(FLOW_SCRIPTS)/cts.tcl

grt: $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.inputs
	env ROUTE_STEP=global $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_1_grt.log $(FLOW_SCRIPTS)/route.tcl
	awk '/Final congestion report/ {block = ""; keep = 1} keep {block = block $$0 "\n"} \
	  /Total wirelength/ {keep = 0} END {printf "\n%s", block}' $(FLOW_LOGS)/5_1_grt.log >> $(FLOW_DIR)/reports/5_1_grt.rpt

# Detailed routing alone runs on ROUTE_THREADS.
route: $(FLOW_DIR)/5_3_fill.odb
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/route.inputs
	env ROUTE_STEP=detail $(FLOW_OPENROAD_ROUTE) -log $(FLOW_LOGS)/5_2_route.log $(FLOW_SCRIPTS)/route.tcl
	grep "Number of violations" $(FLOW_LOGS)/5_2_route.log | tail -1 > $(FLOW_DIR)/reports/5_2_route.rpt
	grep -c "violation type" $(FLOW_DIR)/reports/5_2_route_drc.rpt | sed 's/^/markers in the final report: /' \
	  >> $(FLOW_DIR)/reports/5_2_route.rpt || true
$(FLOW_DIR)/5_3_fill.odb: $(FLOW_DIR)/fill.inputs
	env ROUTE_STEP=fill $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_3_fill.log $(FLOW_SCRIPTS)/route.tcl

parasitics: $(FLOW_DIR)/5_3_fill.spef
$(FLOW_DIR)/5_3_fill.spef: $(FLOW_DIR)/parasitics.inputs
	env EXTRACT_ODB=5_3_fill $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_3_extract.log $(FLOW_SCRIPTS)/extract.tcl

eco: $(FLOW_DIR)/6_1_eco.odb
# A round that stops with DRT-1231 is run again with the pins it named (flow/scripts/eco.tcl),
# twice at most.
$(FLOW_DIR)/6_1_eco.odb: $(FLOW_DIR)/eco.inputs
	for attempt in 1 2 3; do \
	  if $(FLOW_OPENROAD) -log $(FLOW_LOGS)/6_1_eco.log $(FLOW_SCRIPTS)/eco.tcl; then exit 0; fi; \
	  cp $(FLOW_LOGS)/6_1_eco.log $(FLOW_LOGS)/6_1_eco_attempt$$attempt.log; \
	  grep -o 'DRT-1231\] Pin [^ ]*' $(FLOW_LOGS)/6_1_eco.log | cut -d' ' -f3 >> $(FLOW_DIR)/6_1_eco_pins.txt || exit 1; \
	done; exit 1

final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.inputs
	env FINAL_SOURCE=$(FINAL_SOURCE) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/6_final.log $(FLOW_SCRIPTS)/final.tcl
	$(call flow_image,6_final)
	@mkdir -p $(FLOW_DIR)/reports && env FLOW_DIR=$(FLOW_DIR) IMAGE_ODB=6_final.odb IMAGE_NAME=6_final_small.png \
	  IMAGE_CELLS_ONLY=1 IMAGE_WIDTH=$(IMAGE_SMALL_WIDTH) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit \
	  -log $(FLOW_LOGS)/6_final_small_image.log $(FLOW_SCRIPTS)/image.tcl
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# GDS
# The platform's rule streams RESULTS_DIR/6_final.def with a .lyt whose LEF paths count from that folder.
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.inputs
	$(FLOW_ORFS) do-klayout_tech do-klayout do-gds-merged GDS_MERGED_FILE=$(abspath $@) \
	  2>&1 | tee $(FLOW_LOGS)/6_gds.log
	@! grep -q "WARNING.*\(not found\|No via\|unknown\)" $(FLOW_LOGS)/6_gds.log

# HAND-OFF VIEWS
# Each Liberty view is written in a session with its own corner alone. The views read the
# functional SDC without set_driving_cell, which write_timing_model would fold into every arc.
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/gyongyos_ibc,.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef .sdc)
handoff: $(HANDOFF_VIEWS)
$(HANDOFF_VIEWS) &: $(FLOW_DIR)/handoff.inputs
	@mkdir -p $(HANDOFF_DIR)/constraints
	sed '/set_driving_cell/d' constraints/flow.sdc > $(HANDOFF_DIR)/constraints/flow.sdc
	cp constraints/func.sdc $(HANDOFF_DIR)/constraints/func.sdc
	env HANDOFF_DIR=$(HANDOFF_DIR) $(call FLOW_OPENROAD_CORNER,ss) -log $(FLOW_LOGS)/7_handoff_ss.log $(FLOW_SCRIPTS)/handoff.tcl
	env HANDOFF_DIR=$(HANDOFF_DIR) $(call FLOW_OPENROAD_CORNER,ff) -log $(FLOW_LOGS)/7_handoff_ff.log $(FLOW_SCRIPTS)/handoff.tcl
	python3 scripts/lef_notch.py $(HANDOFF_DIR)/gyongyos_ibc.lef
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/gyongyos_ibc.gds
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/gyongyos_ibc_ss.spef
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/gyongyos_ibc_ff.spef
