source flow/scripts/load.tcl
source flow/scripts/corners.tcl

open_checkpoint [file join $build route route.odb]
set block [ord::get_db_block]

source flow/scripts/eco_route.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/vt_swaps.tcl

# ROUTING REPAIR
# The router's report names the nets at each marker. Their wires are destroyed and routed again
# from the kept guides, with the rest of the routing in place around them.
set report [file join $build route drc.rpt]
set nets {}
set markers 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
  }
  close $handle
}
puts "eco: $markers markers after detailed route on [llength $nets] signal nets"

if {$markers && $::env(ECO_DRC_REPAIR)} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  clear_nondefault_rules $block
  detailed_route -output_drc [file join $stage_dir drc.rpt] -output_maze [file join $stage_dir maze.log] \
    -droute_end_iter [eco_iterations] -verbose 1
  check_routing [file join $stage_dir drc.rpt]
}

# NET NAMES
# As in finishing, a net named like an instance (the scan-enable tree's) gets a suffix, since the SPEF
# reader takes "name:pin" as an instance pin and would drop that net's parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

global_connect
write_checkpoint eco

# EXTRACTION
# Extraction rewrites every wire that it reads and drops the router's patches (all 83,368 on the
# routed bank of run route-3). A detailed route in the same session then starts from a broken layout,
# which is how the first timing ECO on the bank reached over a million markers. Each extraction
# therefore runs in a session of its own on the written checkpoint.
proc read_extracted {odb} {
  set spef [file join $::stage_dir [file rootname [file tail $odb]].spef]
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -threads $::env(THREADS) -no_init -no_splash -exit \
    flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_extracted [file join $stage_dir eco.odb]
report_corners [file join $stage_dir before.txt]

# TIMING REPAIR
# Sizing and buffers mend what is left below the ECO margins. Cells that kept their master and place
# are locked while the new and resized ones are legalized, and every net whose pins changed, or
# whose cells were resized or moved, loses its wires and is routed again around the rest.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d pins over the slew limit on extracted wires" $setup $hold $slew]
# Clock pins over the level's clock-slew bound at the slow corner (ECO_CLOCK_SLEW_PS, unset: none).
set clock_slew_ps [env_list ECO_CLOCK_SLEW_PS]
set clock_over 0
if {$clock_slew_ps ne ""} {
  source flow/scripts/clock_slew.tcl
  set clock_over [dict size [clock_slew_over $clock_slew_ps]]
  puts "eco: $clock_over clock nets with a clock pin over $clock_slew_ps ps at the slow corner on extracted wires"
}

# SWAPS ONLY
# Where the level sets ECO_TIMING_REPAIR to "swap", setup and hold are mended by threshold-voltage
# swaps alone (flow/scripts/vt_swaps.tcl), with the global router left unloaded: no cell is added,
# moved or resized, and no wire is touched, so nothing is routed again. The stage fails if any cell
# changed otherwise, or if any net that had wires lost them.
proc routed_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  return $names
}

