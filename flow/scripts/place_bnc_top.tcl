# PORTS BY DATA FLOW
# Global placement packs the top's cells into the notch corner, where every bank's return bus
# arrives, and pulls the return ports' registers away from their pins with them. Each port buffer
# goes to its pin, and each return port's head register, the skid register and the multiplexer in
# front of the head go beside the pin of their bit. The crossbar registers stay where global placement
# put them, next to the banks' pins, so that the long way to the port is a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Inside the core and outside every placement blockage (the notch).
set core_box [$block getCoreArea]
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_rows {x y} {
  set core $::core_box
  if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} { return 0 }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# Unit vector from a pin into the core. A pin is drawn longer across its edge than along it, so the
# two directions across the edge are probed a few microns out.
proc inward {x y box} {
  set probe [expr {round(4.0 * $::dbu)}]
  set across [expr {([$box yMax] - [$box yMin]) > ([$box xMax] - [$box xMin]) ? {0 1 0 -1} : {1 0 -1 0}}]
  # A pin in the core's margin is probed from the core's edge along its own edge.
  set core $::core_box
  set x [expr {max([$core xMin], min([$core xMax] - 1, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1, $y))}]
  foreach {dx dy} $across {
    if {[inside_rows [expr {$x + $dx * $probe}] [expr {$y + $dy * $probe}]]} { return [list $dx $dy] }
  }
  error "no row beside the pin at ($x, $y)"
}

proc move_inst {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc driver_inst {net} {
  if {$net eq "NULL"} { return "NULL" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc is_register {inst} {
  return [string match DFF* [[$inst getMaster] getName]]
}

# The head's D cone up to the first registers: its gates and the skid register.
proc head_cone {head} {
  set gates {}
  set registers {}
  set frontier [list $head]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [driver_inst $net]
        if {$driver eq "NULL" || $driver in $gates || $driver in $registers} continue
        if {[is_register $driver]} {
          lappend registers $driver
        } elseif {[llength [$net getITerms]] == 2} {
          lappend gates $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return [list $gates $registers]
}

# Cells from the port buffer to its registers, the registers last; empty if no register is within reach.
proc port_register {buffer input} {
  set chain {}
  set inst $buffer
  for {set step 0} {$step < 3} {incr step} {
    if {$input} {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} { return {} }
      set loads {}
      set data 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [$iterm getInst]
        # Only a register's data input makes it a port register. A reset port reaches its
        # synchronizer's clear pins: route-9's placement (kept for route-10) moved both stages to the rst_n pin
        # in the die's corner, 620 um from bank 0's rst_n, and the banks' reset missed setup by 135 ps.
        if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] ne "D"} { set data 0 }
      }
      if {!$data} { return {} }
      # A few registers on one input, such as a request port's two entries, all go to the pin.
      if {[llength $loads] > 1 && [llength $loads] <= 4} {
        foreach load $loads {
          if {![is_register $load]} { return {} }
        }
        return [concat $chain $loads]
      }
      if {[llength $loads] != 1} { return {} }
      set next [lindex $loads 0]
    } else {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return {} }
      set next [driver_inst $net]
    }
    if {$next eq "NULL"} { return {} }
    lappend chain $next
    if {[is_register $next]} { return $chain }
    if {[$next findITerm A] eq "NULL" || [$next findITerm Y] eq "NULL"} { return {} }
    set inst $next
  }
  return {}
}

set moved_registers 0
set moved_buffers 0
set moved_heads 0
set moved_gates 0
set moved_skids 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [inward $px $py $box] dx dy
  set step [expr {$::dbu}]

  # Neighbouring bits' registers are staggered over six depths, 3 um apart, so that the band along an
  # edge stays near the placement density (route-5: 85% to 113% in the first 6 um).
  set along [expr {$dx != 0 ? $py : $px}]
  set offset [expr {(round($along / (0.27 * $::dbu)) % 6) * 3 * $step}]

  # Port buffer
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} { set buffer $inst }
  }
  if {$buffer eq "NULL"} continue
  move_inst $buffer [expr {$px + $dx * $step}] [expr {$py + $dy * $step}]
  incr moved_buffers

  # Port register of any other port: the register that the buffer feeds, or that drives it, through at
  # most two single-fanout gates.
  if {![regexp {^ret[0-3]_data\[} [$bterm getName]]} {
    set chain [port_register $buffer [expr {[$bterm getIoType] eq "INPUT"}]]
    if {[llength $chain]} {
      set depth 2
      foreach inst $chain {
        move_inst $inst [expr {$px + $dx * ($depth * $step + $offset)}] [expr {$py + $dy * ($depth * $step + $offset)}]
        incr depth
      }
      incr moved_registers
    }
    continue
  }

  # Return port registers
  # The head's QN reaches the buffer through an inverter.
  set head [driver_inst [[$buffer findITerm A] getNet]]
  set between {}
  while {$head ne "NULL" && ![is_register $head] && [llength $between] < 2
         && [regexp {^(INV|BUF)} [[$head getMaster] getName]]} {
    lappend between $head
    set head [driver_inst [[$head findITerm A] getNet]]
  }
  if {$head eq "NULL" || ![is_register $head]} continue
  foreach inst $between {
    move_inst $inst [expr {$px + $dx * (2 * $step + $offset)}] [expr {$py + $dy * (2 * $step + $offset)}]
  }
  move_inst $head [expr {$px + $dx * (3 * $step + $offset)}] [expr {$py + $dy * (3 * $step + $offset)}]
  incr moved_heads
  lassign [head_cone $head] gates registers
  foreach gate $gates {
    move_inst $gate [expr {$px + $dx * (5 * $step + $offset)}] [expr {$py + $dy * (5 * $step + $offset)}]
    incr moved_gates
  }
  foreach register $registers {
    if {![string match *skid_slice_q* [$register getName]]} continue
    move_inst $register [expr {$px + $dx * (7 * $step + $offset)}] [expr {$py + $dy * (7 * $step + $offset)}]
    incr moved_skids
  }
}
puts "ports by data flow: $moved_buffers port buffers, $moved_registers other port registers, $moved_heads head registers,\
 $moved_gates gates, $moved_skids skid registers moved to their pins"

# TIE CELLS
# Synthesis maps the top's constants to one tie cell of each kind, and their loads lie far apart:
# route-19a's TIELO net reached 20 register pins over 711 um (2,751 ps of slew), which repair_design
# leaves alone. Each load gets a tie cell of its own beside it.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}
