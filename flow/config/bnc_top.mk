export DESIGN_NAME := bnc_top
export DESIGN_JSON := design.json
export MACROS := fakeram7_128x64
export VT_LIST := L R SL
# The floorplan and placement read the bank's early abstract (from its placed database); from scan
# insertion on, the stages read the routed bank's views. Both abstracts must be equal, which the
# bank's views stage checks.
export BLOCK_LEFS := build/bnc_bank/abstract/bnc_bank.lef
export BLOCK_LIB_FILES := build/bnc_bank/abstract/bnc_bank_SS.lib

# SYNTHESIS
export SYNTH_BLACKBOXES := bnc_bank
# The bank's macros are read too, because its RTL is elaborated before it is boxed.
export SYNTH_MACROS := fakeram7_128x64 fakeram_256x128 fakeram7_64x28
export ABC_DELAY_PS := 900
SYNTH_VARS := DESIGN_NAME SYNTH_BLACKBOXES ABC_DELAY_PS

# FLOORPLAN
export NOTCH_SHARE := 0.25
export CORE_MARGIN := 1.08
export CHANNEL := 5.4
export MAX_CHANNEL := 12
export V_STRIP_WIDTH := 80
# Route-8's global route put 2,066 horizontal guides through the 35.4 um neck between the notch's
# corner and bank 2 (91% of its tracks, M2 full), where its detailed route left most markers; at 50 um
# (route-9) the neck was at 59% ("Strips" in the floorplan notes).
export H_STRIP_HEIGHT := 50
# Run place-3 had the waiting store in the elbow's far corner with its pins toward the die edge.
export STORE_X := 151.2
export STORE_Y := 64.8
export STORE_GAP := 10.8
export MACRO_ROW_HALO := 1.08
# The return pins start this far from the notch's corner on both of its edges.
export CORNER_PIN_GAP := 15
# Global placement puts no cell within this distance of the notch's inner corner (route-13's last markers lay within 6 um of
# it); less than the pins' gap, so that the first ports' registers stay beside their pins.
export CORNER_KEEPOUT := 10.8
export NOTCH_ROW_GAP := 1.08
export PIN_LAYERS_VERTICAL := M5 M7
export PIN_LAYERS_HORIZONTAL := M4 M6
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
FLOORPLAN_DEPENDS := bank-abstract
SCAN_DEPENDS := bank-early
# Floorplan and placement restart on a change of the bank's abstract only. Its timing views enter the
# hashes from the clock tree on, so that routing the bank again does not move the top's cells.
FLOORPLAN_INPUTS := $(BLOCK_LEFS)
FLOORPLAN_VARS := CORNER_PIN_GAP CORNER_KEEPOUT NOTCH_ROW_GAP CORE_MARGIN CHANNEL V_STRIP_WIDTH H_STRIP_HEIGHT STORE_X STORE_Y STORE_GAP MACRO_ROW_HALO \
  PIN_LAYERS_VERTICAL PIN_LAYERS_HORIZONTAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# POWER GRID
export PDN_TOP_LAYER := M9
export M5_STRAP_WIDTH := 0.12
export M5_STRAP_PITCH := 2.16
export M6_STRAP_WIDTH := 0.288
export M6_STRAP_PITCH := 4.32
export M7_STRAP_WIDTH := 0.544
export M7_STRAP_PITCH := 10.8
export BUMP_PITCH := 50
export BUMP_STRAP_WIDTH := 1.92
export M8_STRAP_PITCH := 25
# The core grid's keep-out above and below each bank, 0.08 um inside the rows' keep-out, so that the M5
# straps reach the first rail beyond it while the M6 straps on their own pitch stay out as before.
export BANK_GRID_HALO := 1.0
PDN_VARS := PDN_TOP_LAYER M5_STRAP_WIDTH M5_STRAP_PITCH M6_STRAP_WIDTH M6_STRAP_PITCH M7_STRAP_WIDTH \
  M7_STRAP_PITCH BUMP_PITCH BUMP_STRAP_WIDTH M8_STRAP_PITCH BANK_GRID_HALO MACRO_ROW_HALO

# PLACEMENT
# The top's cells cover about 5% of the L's free area. At 0.62 global placement packed them into the
# notch corner, where route-3's detailed route left its markers; at 0.45 the same cells take 40% more
# room there, still inside the strips.
export PLACE_DENSITY := 0.45
# Block pins get the library's slew limit, and wide nets such as a return port's ready get trees.
export REPAIR_MAX_SLEW_PS := 320
export REPAIR_MAX_FANOUT := 32
export PLACE_REPAIR_TIMING := 0
export SETUP_TARGET_PS := -59
PLACE_VARS := PLACE_REPAIR_TIMING PLACE_DENSITY SETUP_TARGET_PS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# PICTURES
IMAGE_HEIGHT := 1360

