# A constraint whose object query matches nothing stops the session. OpenSTA only warns, and the
# constraint is then silently lost.
proc make_empty_queries_fatal {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::checked_$command] ne ""} continue
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
      if {![llength $found]} { error "COMMAND $args matches nothing" }
      return $found
    }]
  }
}

proc check_constraints {} {
  set failures 0
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts "constraint check: [lrange $problem 0 20]"
    incr failures
  }
  return $failures
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set failures 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro check: $name is [$inst getPlacementStatus], not fixed"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro check: $name lies outside the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro check: $name is off the manufacturing grid"
      incr failures
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "macro check: $name has orientation [$inst getOrient]"
      incr failures
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macro check: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        incr failures
      }
    }
  }
  puts "macro check: [llength $macros] macros, $failures failures"
  return $failures
}

proc check_supplies {} {
  set failures 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr failures
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "supply check: $net: $message"
      incr failures
    }
  }
  puts "supply check: $failures failures"
  return $failures
}
