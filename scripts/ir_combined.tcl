set level $::env(IR_LEVEL)
set out_dir $::env(IR_OUT)
set supply $::env(IR_SUPPLY)

# SESSION
# The power check's session at TT: libraries, database, SDC, estimated wires and clock slews. Its
# activity runs are sourced below, one at a time, each followed by its own analysis.
set ::env(POWER_RUNS) ""
source scripts/power.tcl

# The flow's layer values, which give M8 and M9 the resistance that the platform leaves out.
source flow/scripts/load.tcl
set_parasitic_estimates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply

# MACRO LOADS
# PSM adds a load set here to the instance's own power from its Liberty view. The view's share is
# taken off, so that a macro or a bank draws exactly the given figure.
proc macro_load {name milliwatts} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set own 0.0
  if {[$inst liberty_cell] ne "NULL"} {
    set own [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
  # The database keeps the brackets of generated names escaped.
  set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} $name] -power [expr {$milliwatts * 1e-3 - $own}]
}

# BUMPS
# A pair of M9 straps, one of each supply, runs under every column of bumps and a pair of M8 straps
# under every row, so the bumps are found from the straps. A bump sits over each crossing of two
# pairs, VDD and VSS alternating in a checkerboard that starts with VDD at the lower left. It feeds
# its own rail at every node of that rail's M9 strap inside its pad.
# The bump grid is square, so the M9 pairs give its pitch and origin in both directions, and a row of
# bumps lies on each grid line that has an M8 strap of each rail within a quarter pitch. Other M8 straps
# carry current but have no bump over them: pdngen adds thin pairs in the channels between two banks,
# and the grid runs straps between the rows of bumps.
proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Centres are kept doubled, in database units, so that they stay integers.
proc centres {boxes vertical} {
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend result [expr {$vertical ? $x0 + $x1 : $y0 + $y1}]
  }
  return [lsort -integer -unique $result]
}

proc pair_centres {boxes vertical} {
  set power [centres [dict get $boxes VDD] $vertical]
  set ground [centres [dict get $boxes VSS] $vertical]
  set spacing inf
  foreach first [lrange $power 0 end-1] second [lrange $power 1 end] {
    set spacing [expr {min($spacing, $second - $first)}]
  }
  set pairs {}
  foreach centre $power {
    set nearest {}
    foreach other $ground {
      if {$nearest eq {} || abs($other - $centre) < abs($nearest - $centre)} {
        set nearest $other
      }
    }
    if {$nearest ne {} && abs($nearest - $centre) < $spacing / 2} {
      lappend pairs [expr {($centre + $nearest) / 4}]
    }
  }
  return $pairs
}

if {$level eq "bnc_top"} {
  set m9 [dict create VDD [strap_boxes VDD M9] VSS [strap_boxes VSS M9]]
  set m8 [dict create VDD [strap_boxes VDD M8] VSS [strap_boxes VSS M8]]
  set columns [pair_centres $m9 1]
  if {[llength $columns] < 2} {
    error "fewer than two pairs of VDD and VSS straps on M9"
  }
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set origin [lindex $columns 0]
  set rows {}
  for {set y [expr {$origin % $pitch}]} {$y <= [[$block getDieArea] yMax]} {incr y $pitch} {
    set under 1
    foreach net {VDD VSS} {
      set near 0
      foreach centre [centres [dict get $m8 $net] 0] {
        if {abs($centre - 2 * $y) < $pitch / 2} {
          set near 1
        }
      }
      set under [expr {$under && $near}]
    }
    if {$under} {
      lappend rows $y
    }
  }
  if {[llength $rows] < 2} {
    error "fewer than two rows of bumps with M8 straps of both rails"
  }
  set files [dict create VDD [open $out_dir/bumps_VDD.csv w] VSS [open $out_dir/bumps_VSS.csv w]]
  set counts [dict create VDD 0 VSS 0]
  foreach x $columns {
    foreach y $rows {
      set column [expr {round(double($x - $origin) / $pitch)}]
      set row [expr {round(double($y - $origin) / $pitch)}]
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]

      # A bump is placed only where its own rail's M9 strap passes under it.
      set found 0
      foreach box [dict get $m9 $net] {
        lassign $box x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $x) < $pitch / 4 && $y0 <= $y && $y <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
      set volts [expr {$net eq "VDD" ? $supply : 0.0}]
      puts [dict get $files $net] [format "%.4f,%.4f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $::env(IR_BUMP_PAD) $volts]
      dict incr counts $net
    }
  }
  dict for {net handle} $files {
    close $handle
  }
  puts [format "bumps: VDD %d, VSS %d, pitch %.2f um, pads of %s um" [dict get $counts VDD] [dict get $counts VSS] \
    [expr {double($pitch) / $dbu}] $::env(IR_BUMP_PAD)]
  if {[dict get $counts VDD] == 0 || [dict get $counts VSS] == 0} {
    error "a rail has no bump"
  }
}

