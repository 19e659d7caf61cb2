source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/rebuffer_chains.tcl

open_checkpoint [file join $build cts cts.odb]

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# CLOCK WIRE RULES
# With overflow left at the notch's edge, the global router disables the tree's non-default rules one
# net at a time and runs its congestion iterations again after each (route-5: three nets in ten
# minutes, of 336 root nets). Where GRT_CLOCK_NDR is 0 the rules are taken off before routing.
if {[env_list GRT_CLOCK_NDR] eq "0"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rules taken off $cleared nets"
}
# DETOURED BUFFER CHAINS
# A chain of single-fanout buffers between a gate and its one load can be left on the way that its
# net took before the chains were stitched again after the tree: route-15's scan_out[8] went from its
# gate below bank 1 up the strip to above bank 0 and back over bank 1 to the left edge, through four
# repair buffers placed for the chain's end before restitching, and global routing put 177 overflow
# markers on it over bank 1. Where a chain's hops are more than twice the straight distance plus
# 50 um, its buffers are spread evenly along the straight line between the gate and the load, if that
# line crosses no macro, and legalized.
proc straighten_buffer_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straightened 0
  set skipped 0
  foreach inst [$block getInsts] {
    if {![is_chain_buffer $inst]} continue
    # A chain starts at a buffer whose driver is not a chain buffer.
    set source [chain_driver $inst]
    if {$source eq "NULL" || [is_chain_buffer $source]} continue
    set chain [list $inst]
    set load "NULL"
    set next $inst
    while {1} {
      set loads [chain_loads $next]
      if {[llength $loads] != 1} { set chain {}; break }
      set load [lindex $loads 0]
      if {![is_chain_buffer $load]} break
      lappend chain $load
      set next $load
    }
    if {[llength $chain] < 2} continue
    set points [list [inst_center $source]]
    foreach buffer $chain { lappend points [inst_center $buffer] }
    lappend points [inst_center $load]
    set hops 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lassign [lindex $points 0] xs ys
    lassign [lindex $points end] xe ye
    set direct [expr {abs($xe - $xs) + abs($ye - $ys)}]
    if {$hops <= 2 * $direct + 50 * $dbu} continue
    set n [llength $chain]
    set crosses 0
    for {set k 0} {$k <= 100} {incr k} {
      set x [expr {$xs + ($xe - $xs) * $k / 100.0}]
      set y [expr {$ys + ($ye - $ys) * $k / 100.0}]
      foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set crosses 1 }
      }
    }
    set names [lmap buffer $chain {$buffer getName}]
    if {$crosses} {
      puts [format "detoured chain kept (its straight line crosses a macro): %s, %.0f um of hops for %.0f um" \
        [join $names] [expr {$hops / double($dbu)}] [expr {$direct / double($dbu)}]]
      incr skipped
      continue
    }
    set k 1
    foreach buffer $chain {
      set master [$buffer getMaster]
      set x [expr {$xs + ($xe - $xs) * $k / double($n + 1) - [$master getWidth] / 2}]
      set y [expr {$ys + ($ye - $ys) * $k / double($n + 1) - [$master getHeight] / 2}]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      incr k
    }
    puts [format "detoured chain straightened: %s, %.0f um of hops for %.0f um" [join $names] \
      [expr {$hops / double($dbu)}] [expr {$direct / double($dbu)}]]
    incr straightened
  }
  puts "detoured buffer chains: $straightened straightened, $skipped kept"
  return $straightened
}

# A chain buffer is a placed single-fanout buffer on a signal net. The clock tree's buffers and a port's
# own buffer, which stands at its pin, are none.
proc is_chain_buffer {inst} {
  if {$inst eq "PORT"} { return 0 }
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} { return 0 }
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} { return 0 }
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  if {$a eq "NULL" || $y eq "NULL" || [$a getNet] eq "NULL" || [$y getNet] eq "NULL"} { return 0 }
  if {[[$a getNet] getSigType] ne "SIGNAL" || [[$y getNet] getSigType] ne "SIGNAL"} { return 0 }
  set loads [chain_loads $inst]
  return [expr {[llength $loads] == 1 && [lindex $loads 0] ne "PORT"}]
}

proc chain_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# The loads of a buffer's output; a port counts as a load that is no buffer.
proc chain_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength [$net getBTerms]]} { lappend loads "PORT" }
  return $loads
}

proc inst_center {inst} {
  if {$inst eq "PORT"} { error "inst_center: a port" }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[env_list GRT_STRAIGHTEN_CHAINS] eq "1" && [straighten_buffer_chains]} {
  detailed_placement
}

