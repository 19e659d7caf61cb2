source flow/scripts/load.tcl
source flow/scripts/corners.tcl

open_checkpoint [file join $build scan scan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT GATES
# Each clock's root gate stands at its clock pin, so that the port net is short and the tree starts
# at the edge where the clock enters.
foreach {gate_name port_name} $::env(ROOT_GATES) {
  set gate [$block findInst $gate_name]
  set pin [$block findBTerm $port_name]
  if {$gate eq "NULL" || $pin eq "NULL"} { error "root gate $gate_name or port $port_name not found" }
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the registers.
# Where a clock net also feeds registers, the SRAMs' clock pins are taken off before the tree and hung
# on its register leaves after it. A net that clocks only SRAMs keeps them and gets its own tree.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}

set macro_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$inst getMaster] getName] in [env_list BLOCK_MASTERS]} {
    lappend block_clocks $iterm [$iterm getNet]
    $iterm disconnect
    continue
  }
  if {![clocks_registers [$iterm getNet]]} continue
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# CLOCK TREE
set_max_transition -clock_path $::env(CLOCK_SLEW_PS) [all_clocks]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUFFERS) \
  -root_buf [lindex $::env(CTS_BUFFERS) end]

# Leaf nets under a clock net: those driven by the tree's buffers that reach a register.
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend leaves {*}[leaf_nets $out] }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} { lappend leaves $net }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

foreach {iterm net} $macro_clocks {
  lassign [[$iterm getInst] getLocation] mx my
  set best $net
  set best_distance -1
  foreach leaf [leaf_nets $net] {
    set place [net_driver_location $leaf]
    if {![llength $place]} continue
    set distance [expr {abs([lindex $place 0] - $mx) + abs([lindex $place 1] - $my)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/clk on [$best getName]"
}
repair_clock_nets
detailed_placement
write_db [file join $stage_dir tree.odb]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
release_scan_enable
set_repair_limits
# CLOCK WIRES
# The placement estimate gives every clock wire one resistance, but the global router puts the trunk
# on the upper layers and most leaf nets on M2 and M3. Route-13's port registers lay from 20 ps ahead
# of the mean to 83 ps after it on the estimate, and from 90 ps ahead to 155 ps after on its global
# route's wires. Where CTS_GLOBAL_ROUTE is 1, the balancing below reads global-route wires, and
# every change is routed again before the next reading.
set global_wires [expr {[env_list CTS_GLOBAL_ROUTE] eq "1"}]
# An incremental route that fails is replaced by a whole one (route-13's tree: GRT-0183, heap
# underflow in the maze router, just after it took the root net's rule off). After an incremental
# route that left congestion, the estimate can find no routes (EST-0005); the design is then routed
# again as a whole too.
proc route_whole {} {
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion
}
proc close_global_route {} {
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    puts "incremental global route failed ($message), routing the whole design"
    route_whole
  }
}
proc estimate_routed {} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "no global route to estimate ($message), routing the whole design"
    route_whole
    estimate_parasitics -global_routing
  }
}
proc route_all {} {
  route_whole
  estimate_routed
  global_route -start_incremental
}
proc estimate_wires {} {
  if {$::global_wires} {
    close_global_route
    estimate_routed
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}
if {$global_wires} {
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # As in the global route stage, the tree's rules come off where GRT_CLOCK_NDR is 0.
  if {[env_list GRT_CLOCK_NDR] eq "0"} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
  }
  route_all
} else {
  estimate_parasitics -placement
}
report_corners [file join $stage_dir tree.txt]

# BLOCK CLOCKS
# A bank's registers sit its own tree's latency behind its clock pin. The banks hang on a trunk of
# their own from the clock pin, and delay buffers go in front of the top's tree or of the trunk, whichever
# is early, until the top's registers' mean arrival at the slow corner is the banks' pin arrival plus
# their latency from the views.
proc pin_arrival {name corner} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# A delay buffer between a net and some of its loads; returns the buffer's input.
proc add_delay {net loads location name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] $name]
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm Y] connect $branch
  [$buffer findITerm A] connect $net
  return [$buffer findITerm A]
}

