source flow/scripts/load.tcl
source flow/scripts/checks.tcl

read_libraries
read_db [file join $build place place.odb]

# CONSTRAINTS
make_empty_queries_fatal
read_sdc $::env(SDC_FILE)
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift every gated register
# would read as unconstrained. The enable is left free for this check; signoff times those registers
# with it held.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set failures [check_constraints]

# LAYOUT
check_placement -verbose
incr failures [check_macros]
incr failures [check_supplies]

puts "ci checks in mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : {func}}]: $failures failures"
if {$failures} { exit 1 }
