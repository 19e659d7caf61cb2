# CHAINS IN CLOCK-LEAF ORDER
# Scan insertion stitches each chain by location before the tree exists, so neighbours on a chain
# often hang on different leaves, and the skew between them becomes hold repair on the SI pin: route-4
# took 9,126 hold buffers at the top after the tree. Each chain is stitched again here, leaf by leaf,
# so that most neighbours share a leaf. Membership, length and ends stay as scan insertion made them.
# The leaves are ordered from the chain's input to the load of its output: a greedy walk ended route-8's
# chain 9 at (435, 234) um with its scan_out pin on the elbow's left edge, and the repair buffered that
# link straight across bank 1 (917 overflow markers in one column). The walk is shortened by 2-opt
# with both ends fixed, and the last leaf is walked backward from the output's load.
package require json

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(SCAN_CHAINS_IN)]
set plan [json::json2dict [read $handle]]
close $handle

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour walk over items {key x y}, from (x, y).
proc walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# 2-opt over a list of points {key x y} between fixed ends: reverses any stretch whose reversal
# shortens the path from the first end through all points to the second.
proc two_opt {items first last} {
  set points [concat [list [list start {*}$first]] $items [list [list end {*}$last]]]
  set count [llength $points]
  set improved 1
  set passes 0
  while {$improved && $passes < 50} {
    set improved 0
    incr passes
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lrange [lindex $points $i] 1 2]
      set b [lrange [lindex $points [expr {$i + 1}]] 1 2]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lrange [lindex $points $j] 1 2]
        set d [lrange [lindex $points [expr {$j + 1}]] 1 2]
        if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d] - 1} {
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points [expr {$i + 1}] $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set b [lrange [lindex $points [expr {$i + 1}]] 1 2]
          set improved 1
        }
      }
    }
  }
  return [lrange $points 1 end-1]
}

proc path_length {first items last} {
  set length 0
  set at $first
  foreach item $items {
    set length [expr {$length + [manhattan $at [lrange $item 1 2]]}]
    set at [lrange $item 1 2]
  }
  return [expr {$length + [manhattan $at $last]}]
}

# The chain file holds names without the escapes that the database keeps.
foreach inst [$block getInsts] {
  set by_name([string map {\\ ""} [$inst getName]]) $inst
}