# CORNERS
# From the clock tree on, timing is repaired at the slow and fast corners together. Scan insertion to
# detailed routing read the bank's early views (globally routed, with its tree), so that both levels
# route side by side; the ECO and finishing stages read its routed views.
export CORNERS := slow fast
export BLOCK_SLOW_LIB_FILES := build/bnc_bank/early/bnc_bank_SS.lib
export BLOCK_FAST_LIB_FILES := build/bnc_bank/early/bnc_bank_FF.lib
FINAL_BLOCK_SLOW_LIB_FILES := build/bnc_bank/views/bnc_bank_SS.lib
FINAL_BLOCK_FAST_LIB_FILES := build/bnc_bank/views/bnc_bank_FF.lib
ECO_DEPENDS := bank-views
export BLOCK_GDS := build/bnc_bank/final/bnc_bank.gds
export SETUP_MARGIN_PS := 10
export HOLD_MARGIN_PS := 10

# CLOCK TREE
export MIN_CLOCK_LAYER := M4
# Wires are estimated with the platform's correlated values (clock 51 ohm/um, signal 32 ohm/um), not
# on M5 and M4 (19 and 20 ohm/um). Route-11's global route kept only the trunk nets on M4 to M7 and
# put the leaf nets on the signal layers: 30,000 of the clock nets' 55,000 um of guides lay on M2 and
# M3, a leaf buffer driving 5.3 fF read 138 ps at SS against 44.5 ps estimated, and hold went from
# +9.9 ps after the tree to -162.1 ps at FF (setup from +3.6 to -217.7 ps at SS).
export CLOCK_WIRE_LAYER :=
export SIGNAL_WIRE_LAYER :=
export ROOT_GATES :=
export CLOCK_SLEW_PS := 55
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Setup repair was off in run route-2, where it stalled on the return path from a bank's entry field
# through the lane lookup and grant. The return port's bank is now chosen a cycle ahead from the
# banks' registers, so the repair runs again.
export SETUP_REPAIR := 1
# The balancing after the tree reads global-route wires (route-13: port registers 245 ps apart on the
# global route's wires after balancing to 103 ps on the placement estimate).
export CTS_GLOBAL_ROUTE := 1
CTS_VARS := ROOT_GATES CLOCK_SLEW_PS CTS_BUFFERS SETUP_MARGIN_PS HOLD_MARGIN_PS BLOCK_SLOW_LIB_FILES BLOCK_FAST_LIB_FILES \
  SETUP_REPAIR CTS_GLOBAL_ROUTE ROUTING_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_CLOCK_NDR