pin_access
set congestion [file join $stage_dir congestion.rpt]
# The global router writes its congestion report only where it leaves overflow, so an older report
# is deleted before each route (route-15 counted a previous start's 177 markers after a clean route).
proc fresh_report {file} {
  file delete -force $file
  return $file
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file [fresh_report $congestion] \
  -allow_congestion -verbose
set overflow [overflow_markers $congestion]
if {$overflow} {
  write_db [file join $stage_dir failed.odb]
  if {!$::env(GRT_OVERFLOW_ALLOWED)} { error "global route: $overflow overflow markers, see $congestion" }
  puts "global route: $overflow overflow markers left to the detailed router, see $congestion"
}

# Setup, then hold, then the changed cells legalized and their nets routed from the incremental route's
# end.
proc repair_setup_and_hold {allow congestion} {
  if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
  }
  set hold_margin $::env(HOLD_MARGIN_PS)
  if {[info exists ::env(GRT_HOLD_MARGIN_PS)] && $::env(GRT_HOLD_MARGIN_PS) ne ""} {
    set hold_margin $::env(GRT_HOLD_MARGIN_PS)
  }
  # A level may ask for more hold margin on the paths into its hardened blocks' pins alone
  # (GRT_BLOCK_HOLD_MARGIN_PS on GRT_BLOCK_CLOCK_PINS), as a hold uncertainty on the blocks' clock
  # pins that lasts for this repair only and is not written into the stage's SDC.
  set block_pins {}
  if {[env_list GRT_BLOCK_HOLD_MARGIN_PS] ne ""} {
    set block_pins [get_pins $::env(GRT_BLOCK_CLOCK_PINS)]
    if {[llength $block_pins] == 0} { error "global route: no pin matches GRT_BLOCK_CLOCK_PINS" }
    set_clock_uncertainty -hold $::env(GRT_BLOCK_HOLD_MARGIN_PS) $block_pins
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
  if {[llength $block_pins]} {
    unset_clock_uncertainty -hold $block_pins
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$allow -congestion_report_file [fresh_report $congestion]
}

# TIMING REPAIR ON ROUTED WIRES
# The incremental route after the repairs counts its overflow like the first one. Without
# -allow_congestion it stops on any (route-12: GRT-0232 after 44 minutes of repairs, with nothing
# written).
set allow [expr {$::env(GRT_OVERFLOW_ALLOWED) ? "-allow_congestion" : ""}]
estimate_parasitics -global_routing
report_corners [file join $stage_dir routed.txt]
# CELLS FOR THE REPAIRS
# A level may free cells for this stage's repairs that the earlier stages keep out (GRT_USE_CELLS).
# At the top, 521 of route-17's 674 nets over the slew limit on extracted wires were driven by an
# SDFHx1's QN over about 100 um (2.5 times that in routed wire around the notch's corner); the
# stronger scan flops of the same function are one or two sites wider.
if {[env_list GRT_USE_CELLS] ne ""} {
  unset_dont_use [get_lib_cells $::env(GRT_USE_CELLS)]
}
if {$::env(GRT_REPAIR)} {
  # The bank's routed nets read up to 11% over the slew limit at sign-off after a 10% margin here
  # (a 104-load net among them), so the margin for this repair is set per level.
  if {[env_list GRT_REPAIR_DESIGN] ne "0"} {
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$allow -congestion_report_file [fresh_report $congestion]
    estimate_parasitics -global_routing
  }
  repair_setup_and_hold $allow $congestion
  set overflow [overflow_markers $congestion]
  if {$overflow && !$::env(GRT_OVERFLOW_ALLOWED)} {
    write_db [file join $stage_dir failed.odb]
    error "global route after repair: $overflow overflow markers, see $congestion"
  }
  # LATER ROUNDS
  # The setup repair reads its changes' wires from the router's quick incremental routes, and the
  # incremental route's end can lay them otherwise: route-18's repair reached -51.0 ps on its own
  # estimate and read -152.4 ps after the end. Where the level sets GRT_REPAIR_ROUNDS above 1, each
  # further round reads the routes as they are, removes chains of single-load rebuffers where GRT_REMOVE_REBUFFER_CHAINS is not 0, and repairs
  # setup and hold again.
  set rounds [env_list GRT_REPAIR_ROUNDS]
  for {set round 2} {$rounds ne "" && $round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    puts [format "global route: repair round %d from setup %.1f ps, hold %.1f ps" $round \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    # Removing the chains first cost setup in both runs that did it (route-19: -152.4 to -250.4 ps;
    # route-20: -94.0 to -139.3 ps, after which the router stopped on GRT-0229 in the repair's
    # incremental route); a level turns it off with GRT_REMOVE_REBUFFER_CHAINS = 0.
    if {[env_list GRT_REMOVE_REBUFFER_CHAINS] ne "0"} {
      global_route -start_incremental
      remove_rebuffer_chains [ord::get_db_block]
      global_route -end_incremental {*}$allow -congestion_report_file [fresh_report $congestion]
      estimate_parasitics -global_routing
    }
    repair_setup_and_hold $allow $congestion
  }
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file [file join $stage_dir antennas.txt]

estimate_parasitics -global_routing
global_connect
write_checkpoint grt
report_corners [file join $stage_dir timing.txt]