if {[llength $block_clocks]} {
  set port_net [lindex $block_clocks 1]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend roots $iterm }
  }
  set pin_box [[$block findBTerm clk] getBBox]
  set entry [list [expr {[$pin_box xMax] / double($dbu) + 2.0}] [expr {[$pin_box yMin] / double($dbu)}]]
  set trunk [odb::dbNet_create $block clk_banks]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]] clkbuf_banks]
  $driver setLocation [expr {round([lindex $entry 0] * $dbu)}] [expr {round([lindex $entry 1] * $dbu)}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $trunk
  set bank_pins {}
  foreach {iterm net} $block_clocks {
    $iterm connect $trunk
    lappend bank_pins "[[$iterm getInst] getName]/clk"
  }
  # repair_clock_nets stops with EST-0104 while the global route is incremental, so the trunk is
  # buffered on the placement estimate and the design routed again after it.
  if {$global_wires} { close_global_route }
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement
  if {$global_wires} { route_all } else { estimate_parasitics -placement }

  # BANK PINS
  # The buffered trunk reached bank 0, at the far end of the vertical arm, 320 ps after bank 3. A bank
  # whose pin is early gets delay buffers beside its pin. The target is the latest pin before any
  # buffer, and a pin gets another buffer only while it is more than half a buffer's delay early:
  # route-9 chased the latest pin, whichever it was after each round, and since one BUFx4 (about
  # 23 ps at SS) overshoots a 10 ps tolerance, every pin took buffers in turn until the cap of 80,
  # with the pins 880 ps after the clock port where 500 had served before.
  set pin_delays 0
  # A full timing update comes first, since pin_arrival reads the vertex as it stands.
  mean_clock_arrival clk slow
  set arrivals {}
  foreach pin $bank_pins { lappend arrivals [pin_arrival $pin slow] }
  set target [tcl::mathfunc::max {*}$arrivals]
  set step 0
  while {$pin_delays < 80} {
    set added 0
    foreach pin $bank_pins arrival $arrivals {
      set early [expr {$target - $arrival}]
      if {$early <= $::env(BLOCK_BALANCE_PS) || ($step > 0 && $early <= $step / 2.0)} continue
      set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm clk]
      set box [$iterm getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      add_delay [$iterm getNet] [list $iterm] $location clkdelay_pin_$pin_delays
      incr pin_delays
      incr added
    }
    if {!$added} break
    detailed_placement
    estimate_wires
    mean_clock_arrival clk slow
    set before $arrivals
    set arrivals {}
    foreach pin $bank_pins { lappend arrivals [pin_arrival $pin slow] }
    # The delay of one buffer, as the largest change of a pin's arrival in this round.
    foreach old $before new $arrivals {
      set step [expr {max($step, $new - $old)}]
    }
  }
  if {$pin_delays >= 80} { error "bank clock pins: not balanced after 80 delay buffers" }
  mean_clock_arrival clk slow
  set arrivals {}
  foreach pin $bank_pins { lappend arrivals [format %.1f [pin_arrival $pin slow]] }
  puts "bank clock pins at $arrivals ps after $pin_delays delay buffers"

  # TRIM
  # Whole buffers leave a pin up to half a buffer behind the target (routes 10 and 11: 16.4 ps
  # between the pins against BLOCK_BALANCE_PS of 10). A pin still more than BLOCK_BALANCE_PS behind
  # has the delay buffer at its pin changed to the master among CLOCK_TRIM_CELLS that brings it
  # nearest the target.
  if {[env_list CLOCK_TRIM_CELLS] ne ""} {
    set trimmed 0
    foreach pin $bank_pins {
      mean_clock_arrival clk slow
      set early [expr {$target - [pin_arrival $pin slow]}]
      if {$early <= $::env(BLOCK_BALANCE_PS)} continue
      set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm clk]
      set buffer "NULL"
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
      }
      if {$buffer eq "NULL" || ![string match clkdelay_pin_* [$buffer getName]]} continue
      set best [$buffer getMaster]
      set best_error [expr {abs($early)}]
      foreach name $::env(CLOCK_TRIM_CELLS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "bank clock pins: no master $name" }
        $buffer swapMaster $master
        estimate_wires
        mean_clock_arrival clk slow
        set error [expr {abs($target - [pin_arrival $pin slow])}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      $buffer swapMaster $best
      estimate_wires
      if {$best_error < abs($early)} { incr trimmed }
    }
    detailed_placement
    estimate_wires
    mean_clock_arrival clk slow
    set arrivals {}
    foreach pin $bank_pins { lappend arrivals [format %.1f [pin_arrival $pin slow]] }
    puts "bank clock pins at $arrivals ps after trimming $trimmed delay buffers"
  }

  set handle [open $::env(BLOCK_LATENCY_FILE)]
  set block_latency [string trim [read $handle]]
  close $handle
  set bank_roots [list [$driver findITerm A]]
  set inserted 0
  while {$inserted < 60} {
    set top [mean_clock_arrival clk slow]
    set arrivals {}
    foreach pin $bank_pins { lappend arrivals [pin_arrival $pin slow] }
    set banks [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $block_latency}]
    if {abs($top - $banks) <= $::env(BLOCK_BALANCE_PS)} break
    # One buffer moves a whole side by more than the tolerance: once the sign turns, the next
    # buffer would only turn it back.
    if {[info exists last_side] && $last_side != ($top < $banks)} break
    set last_side [expr {$top < $banks}]
    if {$top < $banks} {
      set roots [list [add_delay $port_net $roots $entry clkdelay_$inserted]]
    } else {
      set bank_roots [list [add_delay $port_net $bank_roots $entry clkdelay_$inserted]]
    }
    incr inserted
    estimate_wires
  }
  puts [format "banks' registers at %.1f ps, top registers at %.1f ps, after %d delay buffers" $banks $top $inserted]
  detailed_placement
  estimate_wires
  report_corners [file join $stage_dir balanced.txt]
}