# ROUTING
# At 0.25 on every layer the top's global route was still clearing overflow after 18 extra iterations
# of about a minute each. This pass lowers the adjustments to 0.15, stops after 30 iterations and
# leaves what overflows to the detailed router, so that every check sees a routed top once.
# Route-5 left 1,905 overflow markers, most at bank 2's pins by the corner, with 14.5% of the
# resources used; the adjustments are lowered to 0.10 there, since the detailed router sees the real
# tracks.
export ROUTING_ADJUSTMENTS := M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10
export GRT_CONGESTION_ITERATIONS := 5
export GRT_CLOCK_NDR := 0
export GRT_OVERFLOW_ALLOWED := 1
# Timing repair after global route, on the global route's parasitics.
export GRT_REPAIR := 1
# repair_design there reroutes each repaired net in the global router: in route-5's trial, with 1,905
# overflow markers, it checked about 1,000 nets a minute with 800 changes in the first 35 minutes, so
# the design repairs ended with the clock tree. Route-17's global route left no overflow, but 1,089
# pins over the slew limit on its wires after repair (2,230 on extracted wires after detailed route),
# 521 of the 674 nets driven by an SDFHx1 over about 100 um near the notch's corner, which placement
# estimates read as 55 pins over the limit. The repair runs here again, with the stronger scan flops
# of the same function free to it.
export GRT_REPAIR_DESIGN := 1
export GRT_SLEW_MARGIN := 25
export GRT_USE_CELLS := $(foreach vt,$(VT_LIST),SDFHx2_ASAP7_75t_$(vt) SDFHx3_ASAP7_75t_$(vt) SDFHx4_ASAP7_75t_$(vt))
# The global route and detailed route read the routed bank's views: route-17 repaired hold to +9.4 ps
# at SS against the early views, whose hold requirement at scene_box[93] is 20 ps below the routed
# view's at SS (17 ps at FF), and its ECO read -52.0 ps there on the routed views.
export GRT_FINAL_VIEWS := 1
# Route-18's setup repair reached -51.0 ps on its own estimate and read -152.4 ps after the incremental
# route's end; a second round repairs on the routes as laid.
export GRT_REPAIR_ROUNDS := 2
# The second round repairs without removing rebuffer chains first (see grt.tcl, "LATER ROUNDS").
export GRT_REMOVE_REBUFFER_CHAINS := 0
# Hold into the banks' pins is repaired at the global route with 35 ps more than HOLD_MARGIN_PS:
# route-19's global route read +10.1 ps at SS and +10.0 ps at FF, and its extracted wires -28.7 ps
# (scene_box into bank 3) and -29.2 ps (request data into bank 0), both into bank pins. A margin of
# 45 ps on every endpoint instead (route-20's first two starts) left 14,818 endpoints to repair, and
# the hold repair had not ended after 100 minutes.
export GRT_BLOCK_HOLD_MARGIN_PS := 35
export GRT_BLOCK_CLOCK_PINS := u_bank*/clk
# Chains of repair buffers left on a scan output's old way after restitching are laid straight before
# the global route (route-15: 177 overflow markers on scan_out[8] over bank 1).
export GRT_STRAIGHTEN_CHAINS := 1
GRT_VARS := GRT_STRAIGHTEN_CHAINS ROUTING_ADJUSTMENTS SETUP_MARGIN_PS HOLD_MARGIN_PS SETUP_REPAIR GRT_CONGESTION_ITERATIONS GRT_OVERFLOW_ALLOWED GRT_REPAIR GRT_REPAIR_DESIGN GRT_CLOCK_NDR \
  GRT_SLEW_MARGIN GRT_USE_CELLS GRT_FINAL_VIEWS GRT_REPAIR_ROUNDS GRT_HOLD_MARGIN_PS GRT_BLOCK_HOLD_MARGIN_PS GRT_BLOCK_CLOCK_PINS GRT_REMOVE_REBUFFER_CHAINS

# ECO
# Timing repair on the routed database, against the routed bank's views, with a change bounded to 3%
# of the instances. The hold margin allows for the small difference between the stage's extraction
# and sign-off's.
# On route-17 the repairs and their reroute from a whole global route took setup from -113.5 to
# -278.3 ps at SS and the markers from 3 to 1,112 (runs/route_17.rst, "ECO"). From route-18 on, the
# global route repairs slew against the routed bank's views, and the ECO mends setup by
# threshold-voltage swaps alone, which keep every wire, and hold with buffers routed from the
# incremental route's end: on route-17's routed top the swaps took setup from -115.1 to -82.1 ps, 199
# hold buffers took hold from -53.2 to +5.1 ps, and the incremental route ended at once, its global
# route having left no overflow. On route-19's routed top these repairs made 754 cells and resized 345,
# and the detailed route of their 1,489 nets from the incremental route's end left 9,921 markers after
# eight passes (4,884 shorts, most in the vertical strip), with setup -225.0 ps and hold -259.2 ps on
# extracted wires (runs/route_19.rst). Like route-17's whole global route and route-16's incremental
# route, which never ended, it makes the top worse. From route-20 on, the top's ECO mends timing by
# threshold-voltage swaps alone (ECO_TIMING_REPAIR = swap, flow/scripts/vt_swaps.tcl): swaps to a
# faster flavour on the failing setup paths where hold has more than ECO_SWAP_HOLD_GUARD_PS to spare,
# then swaps to a slower flavour on the failing hold paths where setup has more than
# ECO_SWAP_SETUP_GUARD_PS and twice the hold deficit to spare. No cell is added, moved or resized,
# and no wire is touched, so nothing is routed again; slew and clock-slew misses are left as routed.
export ECO_TIMING_REPAIR := swap
export ECO_SWAP_SETUP_GUARD_PS := 20
export ECO_SWAP_HOLD_GUARD_PS := 10
export ECO_SWAP_ROUNDS := 10
export ECO_SETUP_SEQUENCE := vt_swap
# Single-load rebuffers in series that the global route's setup repair left (route-18: ten chains, one
# of four BUFx6f on ret3_ready's way, about 70 ps) are kept: removing them in the second repair round of
# a global-route trial took setup from -152.4 to -250.4 ps, since the chain's first buffer also shields
# its driver from the long wire's load.
export ECO_REMOVE_REBUFFER_CHAINS := 0
export ECO_SETUP_MARGIN_PS := 0
export ECO_HOLD_MARGIN_PS := 5
# Route-16's extracted wires left 724 nets over the slew limit and 471 hold endpoints, whose repairs
# needed more than 1% (RSZ-0060 after 890 hold buffers).
export ECO_BUFFER_PERCENT := 3
# Clock pins over 55 ps at the slow corner get a stronger or a second driver (route-16's global route:
# 59 clock pins over sign-off's 60 ps at TT, the worst 252 ps; the slow corner reads 1.02 to 1.28
# times TT there). On route-16's global-route database this left 2 of 24 such nets, took the latest
# port register from 81.1 to 63.8 ps after the mean, and cost 38 ps of setup before repair.
export ECO_CLOCK_SLEW_PS := 55
export ECO_CLOCK_SLEW_MASTER := BUFx12f_ASAP7_75t_L
# The port-balancing stage's delay buffers are left as they are: in route-16's first ECO their
# registers came out up to 100 ps earlier with the stronger drivers, and the hold repair ran out of
# buffers on the AXI address outputs (m_axi_araddr[39] -102.5 ps, RSZ-0060).
export ECO_CLOCK_SLEW_SKIP := clkdelay_port_*
# Markers that detailed routing leaves are rerouted here, from the kept guides, where the level sets
# ECO_DRC_REPAIR. At the top it is off: on route-16 the route's last 10 markers, all within 40 um of
# the notch's inner corner (spacing to the notch's obstruction along its left edge, and shorts at the
# corner point), became 150, 16, 17 and 16 after the repair's first four passes of about 4 minutes.
# The top's markers go on to sign-off, whose routing, LVS and DRC checks fail on them; the timing
# route is bounded to 8 passes.
export ECO_DRC_REPAIR := 0
export ECO_ROUTE_ITERATIONS := 8
export ECO_MARKERS_ALLOWED := 1
# The repairs are routed from the incremental route's end. It ran on one thread for over an hour in
# route-16's third ECO start, whose global route had left 177 overflow entries; route-17's whole
# global route instead (ECO_GLOBAL_ROUTE=full) gave every net new guides and left 137 overflow entries
# at the notch's corner. Threshold-voltage swaps ahead of the clock-slew and slew repairs
# (ECO_VT_SWAP_FIRST) stopped repair_design with RSZ-0074 (a net's global route reaching one of its two
# pins) in route-17's first ECO start; the swaps now come after them, as the setup repair.
export ECO_VT_SWAP_FIRST := 0
export ECO_GLOBAL_ROUTE :=
export ECO_CONGESTION_ITERATIONS := 5