proc leaf_changes {flops} {
  set previous ""
  set changes 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

set restitched {}
foreach chain [dict get $plan chains] {
  set number [dict get $chain chain]
  set flops {}
  foreach name [dict get $chain flops] {
    if {![info exists by_name($name)]} { error "scan chain $number: $name not found" }
    lappend flops $by_name($name)
  }
  set first_si [[lindex $flops 0] findITerm SI]
  set input_net [$first_si getNet]
  set gate [$block findInst "scan_out_${number}_gate"]
  if {$gate eq "NULL"} { error "scan chain $number: no output gate" }
  set gate_input [$gate findITerm A]
  set output_net [$gate_input getNet]

  # Leaves
  set leaves {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $flop
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach flop $members {
      lassign [inst_center $flop] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    lappend leaf_items [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
  }

  # Order
  set start [[lindex [$input_net getITerms] 0] getInst]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} { set start [$iterm getInst] }
  }
  set first [inst_center $start]
  if {[llength [$input_net getBTerms]]} {
    set box [[lindex [$input_net getBTerms] 0] getBBox]
    set first [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # The output's load: the scan_out port, or the next element's input, past any buffers and inverters
  # between. Route-11 stopped at the first load, a repair buffer 40 um from chain 8's last flop, while
  # the port stood on the elbow's left edge, and its repair buffered that link across bank 1.
  set last [inst_center $gate]
  set output [[$gate findITerm Y] getNet]
  for {set step 0} {$step < 16 && $output ne "NULL"} {incr step} {
    if {[llength [$output getBTerms]]} {
      set box [[lindex [$output getBTerms] 0] getBBox]
      set last [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {![llength $loads]} break
    set load [lindex $loads 0]
    set last [inst_center $load]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[$load getMaster] getName]]} break
    set output [[$load findITerm Y] getNet]
  }
  lassign $first x y
  set greedy {}
  foreach leaf [walk $leaf_items $x $y] {
    foreach item $leaf_items {
      if {[lindex $item 0] eq $leaf} { lappend greedy $item }
    }
  }
  set ordered [two_opt $greedy $first $last]
  puts [format "scan chain %d: leaf path %.0f um greedy, %.0f um after 2-opt" $number \
    [expr {[path_length $first $greedy $last] / double($dbu)}] [expr {[path_length $first $ordered $last] / double($dbu)}]]
  set order {}
  set leaf_count [llength $ordered]
  set index 0
  foreach item $ordered {
    set leaf [lindex $item 0]
    set items {}
    foreach flop [dict get $leaves $leaf] {
      lassign [inst_center $flop] fx fy
      lappend items [list $flop $fx $fy]
    }
    incr index
    if {$index == $leaf_count} {
      # The last leaf ends at the flop nearest the output's load.
      set walked [lreverse [walk $items {*}$last]]
    } else {
      set walked [walk $items $x $y]
    }
    foreach flop $walked {
      lappend order $flop
      lassign [inst_center $flop] x y
    }
  }

  puts [format "scan chain %d: %.1f um from the last flop to the output's load" $number \
    [expr {[manhattan [inst_center [lindex $order end]] $last] / double($dbu)}]]

  # Links
  # Every SI and the output gate are taken off their nets first, and a link net that drives nothing
  # afterwards is removed.
  set old_links {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL" && $net ne $input_net} { lappend old_links $net }
    $si disconnect
  }
  $gate_input disconnect
  set previous $input_net
  set links 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${number}_leaf_link_$links"]
      $qn connect $previous
    }
    incr links
  }
  $gate_input connect $previous
  $gate setLocation {*}[[lindex $order end] getLocation]
  foreach net [lsort -unique [concat $old_links [list $output_net]]] {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [[lindex [$net getITerms] 0] isOutputSignal]} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }

  set names {}
  set changes 0
  foreach flop $order old $flops {
    lappend names [string map {\\ ""} [$flop getName]]
    if {$flop ne $old} { incr changes }
  }
  dict set chain flops $names
  lappend restitched $chain
  puts "scan chain $number: [llength $order] flops on [dict size $leaves] leaves, leaf changes along the chain\
 [leaf_changes $flops] before and [leaf_changes $order] after, $changes positions changed"
}

# CHAIN FILE
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set handle [open $::env(SCAN_CHAINS_OUT) w]
puts $handle "\{"
puts $handle "  \"level\": [json_string [dict get $plan level]],"
puts $handle "  \"swapped\": [dict get $plan swapped],"
puts $handle "  \"chains\": \["
set remaining [llength $restitched]
foreach chain $restitched {
  set quoted {}
  foreach name [dict get $chain flops] { lappend quoted [json_string $name] }
  puts $handle "    \{"
  puts $handle "      \"chain\": [dict get $chain chain],"
  puts $handle "      \"scan_in\": [json_string [dict get $chain scan_in]],"
  puts $handle "      \"scan_out\": [json_string [dict get $chain scan_out]],"
  puts $handle "      \"clock\": [json_string [dict get $chain clock]],"
  puts $handle "      \"length\": [dict get $chain length],"
  puts $handle "      \"inverting\": [dict get $chain inverting],"
  puts $handle "      \"flops\": \[\n        [join $quoted ",\n        "]\n      \]"
  puts $handle "    \}[expr {[incr remaining -1] ? "," : ""}]"
}
puts $handle "  \],"
set quoted {}
foreach item [dict get $plan excluded] {
  lappend quoted "\{\"name\": [json_string [dict get $item name]], \"reason\": [json_string [dict get $item reason]]\}"
}
puts $handle "  \"excluded\": \[\n    [join $quoted ",\n    "]\n  \]"
puts $handle "\}"
close $handle