# FREE-CLOCK REGISTERS
# The registers clocked ahead of the root gate (BIST inputs, root enable) came out 93 ps after the
# registers' mean at SS, because the tree balances them to the gated tree's latest sink. Delay buffers
# in front of the root gate move the gated tree to them until their mean is within FREE_BALANCE_PS.
proc free_registers {net gates} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $gates} continue
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend pins {*}[free_registers $out $gates] }
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

if {$::env(FREE_BALANCE_PS) > 0} {
  foreach {gate_name port_name} $::env(ROOT_GATES) {
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set pins [free_registers [[$block findBTerm $port_name] getNet] [list $gate_name]]
    if {![llength $pins]} continue
    set box [$clock_iterm getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set added 0
    while {$added < 12} {
      set mean [mean_clock_arrival clk slow]
      set arrivals {}
      foreach pin $pins { lappend arrivals [pin_arrival $pin slow] }
      set free [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$free - $mean <= $::env(FREE_BALANCE_PS)} break
      add_delay [$clock_iterm getNet] [list $clock_iterm] $location clkdelay_root_$added
      incr added
      estimate_wires
    }
    puts [format "%d free-clock registers at %.1f ps, registers' mean %.1f ps, after %d delay buffers" \
      [llength $pins] $free $mean $added]
  }
  detailed_placement
  estimate_wires
}

# PORT REGISTERS
# Port budgets count from the registers' mean clock arrival, and sign-off holds every port register
# within 5% of the period of it. The tree balances gated branches coarsely: route-5's return-port
# head registers, on their slices' gated clocks along the notch edges, came out 178 ps ahead of the
# mean. Early port registers are moved behind delay buffers on their leaf, one buffer a round.
proc port_registers {clock} {
  set skip {clk hclk tck rst_n hresetn trst_n scan_en tdi tms}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $skip || [string match scan_in* $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name eq "tdo" || [string match scan_out* $name]} continue
    lappend outputs $port
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    set clock_pin "[$inst getName]/CLK"
    if {$clock_pin ni $registers} { lappend registers $clock_pin }
  }
  return $registers
}

# LATE PORT REGISTERS
# The tree builder balances the gated branches with its own delay buffers (delaybuf_*) in front of
# their gates, sized from its estimate of each gated subtree. In route-13 the entry gate of lane 1's
# request port stood behind four more of them than lane 3's, 34 um away with the same subtree, and
# its registers came out up to 83 ps after the mean. Moving a leaf up the tree
# proper made such registers later (route-10), because of the longer wire and the load on the upper
# net. Here the nearest gate or buffer above a late port register that is driven by a delay buffer
# is moved to that buffer's input, one at a time. A move is undone if a port register under it ends
# more than PORT_BALANCE_PS ahead of the mean, or if the latest port register gets later by more
# than the mean's drift (1 ps), since the upstream net now carries the extra load.
proc clock_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# The clock input, on the path up from a register, that a tree builder's delay buffer drives.
proc delayed_input {iterm} {
  while {1} {
    set driver [clock_driver [$iterm getNet]]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { return $iterm }
    set iterm [clock_input $inst]
    if {$iterm eq "NULL"} { return NULL }
  }
}

proc clocked_registers {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} { return [list "[$inst getName]/CLK"] }
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { lappend pins {*}[clocked_registers $load] }
    }
  }
  return $pins
}

proc arrival_range {pins mean} {
  set low 1e9
  set high -1e9
  foreach name $pins {
    if {[catch {pin_arrival $name slow} arrival]} continue
    set low [expr {min($low, $arrival - $mean)}]
    set high [expr {max($high, $arrival - $mean)}]
  }
  return [list $low $high]
}

