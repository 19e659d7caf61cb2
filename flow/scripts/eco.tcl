source flow/scripts/load.tcl
source flow/scripts/corners.tcl

open_checkpoint [file join $build route route.odb]
set block [ord::get_db_block]

# ROUTING REPAIR
# The router's report names the nets at each marker. Their wires are destroyed and routed again
# from the kept guides, with the rest of the routing in place around them.
set report [file join $build route drc.rpt]
set nets {}
set markers 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
  }
  close $handle
}
puts "eco: $markers markers after detailed route on [llength $nets] signal nets"

if {$markers} {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc [file join $stage_dir drc.rpt] -output_maze [file join $stage_dir maze.log] \
    -droute_end_iter 64 -verbose 1
}

global_connect
write_checkpoint eco