# The top routes alone, after the bank, on twelve threads. Route-15 was at 3 markers after pass 19 and
# then spent hours on its last passes on one thread without writing anything; the route stage stops
# after 24 passes and writes its database, the ECO reroutes the nets at any marker left, and the ECO
# stops the flow if a marker remains after its own route.
export ROUTE_END_ITERATIONS := 24
ROUTE_THREADS := 12

# FINISHING
export FILL_CELLS := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# SCAN
export SCAN_ENABLE_GROUP := 16
# Chains are stitched again after the tree, leaf by leaf.
export SCAN_RESTITCH := 1
export SCAN_ENABLE_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
SCAN_VARS := SCAN_ENABLE_GROUP SCAN_ENABLE_BUFFERS

# BANK CLOCKS
export BLOCK_MASTERS := bnc_bank
export BLOCK_LATENCY_FILE := build/bnc_bank/early/latency_SS.txt
export BLOCK_BALANCE_PS := 10
export CLOCK_DELAY_CELL := BUFx4_ASAP7_75t_L
# A bank pin left more than BLOCK_BALANCE_PS behind has the buffer at its pin changed to one of these.
export CLOCK_TRIM_CELLS := BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
export FREE_BALANCE_PS := 0
# Port registers ahead of the registers' mean clock arrival by more than this get delay buffers.
export PORT_BALANCE_PS := 20
# Port registers later than this behind the mean have their branch moved past one of the tree builder's
# delay buffers at a time. It leaves 18.8 ps of the 58.8 ps limit for the routed wires.
export PORT_LATE_PS := 40
# Route-15's mover kept 14 of its 16 trials and stopped at that bound with the latest port register
# 103.4 ps after the mean; the bound is raised so that it stops when no candidate is left.
export PORT_LATE_TRIALS := 64
CTS_VARS += BLOCK_MASTERS BLOCK_BALANCE_PS CLOCK_DELAY_CELL CLOCK_TRIM_CELLS FREE_BALANCE_PS PORT_BALANCE_PS PORT_LATE_PS PORT_LATE_TRIALS
# In shift, scan_en has 3 ns; at the functional period its tree and the clock-gate logic miss 471 ps.
export SCAN_ENABLE_SETUP_FREE := 1
STAGE_VARS_LEVEL := SCAN_ENABLE_SETUP_FREE