if {[env_list PORT_LATE_PS] ne ""} {
  set registers [port_registers clk]
  set is_port [dict create]
  foreach name $registers { dict set is_port $name 1 }
  set moved 0
  set tried {}
  set mean [mean_clock_arrival clk slow]
  lassign [arrival_range $registers $mean] low first_latest
  set trials [expr {[env_list PORT_LATE_TRIALS] ne "" ? $::env(PORT_LATE_TRIALS) : 16}]
  for {set trial 0} {$trial < $trials} {incr trial} {
    set mean [mean_clock_arrival clk slow]
    set candidate NULL
    set latest -1e9
    set worst $::env(PORT_LATE_PS)
    foreach name $registers {
      if {[catch {pin_arrival $name slow} arrival]} continue
      set latest [expr {max($latest, $arrival - $mean)}]
      if {$arrival - $mean <= $worst} continue
      set input [delayed_input [sta::sta_to_db_pin [get_pins $name]]]
      if {$input eq "NULL" || [[$input getInst] getName] in $tried} continue
      set candidate $input
      set worst [expr {$arrival - $mean}]
    }
    if {$candidate eq "NULL"} break

    set under {}
    foreach name [clocked_registers $candidate] {
      if {[dict exists $is_port $name]} { lappend under $name }
    }
    lassign [arrival_range $under $mean] low_before high_before
    set delayed_net [$candidate getNet]
    set delay [[clock_driver $delayed_net] getInst]
    $candidate disconnect
    $candidate connect [[$delay findITerm A] getNet]
    estimate_wires
    set mean [mean_clock_arrival clk slow]
    lassign [arrival_range $under $mean] low high
    lassign [arrival_range $registers $mean] all_low all_high
    set keep [expr {$low >= -$::env(PORT_BALANCE_PS) && $high < $high_before && $all_high <= $latest + 1.0}]
    puts [format "late port registers: %s past %s, %d port registers from %.1f..%.1f to %.1f..%.1f ps, latest %.1f to %.1f ps, %s" \
      [[$candidate getInst] getName] [$delay getName] [llength $under] $low_before $high_before $low $high $latest $all_high \
      [expr {$keep ? "kept" : "undone"}]]
    if {!$keep} {
      $candidate disconnect
      $candidate connect $delayed_net
      estimate_wires
      lappend tried [[$candidate getInst] getName]
      continue
    }
    incr moved
    if {[llength [$delayed_net getITerms]] == 1} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed_net
      estimate_wires
    }
  }
  set mean [mean_clock_arrival clk slow]
  lassign [arrival_range $registers $mean] low latest
  puts [format "late port registers: %d moved past a delay buffer in %d trials, latest from %.1f to %.1f ps after the mean" \
    $moved $trial $first_latest $latest]
}

if {[env_list PORT_BALANCE_PS] ne ""} {
  set registers [port_registers clk]
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set early [dict create]
    set worst 0
    set late 0
    foreach name $registers {
      if {[catch {pin_arrival $name slow} arrival]} continue
      set worst [expr {max($worst, $mean - $arrival)}]
      set late [expr {max($late, $arrival - $mean)}]
      if {$mean - $arrival <= $::env(PORT_BALANCE_PS)} continue
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      dict lappend early [[$iterm getNet] getName] $iterm
    }
    puts [format "port registers: %d on clk, from %.1f ps ahead of the mean %.1f ps to %.1f ps after it, %d leaves to delay" \
      [llength $registers] $worst $mean $late [dict size $early]]
    if {![dict size $early]} break
    dict for {net_name iterms} $early {
      set sx 0
      set sy 0
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set count [llength $iterms]
      set location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
      add_delay [$block findNet $net_name] $iterms $location clkdelay_port_$added
      incr added
    }
    detailed_placement
    estimate_wires
  }
  puts "port registers: $added delay buffers"
}

# SCAN CHAINS BY LEAF
if {[env_list SCAN_RESTITCH] eq "1"} {
  source flow/scripts/scan_restitch.tcl
  detailed_placement
  estimate_wires
  report_corners [file join $stage_dir restitched.txt]
}

# The repairs run on the placement estimate. On the global route's wires in the same session,
# repair_design stopped with EST-0104 (route-14's tree), after an incremental route and after a whole
# one. The global route stage repairs again on routed wires.
if {$global_wires} {
  close_global_route
  estimate_parasitics -placement
}

# TIMING REPAIR
# Both corners together, with margins for the flat timing at the top and the extraction at sign-off.
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
check_placement -verbose

global_connect
write_checkpoint cts
report_corners [file join $stage_dir timing.txt]
