source flow/scripts/load.tcl
source flow/scripts/corners.tcl

open_checkpoint $::env(SCAN_SOURCE)
set block [ord::get_db_block]

# SCAN ENABLE TREE
# The scan enable now reaches every flop. repair_design buffers such a net as one long chain (over
# 2 ns at 7,000 loads), so it gets a tree here: loads grouped by place, a buffer at each group's
# centre, level by level until the port's own buffer drives one group.
proc place_sorted {items index} {
  return [lsort -integer -index $index $items]
}

proc build_fanout_tree {net group masters} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set level 0
  while {[llength $loads] > $group} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set count [llength $loads]
    set columns [expr {max(1, int(round(sqrt(double($count) / $group))))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set sorted [place_sorted $loads 1]
    set next {}
    for {set c 0} {$c < $columns} {incr c} {
      set column [place_sorted [lrange $sorted [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]] 2]
      for {set i 0} {$i < [llength $column]} {incr i $group} {
        set chunk [lrange $column $i [expr {$i + $group - 1}]]
        set sx 0
        set sy 0
        foreach item $chunk {
          set sx [expr {$sx + [lindex $item 1]}]
          set sy [expr {$sy + [lindex $item 2]}]
        }
        set cx [expr {$sx / [llength $chunk]}]
        set cy [expr {$sy / [llength $chunk]}]
        set name "[$net getName]_tree_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block $name]
        foreach item $chunk {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend next [list [$buffer findITerm A] $cx $cy]
      }
    }
    set loads $next
    incr level
  }
  puts "[$net getName]: fan-out tree of $level levels"
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  # The port's own buffer drives the tree.
  if {[string match BUF* [[$inst getMaster] getName]]} { set scan_enable [[$inst findITerm Y] getNet] }
}
build_fanout_tree $scan_enable $::env(SCAN_ENABLE_GROUP) $::env(SCAN_ENABLE_BUFFERS)

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
write_checkpoint scan
report_corners [file join $stage_dir timing.txt]
report_checks -from [get_ports scan_en] -scenes slow -digits 1 -fields {fanout} >> [file join $stage_dir timing.txt]
