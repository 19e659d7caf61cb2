export DESIGN_NAME := bnc_bank
export DESIGN_JSON := designs/bnc_bank.json
export MACROS := fakeram_256x128 fakeram7_64x28
export VT_LIST := L R SL

# HARDENED BLOCKS
# None. Cleared, so that the sub-make that the top starts for the bank's views inherits none of the top's.
export BLOCK_LEFS :=
export BLOCK_LIB_FILES :=
export BLOCK_SLOW_LIB_FILES :=
export BLOCK_FAST_LIB_FILES :=
export BLOCK_GDS :=
export BLOCK_MASTERS :=
export BLOCK_LATENCY_FILE :=
export SCAN_ENABLE_SETUP_FREE :=

# SYNTHESIS
export SYNTH_BLACKBOXES :=
export SYNTH_MACROS := $(MACROS)
export ABC_DELAY_PS := 900
SYNTH_VARS := DESIGN_NAME SYNTH_BLACKBOXES ABC_DELAY_PS

# FLOORPLAN
export CORE_UTILIZATION := 54
export CORE_ASPECT := 2.0
export CORE_MARGIN := 2.16
export MACRO_ROW_HALO := 1.08
export LINE_CHANNEL := 6.48
export TAG_GAP := 2.16
export TAG_TO_LINE := 12.96
export PIN_LAYERS := M4 M6
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
FLOORPLAN_VARS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_ROW_HALO LINE_CHANNEL TAG_GAP TAG_TO_LINE PIN_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# POWER GRID
export PDN_TOP_LAYER := M6
export M5_STRAP_WIDTH := 0.12
export M5_STRAP_PITCH := 2.16
export M6_STRAP_WIDTH := 0.288
export M6_STRAP_PITCH := 4.32
PDN_VARS := PDN_TOP_LAYER M5_STRAP_WIDTH M5_STRAP_PITCH M6_STRAP_WIDTH M6_STRAP_PITCH MACRO_ROW_HALO

# PLACEMENT
export PLACE_DENSITY := 0.62
export SETUP_TARGET_PS := -59
export PLACE_UTILIZATION_GROWTH := 6
export PLACE_REPAIR_TIMING := 0
PLACE_VARS := PLACE_REPAIR_TIMING PLACE_DENSITY SETUP_TARGET_PS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# PICTURES
IMAGE_HEIGHT := 840

# CORNERS
export SETUP_REPAIR := 1
# From the clock tree on, timing is repaired at the slow and fast corners together.
export CORNERS := slow fast
export SETUP_MARGIN_PS := 10
# Hold inside a bank reads 4 to 6 ps worse in flat timing at the top than alone.
export HOLD_MARGIN_PS := 15

# CLOCK TREE
export MIN_CLOCK_LAYER := M4
# Wires are estimated on one layer each: clock wires on M5, signal wires on M4.
export CLOCK_WIRE_LAYER := M5
export SIGNAL_WIRE_LAYER := M4
export ROOT_GATES := u_clock.u_root_gate.u_cell clk
export CLOCK_SLEW_PS := 55
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export FREE_BALANCE_PS := 20
export CLOCK_DELAY_CELL := BUFx4_ASAP7_75t_L
CTS_VARS := ROOT_GATES CLOCK_SLEW_PS CTS_BUFFERS SETUP_MARGIN_PS HOLD_MARGIN_PS FREE_BALANCE_PS CLOCK_DELAY_CELL

# ROUTING
# The platform's 0.25 on every layer. With 0.5 on M2, 0.4 on M3 and 0.3 on M4, global routing was still
# clearing overflow after 22 extra iterations, twice; with 0.25 it had none, and detailed routing
# clears the first pass's markers on M2 and M3 in its later iterations.
export ROUTING_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
export GRT_CONGESTION_ITERATIONS := 100
# With the SRAM hold checks derated by 10%, the tree stage's hold repair added 8,818 buffers and the
# global route ended with 9 gcells one track over, all on the left edge beside the macros' pins
# (x = 7.4 to 8.0 um); they are left to the detailed router.
export GRT_OVERFLOW_ALLOWED := 1
export GRT_REPAIR := 1
export GRT_SLEW_MARGIN := 25
GRT_VARS := ROUTING_ADJUSTMENTS SETUP_MARGIN_PS HOLD_MARGIN_PS GRT_CONGESTION_ITERATIONS GRT_OVERFLOW_ALLOWED GRT_REPAIR \
  GRT_SLEW_MARGIN

# ECO
# Timing repair on the routed database, bounded to 1% of the instances, routed incrementally. Its
# third trial on route-4's bank routed 24 hold buffers and 7 resized cells to zero markers in four
# passes, once every net had dropped the tree's non-default rule (run record "Timing ECO on the
# routed bank"). The margins cover the difference between this stage's extraction and sign-off's
# (within 25 ps of setup in the sign-off tool's closing notes) and flat timing at the top, which
# reads hold inside a bank 4 to 6 ps worse than the bank alone, plus 7 ps for the extraction.
export ECO_TIMING_REPAIR := 1
export ECO_SETUP_MARGIN_PS := 30
export ECO_HOLD_MARGIN_PS := 13
export ECO_BUFFER_PERCENT := 1
export ECO_DRC_REPAIR := 1

export ROUTE_END_ITERATIONS := 64

# FINISHING
export FILL_CELLS := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# SCAN
export SCAN_ENABLE_GROUP := 16
export SCAN_ENABLE_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
SCAN_VARS := SCAN_ENABLE_GROUP SCAN_ENABLE_BUFFERS
