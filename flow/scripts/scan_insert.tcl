set level $::env(SCAN_LEVEL)
set out_odb $::env(SCAN_OUT_ODB)
read_db $::env(SCAN_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CHAIN PLAN
# Chain numbers per clock root. Registers on tck, on an inverted clock or in the first stage of a
# synchronizer stay plain flops and on no chain.
switch $level {
  bnc_bank { set chain_plan {clk {0 1}} }
  bnc_top  { set chain_plan {clk {8 9} hclk {10}} }
  default  { error "SCAN_LEVEL must be bnc_bank or bnc_top, not $level" }
}
set synchronizer_first_stage {*stage1_q*}
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
  set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
} else {
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
}
regsub {^BUFx2} [$buffer_master getName] AND2x2 and_name
set and_master [$db findMaster $and_name]
if {$and_master eq "NULL"} { error "no $and_name" }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to its port, and counts the
# inversions on the way. Anything else on the path makes the root "logic".
proc clock_root {net} {
  global clock_cache
  if {$net eq "NULL"} { return {none 0} }
  set name [$net getName]
  if {[info exists clock_cache($name)]} { return $clock_cache($name) }
  set result {none 0}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0] }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set result [clock_root [[$inst findITerm A] getNet]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lassign [clock_root [[$inst findITerm A] getNet]] root inversions
      set result [list $root [expr {$inversions + 1}]]
    } elseif {[regexp {^ICG} $master]} {
      set result [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set result [list "logic:$master" 0]
    }
  }
  set clock_cache($name) $result
  return $result
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOP SELECTION
set candidates {}
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_} $master]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      lappend excluded [list [plain_name $inst] "$master has no scan twin"]
    }
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  if {[string match $synchronizer_first_stage [$inst getName]]} {
    lappend excluded [list [plain_name $inst] "first stage of a synchronizer on $root"]
  } elseif {$root eq "tck"} {
    lappend excluded [list [plain_name $inst] "on tck"]
  } elseif {$inversions % 2} {
    lappend excluded [list [plain_name $inst] "on the falling edge of $root"]
  } elseif {![dict exists $chain_plan $root]} {
    error "[plain_name $inst] is clocked from $root, which has no chain"
  } else {
    dict lappend candidates $root $inst
  }
}

