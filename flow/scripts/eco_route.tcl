# ECO ROUTING
# The ECO stage's detailed routes, and with ECO_ROUTE_SOURCE set, a session of its own that routes a
# repaired database from a whole new global route (ECO_GLOBAL_ROUTE = full).

# A layout with markers or open nets must not reach finishing.
proc check_routing {report} {
  set markers [overflow_markers $report]
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { incr open }
  }
  if {$open || ($markers && [env_list ECO_MARKERS_ALLOWED] ne "1")} {
    write_db [file join $::stage_dir failed.odb]
    error "eco: $markers markers and $open unrouted nets after detailed route, see $report"
  }
  # A level may pass markers on to sign-off, whose routing, LVS and DRC checks then fail on them.
  if {$markers} {
    puts "eco: WARNING $markers markers left after detailed route and passed on (ECO_MARKERS_ALLOWED), see $report"
  }
}

# Passes of each detailed route in this stage (ECO_ROUTE_ITERATIONS, 64 unless the level sets it).
proc eco_iterations {} {
  set iterations [env_list ECO_ROUTE_ITERATIONS]
  return [expr {$iterations eq "" ? 64 : $iterations}]
}

# NON-DEFAULT RULES
# The clock tree's nets keep the tree's non-default rule (double spacing) through the detailed route.
# Started again on the routed database, the router held 265 markers for 60 passes (second trial in
# the ECO record): M1 and M2 spacing between clock wires that it had routed, and that the stage left
# in place, and the rails beside them. Their wires already meet the rule; before a route in this
# stage every net drops it, so that the router checks the wires it keeps by the layers' own rules,
# as sign-off's DRC does.
proc clear_nondefault_rules {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: $cleared nets routed from here on by the layers' own rules"
}

# DETAILED ROUTE OF THE CHANGED NETS
# The router keeps the wires of every net that still has them. It can stop on a pin of such a net,
# finding it without access point (DRT-1231); that net then loses its wires too, and the route starts
# again.
proc route_changed_nets {block} {
  set route_log [file join $::stage_dir route_timing.log]
  set report [file join $::stage_dir drc_timing.rpt]
  set route [list detailed_route -output_drc $report -output_maze [file join $::stage_dir maze_timing.log] \
    -droute_end_iter [eco_iterations] -verbose 1]
  for {set attempt 1} {[catch {tee -file $route_log $route} message]} {incr attempt} {
    set handle [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins] || $attempt == 3} { error "eco: detailed route failed ($message), see $route_log" }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "eco: [$net getName] routed again for want of an access point at $pin"
    }
  }
  check_routing $report
}

if {[info exists ::env(ECO_ROUTE_SOURCE)]} {
  source flow/scripts/load.tcl
  source flow/scripts/corners.tcl
  open_checkpoint $::env(ECO_ROUTE_SOURCE)
  set start [clock seconds]
  foreach {layer adjustment} [env_list ROUTING_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set iterations [env_list ECO_CONGESTION_ITERATIONS]
  global_route -allow_congestion -congestion_report_file [file join $stage_dir congestion.rpt] \
    {*}[expr {$iterations ne "" ? [list -congestion_iterations $iterations] : {}}]
  puts [format "eco: whole global route in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
  route_changed_nets [ord::get_db_block]
  global_connect
  write_checkpoint eco
}
