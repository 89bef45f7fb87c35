# FLOORPLAN
export CORE_UTILIZATION = 53
# Outline frozen at RTL freeze, from the floorplan sized at 53% for the synthesis of
# commit 08fa575's RTL.
export CORE_WIDTH = 211.896
export CORE_HEIGHT = 131.760
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2.16
export NOTCH_WIDTH_FRACTION = 0.30
export NOTCH_HEIGHT_FRACTION = 0.40
export MACRO_CHANNEL = 14
export MACRO_HALO = 2
# Halo of the SRAM power grid, inside the placement halo (flow/scripts/pdn.tcl).
export SRAM_GRID_HALO = 1.0
export MACRO_NOTCH_GAP = 14

# PINS AND ROUTING LAYERS
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TAPS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# PLACEMENT
export PLACE_DENSITY = 0.60
# Script that fixes the bit-slice registers ahead of global placement, if any.
export REGISTER_SLICE_TCL = flow/bitslice/place.tcl