# SWAP TO SCAN FLOPS
# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt in place under its own
# name with the SDFH of the same drive and Vt.
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops {}
set swapped 0
dict for {root insts} $candidates {
  foreach inst $insts {
    set name [$inst getName]
    set master [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    dict lappend scan_flops $root $flop
    incr swapped
  }
}

# CHAIN SPLIT
# A clock with two chains is cut at the median along the longer side of its flops' spread, so
# that each chain covers one compact half.
proc split_half {flops} {
  set xs {}
  set ys {}
  set items {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
    lappend items [list $flop $x $y]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted {}
  foreach item [lsort -integer -index $axis $items] { lappend sorted [lindex $item 0] }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# NEAREST-NEIGHBOUR ORDER
# Greedy walk from the flop nearest the chain's input pin, with flops hashed into square buckets.
proc order_chain {flops start_x start_y} {
  set count [llength $flops]
  set xmin 1e18; set ymin 1e18; set xmax -1e18; set ymax -1e18
  set index 0
  foreach flop $flops {
    lassign [center $flop] x y
    set px($index) $x
    set py($index) $y
    set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]; set ymax [expr {max($ymax, $y)}]
    incr index
  }
  set size [expr {max(1000, int(sqrt(double($xmax - $xmin + 1) * ($ymax - $ymin + 1) / $count) * 2))}]
  set columns [expr {int(($xmax - $xmin) / $size) + 1}]
  set rows [expr {int(($ymax - $ymin) / $size) + 1}]
  for {set i 0} {$i < $count} {incr i} {
    set bx [expr {int(($px($i) - $xmin) / $size)}]
    set by [expr {int(($py($i) - $ymin) / $size)}]
    lappend bucket($bx,$by) $i
  }

  set order {}
  set x $start_x
  set y $start_y
  for {set step 0} {$step < $count} {incr step} {
    set cx [expr {min($columns - 1, max(0, int(($x - $xmin) / $size)))}]
    set cy [expr {min($rows - 1, max(0, int(($y - $ymin) / $size)))}]
    set best -1
    set best_distance 0
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      if {$best >= 0 && $best_distance < ($ring - 1) * $size} break
      for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
        if {$bx < 0 || $bx >= $columns} continue
        set edge [expr {abs($bx - $cx) == $ring}]
        for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by [expr {$edge ? 1 : 2 * max(1, $ring)}]} {
          if {![info exists bucket($bx,$by)]} continue
          foreach i $bucket($bx,$by) {
            set distance [expr {abs($px($i) - $x) + abs($py($i) - $y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $i
              set best_distance $distance
            }
          }
        }
      }
    }
    set bx [expr {int(($px($best) - $xmin) / $size)}]
    set by [expr {int(($py($best) - $ymin) / $size)}]
    set position [lsearch -exact -integer $bucket($bx,$by) $best]
    set bucket($bx,$by) [lreplace $bucket($bx,$by) $position $position]
    lappend order [lindex $flops $best]
    set x $px($best)
    set y $py($best)
  }
  return $order
}

# STITCHING
# The first flop's SI takes the chain input, every later SI the QN of the flop before it, and the
# output port's buffer moves from the RTL's tie to the last QN. A chain of odd length therefore
# delivers its input inverted.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {name input output near} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set chains {}
dict for {root numbers} $chain_plan {
  if {![dict exists $scan_flops $root]} { error "no scan flops on $root" }
  set groups [expr {[llength $numbers] == 2 ? [split_half [dict get $scan_flops $root]] : [list [dict get $scan_flops $root]]}]
  foreach number $numbers flops $groups {
    set input_port [$block findBTerm "scan_in\[$number\]"]
    set output_port [$block findBTerm "scan_out\[$number\]"]
    lassign [pin_center $input_port] x y
    set order [order_chain $flops $x $y]

    # Chain input through a buffer, as placement gave every other input port
    set input_net [odb::dbNet_create $block "scan_in_$number\_buffered"]
    add_buffer "scan_in_$number\_buffer" [$input_port getNet] $input_net [lindex $order 0]
    set previous $input_net
    set links 0
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [net_of [$flop findITerm QN] "scan_$number\_link_$links"]
      incr links
    }

    # Chain output
    # The last link reaches the port through an AND with scan_en, because the last flop has no
    # reset and the port would otherwise be unknown after reset in functional mode.
    set gated [odb::dbNet_create $block "scan_out_$number\_gated"]
    set gate [odb::dbInst_create $block $and_master "scan_out_$number\_gate"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    [$gate findITerm Y] connect $gated
    set previous $gated

    set port_net [$output_port getNet]
    set driver [net_driver $port_net]
    set tie_net NULL
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      set tie_driver [net_driver $tie_net]
      if {$tie_driver eq "NULL" || ![regexp {^TIE} [[[$tie_driver getInst] getMaster] getName]]} {
        error "the buffer of scan_out\[$number\] is not fed by the RTL's tie"
      }
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      if {$driver ne "NULL"} {
        if {![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
          error "scan_out\[$number\] is driven by [plain_name [$driver getInst]], not by the RTL's tie"
        }
        set tie_net [odb::dbNet_create $block "scan_out_$number\_tie"]
        $driver disconnect
        $driver connect $tie_net
      }
      add_buffer "scan_out_$number\_buffer" $previous $port_net [lindex $order end]
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    set names {}
    foreach flop $order { lappend names [plain_name $flop] }
    lappend chains [dict create number $number clock $root names $names]
    puts [format "scan chain %d on %s: %d flops, output %s" $number $root [llength $order] \
      [expr {[llength $order] % 2 ? "inverted" : "true"}]]
  }
}

# LEGALIZATION
# SDFH is five sites wider than DFFHQN.
global_connect
detailed_placement
check_placement -verbose
puts "check_placement: no violation"
puts "swapped $swapped flops to scan flops, [llength $excluded] flops on no chain"

# CHAIN FILE
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set json [open [file join [file dirname $out_odb] chains.json] w]
puts $json "\{"
puts $json "  \"level\": [json_string $level],"
puts $json "  \"swapped\": $swapped,"
puts $json "  \"chains\": \["
set chain_count [llength $chains]
foreach chain $chains {
  set number [dict get $chain number]
  set names [dict get $chain names]
  set quoted {}
  foreach name $names { lappend quoted [json_string $name] }
  puts $json "    \{"
  puts $json "      \"chain\": $number,"
  puts $json "      \"scan_in\": \"scan_in\[$number\]\","
  puts $json "      \"scan_out\": \"scan_out\[$number\]\","
  puts $json "      \"clock\": [json_string [dict get $chain clock]],"
  puts $json "      \"length\": [llength $names],"
  puts $json "      \"inverting\": [expr {[llength $names] % 2 ? "true" : "false"}],"
  puts $json "      \"flops\": \[\n        [join $quoted ",\n        "]\n      \]"
  puts $json "    \}[expr {[incr chain_count -1] ? "," : ""}]"
}
puts $json "  \],"
set quoted {}
foreach item $excluded {
  lappend quoted "\{\"name\": [json_string [lindex $item 0]], \"reason\": [json_string [lindex $item 1]]\}"
}
puts $json "  \"excluded\": \[\n    [join $quoted ",\n    "]\n  \]"
puts $json "\}"
close $json

write_db $out_odb
write_verilog [file rootname $out_odb].v