set repair_mode $::env(ECO_TIMING_REPAIR)
if {$repair_mode eq "swap" && ($setup < $setup_margin || $hold < $hold_margin)} {
  set start [clock seconds]
  set cells_before [cell_states $block]
  set routed_before [routed_nets $block]
  if {$::env(SETUP_REPAIR) && $setup < $setup_margin} {
    setup_vt_swaps $setup_margin $::env(ECO_SWAP_HOLD_GUARD_PS) $::env(ECO_SWAP_ROUNDS)
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    hold_vt_swaps $hold_margin $::env(ECO_SWAP_SETUP_GUARD_PS) $::env(ECO_SWAP_ROUNDS)
  }
  set swapped 0
  dict for {name state} [cell_states $block] {
    if {![dict exists $cells_before $name] || ![same_pins [dict get $cells_before $name] $state]} {
      error "eco: $name was added, moved or given a master with other pins in a swap-only repair"
    }
    if {[dict get $cells_before $name] ne $state} { incr swapped }
  }
  if {[dict size [cell_states $block]] != [dict size $cells_before]} {
    error "eco: cells were removed in a swap-only repair"
  }
  set routed_after [routed_nets $block]
  if {[llength $routed_after] != [llength $routed_before]} {
    error "eco: [expr {[llength $routed_before] - [llength $routed_after]}] nets lost their wires in a swap-only repair"
  }
  puts [format "eco: %d cells swapped in %.1f minutes; %d nets routed before and after" $swapped \
    [expr {([clock seconds] - $start) / 60.0}] [llength $routed_after]]
  write_checkpoint eco
} elseif {$repair_mode eq "1" && ($setup < $setup_margin || $hold < $hold_margin || $slew || $clock_over)} {
  set start [clock seconds]
  set pins_before [net_pins $block]
  set cells_before [cell_states $block]
  # The repairs need the global router loaded from the kept guides, even where the guides are made
  # anew afterwards: a swap of master on a routed database otherwise stops the session (signal 11 in
  # GlobalRouter::addDirtyNet, bank ECO trial of run route-17).
  global_route -start_incremental
  # Setup is first mended by threshold-voltage swaps alone where the level asks for it (ECO_VT_SWAP_FIRST).
  # Such a swap moves no pin, so its nets keep their wires, and the wider repairs below start from fewer
  # endpoints.
  if {[env_list ECO_VT_SWAP_FIRST] eq "1" && $::env(SETUP_REPAIR) && $setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -skip_pin_swap
    puts [format "eco: setup %.1f ps after threshold-voltage swaps" [sta::worst_slack -max]]
  }
  # Chains of single-load rebuffers go first, where the level asks (flow/scripts/rebuffer_chains.tcl).
  if {[env_list ECO_REMOVE_REBUFFER_CHAINS] eq "1"} {
    remove_rebuffer_chains $block
  }
  # Clock nets first, so that the timing repairs see the clock arrivals that the new drivers give.
  if {$clock_over} {
    repair_clock_slew $clock_slew_ps $::env(ECO_CLOCK_SLEW_MASTER) [env_list ECO_CLOCK_SLEW_SKIP]
  }
  if {$slew} {
    repair_design
  }
  # A level may restrict the setup repair to some moves (ECO_SETUP_SEQUENCE), such as threshold-voltage
  # swaps alone, which keep every wire.
  if {$::env(SETUP_REPAIR)} {
    set sequence [env_list ECO_SETUP_SEQUENCE]
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -skip_pin_swap \
      {*}[expr {$sequence ne "" ? [list -sequence $sequence -skip_last_gasp] : {}}]
  }
  # The buffer bound stops the repair with RSZ-0060, before anything is routed.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $::env(ECO_BUFFER_PERCENT)} message]} {
    error "eco: hold repair stopped ($message), ECO_BUFFER_PERCENT is $::env(ECO_BUFFER_PERCENT)"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set cells_after [cell_states $block]
  set new 0
  set resized 0
  set moved 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr new
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
      incr moved
    }
  }
  set removed [expr {[dict size $cells_before] + $new - [dict size $cells_after]}]

  set pins_after [net_pins $block]
  set rerouted 0
  dict for {name pins} $pins_after {
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
      if {$changed} break
      set cell [lindex $pin 0]
      set changed [expr {![same_pins [dict get $cells_before $cell] [dict get $cells_after $cell]]}]
    }
    if {!$changed} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: $new cells new, $resized resized, $moved moved, $removed removed; $rerouted nets to route again"
  file delete -force [file join $stage_dir congestion.rpt]
  clear_nondefault_rules $block
  if {[env_list ECO_GLOBAL_ROUTE] eq "full"} {
    # The incremental route's end reroutes the dirty nets and every net through an overflowed gcell,
    # and at the top, with the global route's overflow left to the detailed router, it ran over an hour
    # on one thread (route-16's ECO, 7,349 dirty nets). Here a session of its own gives every net new
    # guides from a whole global route and routes the nets that lost their wires.
    write_db [file join $stage_dir repaired.odb]
    exec env ECO_ROUTE_SOURCE=[file join $stage_dir repaired.odb] \
      openroad -threads [ord::thread_count] -no_init -no_splash -exit flow/scripts/eco_route.tcl >@ stdout 2>@ stderr
  } else {
    set iterations [env_list ECO_CONGESTION_ITERATIONS]
    global_route -end_incremental -allow_congestion -congestion_report_file [file join $stage_dir congestion.rpt] \
      {*}[expr {$iterations ne "" ? [list -congestion_iterations $iterations] : {}}]
    route_changed_nets $block
    global_connect
    write_checkpoint eco
  }
  puts [format "eco: repaired and routed in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

  read_extracted [file join $stage_dir eco.odb]
  if {$clock_slew_ps ne ""} {
    puts "eco: [dict size [clock_slew_over $clock_slew_ps]] clock nets with a clock pin over $clock_slew_ps ps at the slow corner after the ECO"
  }
}
report_corners [file join $stage_dir timing.txt]
