source flow/scripts/pins.tcl

set banks [macros_of bnc_bank]
set stores [macros_of fakeram7_128x64]
if {[llength $banks] != 4 || [llength $stores] != 2} {
  error "top floorplan: expected 4 banks and 2 waiting-store macros, found [llength $banks] and [llength $stores]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# OUTLINE
# Each arm holds two banks, a channel beside each and the other arm's strip, so the notch is exactly
# half the width and half the height of the bounding box.
set channel $::env(CHANNEL)
set strip_width $::env(V_STRIP_WIDTH)
set strip_height $::env(H_STRIP_HEIGHT)
set half_width [snap [expr {2 * $channel + $bank_width + $strip_width}] [expr {2 * $site_width}]]
set margin $::env(CORE_MARGIN)
set half_height [snap [expr {$strip_height + 2 * $channel + 2 * $bank_height + $margin}] [expr {2 * $row_height}]]
set die_width [expr {2 * $half_width}]
set die_height [expr {2 * $half_height}]
puts [format "top %.3f x %.3f um, notch from (%.3f, %.3f)" $die_width $die_height $half_width $half_height]

# The core stands a few rows inside the die, so that the outer rails and their vias stay whole.
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# NOTCH
# The intersection unit owns the notch: its rows are cut back to the arm, a hard blockage keeps the
# placer out, and routing obstructions keep the top's wires out. The row whose top edge meets the
# notch is cut back too. No strap can reach its top rail on the notch edge, so past the elbow that
# rail was fed from one end only. The rows stop NOTCH_ROW_GAP short of the notch: route-19's last
# markers were M2 and M4 wires too close to the obstruction, at pins of the tap cells and cells that
# ended each row against it.
set site [[lindex [$block getRows] 0] getSite]
set notch [list [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] + [$site getHeight] < [lindex $notch 1]} continue
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set sites [expr {([lindex $notch 0] - round($::env(NOTCH_ROW_GAP) * $dbu) - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# NOTCH CORNER
# Global placement puts no cell within CORNER_KEEPOUT of the notch's inner corner, on either side of either edge.
# Route-13's detailed route left 826 of its 879 markers after pass 10 in a 16 um square there, most of
# them within 6 um of the corner point (M2 and M3 shorts and end-of-line keep-outs among the pins of
# the crossbar's AND-OR gates and registers, 150 to 200 pins in each 16 um2 bin), where both strips'
# buses turn beside the notch's obstruction. The part inside the notch is blocked already. A hard
# blockage over the rows failed the placement check on their tap cells (run route-15's first start,
# DPL-0033 on 61 taps); the blockage is soft, and the rows are cut below.
set keepout $::env(CORNER_KEEPOUT)
if {$keepout > 0} {
  set blockage [odb::dbBlockage_create $block [expr {round(($half_width - $keepout) * $dbu)}] \
    [expr {round(($half_height - $keepout) * $dbu)}] [expr {round(($half_width + $keepout) * $dbu)}] \
    [expr {round(($half_height + $keepout) * $dbu)}]]
  $blockage setSoft
  # The rows are cut out of it as well. Route-15's repairs legalized a repair buffer and a hold buffer
  # inside the soft keep-out, and its last markers were spacing between their wires and the notch's
  # obstruction; with no rows there no cell, tap or buffer can stand in it.
  set cut_x0 [expr {round(($half_width - $keepout) * $dbu)}]
  set cut_x1 [expr {round(($half_width + $keepout) * $dbu)}]
  set cut_y0 [expr {round(($half_height - $keepout) * $dbu)}]
  set cut_y1 [expr {round(($half_height + $keepout) * $dbu)}]
  set site_width [$site getWidth]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
    lassign [$row getOrigin] x0 y0
    set x_end [$box xMax]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set left [expr {($cut_x0 - $x0) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $left $site_width
    }
    set right_x [expr {$x0 + (($cut_x1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {($x_end - $right_x) / $site_width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y0 $orient HORIZONTAL $right $site_width
    }
    incr cut
  }
  puts "corner keep-out: $cut rows cut"
}

# BANKS
# Banks 0 and 1 are mirrored so that their pins face the vertical strip on the notch side; banks 2
# and 3 face the elbow as they are.
set column_x $channel
set bank0_y [expr {$die_height - $strip_height - $channel - $bank_height}]
set bank1_y [expr {$bank0_y - $channel - $bank_height}]
set arm_x [expr {$half_width + $channel}]
set bank2_y [expr {$half_height - $strip_height - $channel - $bank_height}]
set bank3_y $margin
foreach {name x y orientation} [list u_bank0 $column_x $bank0_y MY u_bank1 $column_x $bank1_y MY \
                                     u_bank2 $arm_x $bank2_y R0 u_bank3 $arm_x $bank3_y R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# PIN CHANNELS
# The channel in front of each bank's pin edge is kept for the wires into its pins: in route-5 global
# placement spread crossbar cells into bank 2's channel, and global routing overflowed at its pins.
# The blockages are soft, so that repair and legalization may still use them.
foreach {x0 y0} [list [expr {$column_x + $bank_width}] $bank0_y [expr {$column_x + $bank_width}] $bank1_y \
                      [expr {$arm_x - $channel}] $bank2_y [expr {$arm_x - $channel}] $bank3_y] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $channel) * $dbu)}] [expr {round(($y0 + $bank_height) * $dbu)}]]
  $blockage setSoft
}

# BETWEEN STACKED BANKS
# Global placement keeps out of the channel between the two banks of an arm. Route-6 put lane 0's
# request entries there, and their inputs from the top edge then crossed bank 0 on M7, the only layer
# over it. The blockages are soft, because the repairs' buffers over a bank are legalized into the
# channel (route-7's first placement failed on two of them with hard blockages).
foreach {x0 y0 x1 y1} [list $column_x [expr {$bank1_y + $bank_height}] [expr {$column_x + $bank_width}] $bank0_y \
                            $arm_x [expr {$bank3_y + $bank_height}] [expr {$arm_x + $bank_width}] $bank2_y] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# WAITING STORE
# The two waiting-store macros stand in the elbow between the AXI pins on its bottom edge and the
# banks' miss and fill pins at the notch corner, where the miss table is placed. They are mirrored,
# so that their pins (all on the macro's left edge as drawn) face the notch corner.
set store_master [[lindex $stores 0] getMaster]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_x $::env(STORE_X)
set store_y $::env(STORE_Y)
foreach inst $stores {
  place_macro -macro_name [$inst getName] -location [list $store_x $store_y] -orientation MY
  set store_y [expr {$store_y + $store_height + $::env(STORE_GAP)}]
}

# PINS
# Requests on the top edge of the vertical arm, returns 0 and 1 on the notch's left edge, returns 2
# and 3 on its bottom edge, AXI and AHB on the outer bottom edge of the elbow, and clocks, resets and
# test on the left edge of the elbow.
check_pin_plan {req* ret* m_axi_* ahb_* scan_* tdo tdi tms trst_n tck hresetn hclk rst_n clk}
set vertical_layers $::env(PIN_LAYERS_VERTICAL)
set horizontal_layers $::env(PIN_LAYERS_HORIZONTAL)
# The request pins stand over the vertical strip, not over bank 0: over a bank the top has only M7,
# and route-7's request entries at pins over bank 0 sent their outputs straight across it.
place_edge_pins [ports_in_order {req0_* req1_* req2_* req3_*}] top $vertical_layers \
  [expr {$column_x + $bank_width + $channel}] $half_width
# A return port's ready fans out to every head register along the port, so it stands in the middle of
# the port's data pins, with the valid beside it.
proc return_port_order {ports} {
  set ordered {}
  foreach port $ports {
    set data [ports_in_order [list ${port}_data]]
    set half [expr {[llength $data] / 2}]
    lappend ordered {*}[lrange $data 0 [expr {$half - 1}]] ${port}_valid ${port}_ready {*}[lrange $data $half end]
  }
  return $ordered
}
# The return pins keep CORNER_PIN_GAP from the notch's corner. Route-11's detailed route left all of
# its last 822 markers in the two 20 um tiles at the corner, where the first pins of both edges, the
# straps and the notch's obstruction meet.
set corner_gap $::env(CORNER_PIN_GAP)
place_edge_pins [return_port_order {ret0 ret1}] right $horizontal_layers $die_height [expr {$half_height + $corner_gap}] $half_width
place_edge_pins [return_port_order {ret2 ret3}] top $vertical_layers [expr {$half_width + $corner_gap}] $die_width $half_height
place_edge_pins [ports_in_order {m_axi_* ahb_*}] bottom $vertical_layers $channel [expr {$half_width - $channel}]
# The chains of banks 0 and 1 enter and leave on the top edge, over the band above bank 0 and next to
# the request pins, near the banks' own scan pins on the strip side. From the elbow's left edge,
# route-10's repair buffered bank 1's and bank 0's scan outputs in a straight line across bank 1,
# where the top has no vertical track (885 overflow markers on five nets).
set upper_scan {}
foreach port {scan_in scan_out} {
  foreach bit {0 1 2 3} { lappend upper_scan "$port\[$bit\]" }
}
place_edge_pins $upper_scan top $vertical_layers [expr {$column_x + $bank_width - 24}] [expr {$column_x + $bank_width}]
set left_pins {}
foreach port [ports_in_order {scan_out scan_in scan_en tdo tdi tms trst_n tck hresetn hclk rst_n clk}] {
  if {$port ni $upper_scan} { lappend left_pins $port }
}
place_edge_pins $left_pins left $horizontal_layers [expr {$half_height - $channel}] $channel
