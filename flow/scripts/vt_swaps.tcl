# PIN-COMPATIBLE MASTERS
# The kit's L, R and SL flavours of a cell differ only in their implant layers, so a swap between them
# leaves every pin where it was and the cell's wires stay valid. A master's routing shapes (pins and
# obstructions on the routing layers, and its size) are its signature.
proc master_signature {master} {
  if {[info exists ::signatures([$master getName])]} { return $::signatures([$master getName]) }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
        lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::signatures([$master getName]) [lsort $shapes]
  return $::signatures([$master getName])
}

# A cell whose place and orientation stayed, and whose master changed only to a pin-compatible one,
# keeps its nets' wires.
proc same_pins {before after} {
  if {$before eq $after} { return 1 }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} { return 0 }
  set db [ord::get_db]
  set old [$db findMaster [lindex $before 0]]
  set new [$db findMaster [lindex $after 0]]
  return [expr {$old ne "NULL" && $new ne "NULL" && [master_signature $old] eq [master_signature $new]}]
}

# HOLD REPAIR BY THRESHOLD-VOLTAGE SWAPS
# Mends hold on a routed database without a new cell or wire: a cell on a data path that misses the
# hold margin is swapped to the next slower flavour of the kit (SL to L, L to R), whose pins and
# routing shapes are the same (see "PIN-COMPATIBLE MASTERS" above). On each such path the cell with
# the most setup slack at its outputs is taken, and only where that slack exceeds the setup guard.
# After each round a swap whose cell is left with less setup slack than the guard is undone, and the
# whole round is, where the design's worst setup slack fell more than 1 ps below its value at the
# start (or below the guard, where the start was above it). Only a data path's cells are candidates,
# so no clock arrival moves.

# The next slower flavour of a master, or "" where there is none.
proc slower_flavour {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL"} { return "" }
  return $stem$next
}

# Worst slack over a cell's output pins, in ps, for setup (max) or hold (min); a large value where
# none is timed. The vertices' worst paths are read directly: a pin property query took up to 2 s a
# pin at the top.
proc output_slack {sta_inst min_max} {
  set worst 1e9
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} continue
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      set path [sta::vertex_worst_slack_path $vertex $min_max]
      if {$path eq "NULL" || $path eq ""} continue
      set slack [expr {[$path slack] * 1e12}]
      if {$slack < $worst} { set worst $slack }
    }
  }
  $pins finish
  return $worst
}

proc output_setup_slack {sta_inst} { return [output_slack $sta_inst max] }

# The next faster flavour of a master (R to L, L to SL), or "".
proc faster_flavour {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} { return "" }
  return $stem$next
}

# The leaf instances on a path end's data path.
proc path_instances {end} {
  set insts {}
  foreach point [get_property $end points] {
    set sta_inst [[get_property $point pin] instance]
    if {$sta_inst ne "NULL" && $sta_inst ne "" && [$sta_inst is_leaf]} { lappend insts $sta_inst }
  }
  return $insts
}

# A swap candidate: a placed standard cell with a pin-compatible master of the flavour given by the
# procedure named (slower_flavour or faster_flavour); "" where there is none.
proc swap_master {sta_inst flavour} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {$inst eq "NULL" || [$inst isBlock] || [$inst isFixed]} { return "" }
  set new [$flavour [[$inst getMaster] getName]]
  if {$new eq "" || [master_signature [$inst getMaster]] ne [master_signature [[ord::get_db] findMaster $new]]} { return "" }
  return $new
}

# A round's swaps: each chosen cell takes its new master. Then each swap whose cell is left with less
# slack than the guard on the other side (min after setup swaps, max after hold swaps) is undone, and
# the whole round is, where the design's worst slack on that side fell more than the tolerance below
# the floor. Returns the number of swaps undone; the chosen dictionary keeps the swaps that stand.
proc apply_round {chosen_var side guard floor tolerance} {
  upvar $chosen_var chosen
  dict for {name entry} $chosen {
    lassign $entry inst old new
    $inst swapMaster [[ord::get_db] findMaster $new]
  }
  sta::find_requireds
  set undone 0
  dict for {name entry} $chosen {
    lassign $entry inst old new sta_inst
    if {[output_slack $sta_inst $side] < $guard} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict unset chosen $name
      incr undone
    }
  }
  if {[sta::worst_slack -$side] < $floor - $tolerance} {
    dict for {name entry} $chosen {
      lassign $entry inst old new
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr undone
    }
    set chosen [dict create]
  }
  return $undone
}

