source flow/scripts/load.tcl
source flow/scripts/corners.tcl

open_checkpoint [file join $build cts cts.odb]

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# CLOCK WIRE RULES
# With overflow left at the notch's edge, the global router disables the tree's non-default rules one
# net at a time and runs its congestion iterations again after each (route-5: three nets in ten
# minutes, of 336 root nets). Where GRT_CLOCK_NDR is 0 the rules are taken off before routing.
if {[env_list GRT_CLOCK_NDR] eq "0"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rules taken off $cleared nets"
}
pin_access
set congestion [file join $stage_dir congestion.rpt]
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $congestion \
  -allow_congestion -verbose
set overflow [overflow_markers $congestion]
if {$overflow} {
  write_db [file join $stage_dir failed.odb]
  if {!$::env(GRT_OVERFLOW_ALLOWED)} { error "global route: $overflow overflow markers, see $congestion" }
  puts "global route: $overflow overflow markers left to the detailed router, see $congestion"
}

# TIMING REPAIR ON ROUTED WIRES
# The incremental route after the repairs counts its overflow like the first one. Without
# -allow_congestion it stops on any (route-12: GRT-0232 after 44 minutes of repairs, with nothing
# written).
set allow [expr {$::env(GRT_OVERFLOW_ALLOWED) ? "-allow_congestion" : ""}]
estimate_parasitics -global_routing
report_corners [file join $stage_dir routed.txt]
if {$::env(GRT_REPAIR)} {
  # The bank's routed nets read up to 11% over the slew limit at sign-off after a 10% margin here
  # (a 104-load net among them), so the margin for this repair is set per level.
  if {[env_list GRT_REPAIR_DESIGN] ne "0"} {
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$allow -congestion_report_file $congestion
    estimate_parasitics -global_routing
  }
  if {$::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$allow -congestion_report_file $congestion
  set overflow [overflow_markers $congestion]
  if {$overflow && !$::env(GRT_OVERFLOW_ALLOWED)} {
    write_db [file join $stage_dir failed.odb]
    error "global route after repair: $overflow overflow markers, see $congestion"
  }
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file [file join $stage_dir antennas.txt]

estimate_parasitics -global_routing
global_connect
write_checkpoint grt
report_corners [file join $stage_dir timing.txt]
