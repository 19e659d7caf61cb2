# REBUFFER CHAINS
# The setup repair can leave single-load buffers in series (rebuffer*), each placed for a route that the
# incremental route did not keep: route-18's global route left ten such chains, one of four BUFx6f on
# ret3_ready's way into the port registers, about 70 ps at SS. The global route's later repair rounds
# and the ECO remove chains of two or more where the level asks.

proc is_rebuffer {inst} {
  return [expr {$inst ne "PORT" && [string match rebuffer* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# The loads of a buffer's output; a port counts as a load named PORT.
proc buffer_loads {inst} {
  set y [$inst findITerm Y]
  if {$y eq "NULL" || [$y getNet] eq "NULL"} { return {} }
  set loads {}
  foreach iterm [[$y getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength [[$y getNet] getBTerms]]} { lappend loads PORT }
  return $loads
}

proc remove_rebuffer_chains {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![is_rebuffer $inst]} continue
    # A chain starts at a rebuffer that no single-load rebuffer drives.
    set driver "NULL"
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [is_rebuffer $driver] && [llength [buffer_loads $driver]] == 1} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads [buffer_loads $current]
      if {[llength $loads] != 1 || ![is_rebuffer [lindex $loads 0]]} break
      set current [lindex $loads 0]
      lappend chain $current
    }
    if {[llength $chain] >= 2} {
      foreach buffer $chain { lappend names [$buffer getName] }
    }
  }
  # remove_buffers without instances removes every buffer, the clock tree's too, so each name must be
  # found first.
  if {[llength $names]} {
    if {[llength [get_cells $names]] != [llength $names]} { error "eco: rebuffer chain names not found" }
    remove_buffers {*}$names
  }
  puts [format "rebuffer chains: %d buffers removed, setup %.1f ps" [llength $names] [sta::worst_slack -max]]
}
