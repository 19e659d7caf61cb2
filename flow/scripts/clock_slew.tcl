# CLOCK-PIN SLEW
# Sign-off holds every register's and clock gate's clock pin to 60 ps at TT. On route-16's global
# route the top had 59 clock pins over that limit at TT, the worst 252 ps: the port-balancing stage's
# delay buffers (BUFx4) driving port registers that lie apart, and leaf buffers of the TAP's and the
# return slices' trees driving 7 to 10 registers spread along a strip. At the slow corner the same
# pins read 1.02 to 1.28 times their TT slew, so a slow-corner bound at or under TT's limit finds
# every such pin. Each net with a clock pin over the bound gets a stronger driver where its own is
# weaker than CLOCK_SLEW_MASTER, and where it has more than one sink, a copy of its driver, fed from
# the same net, for the half of its sinks farther from the driver, placed at their centre. The copy
# adds no stage, so the registers' clock arrival changes only by the shorter wires. Drivers whose
# names match a pattern in skip are left as they are.

proc clock_slew_over {limit} {
  set nets [dict create]
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend nets [[$iterm getNet] getName] [list [$iterm getInst] $slew]
  }
  return $nets
}

proc clock_slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two groups of sinks by their places: seeded with the sink farthest from the driver and the sink
# farthest from that one, then a few rounds of nearest-centre assignment.
proc split_sinks {sinks driver_xy} {
  set far ""
  set best -1
  foreach sink $sinks {
    lassign [iterm_xy $sink] x y
    set d [expr {abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])}]
    if {$d > $best} { set best $d; set far $sink }
  }
  set c1 [iterm_xy $far]
  set best -1
  set near ""
  foreach sink $sinks {
    lassign [iterm_xy $sink] x y
    set d [expr {abs($x - [lindex $c1 0]) + abs($y - [lindex $c1 1])}]
    if {$d > $best} { set best $d; set near $sink }
  }
  set c0 [iterm_xy $near]
  for {set round 0} {$round < 4} {incr round} {
    set g0 {}
    set g1 {}
    foreach sink $sinks {
      lassign [iterm_xy $sink] x y
      set d0 [expr {abs($x - [lindex $c0 0]) + abs($y - [lindex $c0 1])}]
      set d1 [expr {abs($x - [lindex $c1 0]) + abs($y - [lindex $c1 1])}]
      if {$d1 < $d0} { lappend g1 $sink } else { lappend g0 $sink }
    }
    if {![llength $g0] || ![llength $g1]} break
    foreach group {g0 g1} centre {c0 c1} {
      set sx 0
      set sy 0
      foreach sink [set $group] {
        lassign [iterm_xy $sink] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength [set $group]]
      set $centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  return [list $g0 $g1 $c1]
}

proc repair_clock_slew {limit strong_master {skip {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set strong [$db findMaster $strong_master]
  set strength {BUFx2 2 BUFx3 3 BUFx4 4 BUFx4f 4 BUFx5 5 BUFx6f 6 BUFx8 8 BUFx10 10 BUFx12 12 BUFx12f 12 BUFx16f 16 BUFx24 24}
  set over [clock_slew_over $limit]
  set resized 0
  set copies 0
  set kept {}
  dict for {net_name sinks} $over {
    set net [$block findNet $net_name]
    set driver [clock_slew_driver $net]
    if {$driver eq "NULL"} { lappend kept $net_name; continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$inst getName]]} { set skipped 1 }
    }
    if {$skipped} {
      lappend kept "$net_name ([$inst getName], skipped)"
      continue
    }
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7} $master -> kind] || ![dict exists $strength $kind]} {
      lappend kept "$net_name ($master)"
      continue
    }
    if {[dict get $strength $kind] < 12} {
      $inst swapMaster $strong
      incr resized
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} continue
    lassign [split_sinks $loads [iterm_xy $driver]] near far centre
    if {![llength $far] || ![llength $near]} continue
    set input [[$inst findITerm A] getNet]
    set name "clkslew_$copies"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [lindex $centre 0] [lindex $centre 1]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "clock slew: %d nets with clock pins over %.0f ps at the slow corner, %d drivers made %s, %d copies; left: %s" \
    [dict size $over] $limit $resized $strong_master $copies [expr {[llength $kept] ? [join $kept ", "] : "none"}]]
  return [dict size $over]
}