# SETUP REPAIR BY THRESHOLD-VOLTAGE SWAPS
# Each round takes the endpoints below the setup margin, and swaps every cell on each one's worst
# path to the next faster flavour where the cell's outputs have more hold slack than the hold guard
# plus 10 ps. Afterwards a swap whose cell is left with less hold slack than the guard is undone, and
# the whole round is, where the design's worst hold slack fell more than 0.5 ps below its value at
# the start (or below the guard, where the start was above it). The resizer's own swaps are not used
# on a routed database: with the global router's incremental mode open they reroute every net marked
# dirty and take its wires (about 3,000 nets on the bank's final database for 6 swaps).
proc setup_vt_swaps {setup_margin hold_guard max_rounds} {
  set floor [expr {min([sta::worst_slack -min], $hold_guard)}]
  set swapped 0
  set undone 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set paths {}
    foreach end $ends { lappend paths [path_instances $end] }
    sta::find_requireds
    set chosen [dict create]
    foreach insts $paths {
      foreach sta_inst $insts {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [dict exists $chosen [$inst getName]]} continue
        set new [swap_master $sta_inst faster_flavour]
        if {$new eq "" || [output_slack $sta_inst min] < $hold_guard + 10.0} continue
        dict set chosen [$inst getName] [list $inst [[$inst getMaster] getName] $new $sta_inst]
      }
    }
    if {![dict size $chosen]} break
    incr undone [apply_round chosen min $hold_guard $floor 0.5]
    set kept [dict size $chosen]
    incr swapped $kept
    puts [format "eco: setup swap round %d: %d endpoints below %.1f ps, %d cells swapped faster; setup %.1f ps, hold %.1f ps" \
      $round [llength $ends] $setup_margin $kept [sta::worst_slack -max] [sta::worst_slack -min]]
    if {$kept == 0} break
  }
  puts "eco: $swapped cells swapped to a faster flavour for setup, $undone swaps undone for hold"
  return $swapped
}

proc hold_vt_swaps {hold_margin setup_guard max_rounds} {
  set floor [expr {min([sta::worst_slack -max], $setup_guard)}]
  set swapped 0
  set undone 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
    if {![llength $ends]} break
    # The path ends are read out first: a slack query below starts a new search, which frees them.
    set paths {}
    foreach end $ends {
      lappend paths [list [expr {$hold_margin - [get_property $end slack]}] [path_instances $end]]
    }
    # Every required time is found once here; queried vertex by vertex, each query ran the search again.
    sta::find_requireds
    set chosen [dict create]
    foreach path $paths {
      lassign $path need insts
      set best ""
      set best_slack -1e9
      foreach sta_inst $insts {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [dict exists $chosen [$inst getName]]} continue
        set slower [swap_master $sta_inst slower_flavour]
        if {$slower eq ""} continue
        set slack [output_setup_slack $sta_inst]
        if {$slack > $best_slack} {
          set best $inst
          set best_sta $sta_inst
          set best_slack $slack
          set best_master $slower
        }
      }
      if {$best ne "" && $best_slack > $setup_guard + 2 * $need} {
        dict set chosen [$best getName] [list $best [[$best getMaster] getName] $best_master $best_sta]
      }
    }
    if {![dict size $chosen]} break
    incr undone [apply_round chosen max $setup_guard $floor 1.0]
    set kept [dict size $chosen]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    incr swapped $kept
    puts [format "eco: hold swap round %d: %d endpoints below %.1f ps, %d cells swapped slower; setup %.1f ps, hold %.1f ps" \
      $round [llength $ends] $hold_margin $kept $setup $hold]
    if {$kept == 0} break
  }
  puts "eco: $swapped cells swapped to a slower flavour for hold, $undone swaps undone for setup"
  return $swapped
}