# BANK PINS
# PSM draws a block's current at the middle of each of its pin shapes, which would crowd a bank's
# load into the centre of its straps. The bank draws instead through sinks spread along its M6
# supply pins, one master for each rail. Like the row sinks, they live in this session only.
proc sink_master {net} {
  set lef [file join $::out_dir ir_pin_sink_$net.lef]
  set handle [open $lef w]
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $handle "MACRO ir_pin_sink_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.032 BY 0.032 ;"
  puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $handle "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.032 0.032 ;\n    END\n  END $net"
  puts $handle "END ir_pin_sink_$net\nEND LIBRARY"
  close $handle
  read_lef $lef
  return [[ord::get_db] findMaster ir_pin_sink_$net]
}

set bank_sinks [dict create]
if {$level eq "bnc_top"} {
  set pin_pitch [expr {round($::env(IR_PIN_SINK_PITCH) * $dbu)}]
  foreach net {VDD VSS} {
    set master [sink_master $net]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "bnc_bank"} {
        continue
      }
      set bank [$inst getName]
      set count 0
      foreach geometry [[$inst findITerm $net] getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M6"} {
          continue
        }
        set y [expr {([$rect yMin] + [$rect yMax]) / 2 - 16}]
        for {set x [expr {[$rect xMin] + $pin_pitch / 2}]} {$x + 32 <= [$rect xMax]} {incr x $pin_pitch} {
          set sink [odb::dbInst_create $block $master ir_pin_sink_${bank}_${net}_$count]
          $sink setLocation $x $y
          $sink setPlacementStatus PLACED
          [$sink findITerm $net] connect [$block findNet $net]
          incr count
        }
      }
      if {$count == 0} {
        error "no M6 $net pins on $bank"
      }
      dict set bank_sinks $bank $net $count
    }
  }
}

proc bank_load {name milliwatts} {
  macro_load $name 0
  foreach net {VDD VSS} {
    set count [dict get $::bank_sinks $name $net]
    for {set index 0} {$index < $count} {incr index} {
      set_pdnsim_inst_power -inst ir_pin_sink_${name}_${net}_$index -power [expr {$milliwatts * 1e-3 / $count}]
    }
  }
}

# ANALYSIS
proc analyze {run} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
    set options [list -net $net -voltage_file $::out_dir/$run.$net.csv]
    if {$::level eq "bnc_top"} {
      lappend options -vsrc $::out_dir/bumps_$net.csv
    }
    analyze_power_grid {*}$options
    puts "IR $run $net $::out_dir/$run.$net.csv"
  }
}

# UNIFORM LOAD
# The grid-only run draws one current density over the level: the top's rows through sinks placed
# along them, the banks and macros over their own supply pins. The sinks live in this session only.
if {[info exists ::env(IR_UNIFORM_MW)]} {
  set sink_pitch [expr {round($::env(IR_SINK_PITCH) * $dbu)}]
  set master [[ord::get_db] findMaster $::env(IR_SINK_CELL)]
  set sinks 0
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    for {set x [expr {[$box xMin] + $sink_pitch / 2}]} {$x + [$master getWidth] <= [$box xMax]} {incr x $sink_pitch} {
      set inst [odb::dbInst_create $block $master ir_sink_$sinks]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      incr sinks
    }
  }
  global_connect

  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      lappend macros [string map {\\[ [ \\] ]} [$inst getName]] $area
      set macro_area [expr {$macro_area + $area}]
    }
  }
  set density [expr {$::env(IR_UNIFORM_MW) / ($row_area + $macro_area)}]
  puts [format "uniform load: %.3f mW over %.0f um2 of rows and %.0f um2 of macros and banks, %.4f W/mm2" \
    $::env(IR_UNIFORM_MW) $row_area $macro_area [expr {$density * 1e3}]]
  puts [format "sinks: %d at a pitch of %.2f um, %.4g uW each" $sinks $::env(IR_SINK_PITCH) \
    [expr {$density * $row_area / $sinks * 1e3}]]
  for {set index 0} {$index < $sinks} {incr index} {
    set_pdnsim_inst_power -inst ir_sink_$index -power [expr {$density * $row_area / $sinks * 1e-3}]
  }
  foreach {name area} $macros {
    if {[dict exists $bank_sinks $name]} {
      bank_load $name [expr {$density * $area}]
    } else {
      macro_load $name [expr {$density * $area}]
    }
    puts [format "load %s %.4f mW" $name [expr {$density * $area}]]
  }
  analyze uniform
}

# RUNS
# Each run sets the activity of one copy of the level, then the loads of its macros and banks.
foreach run [split $::env(IR_RUNS)] {
  set name [file rootname [file tail $run]]
  source $run
  report_power -digits 6 > $out_dir/$name.power.txt
  source $out_dir/$name.loads.tcl
  analyze $name
}
