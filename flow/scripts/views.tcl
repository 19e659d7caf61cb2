source flow/scripts/load.tcl
source flow/scripts/corners.tcl

# One session for each corner: with several corners loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)

# SCAN ARCS
# The SDC holds scan_en by case analysis (0 in func). A view written so would carry no arc to a
# chain's scan_out, which each chain reaches through an AND with scan_en, and the top found
# scan_out[0] to [7] unconstrained in every mode with route-4's bank views. The views leave scan_en
# free, so that they hold the arcs for both of its values.
proc free_scan_enable {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port]} { unset_case_analysis $port }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
# The hand-off views come from the final database and its parasitics. The early views, which let the
# top be placed and routed while the bank is still routed, come from an earlier database with
# estimated wires (VIEW_SOURCE): the placed one with ideal clocks, or the globally routed one with
# its clock tree.
if {[info exists ::env(VIEW_SOURCE)]} {
  read_db $::env(VIEW_SOURCE)
  if {[clock_tree_exists]} { set ::clock_tree_built 1 }
  read_sdc flow/sdc/${design}_views.sdc
  free_scan_enable
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  set source [file join $build final $design]
  read_db $source.odb
  # The SDC variant leaves the clock port undriven, because write_timing_model would count its
  # driver into every arc. The port budgets count from the routed tree.
  set ::clock_tree_built 1
  read_sdc flow/sdc/${design}_views.sdc
  free_scan_enable
  read_spef $source.spef
}
write_timing_model -library_name ${design}_$corner [file join $stage_dir ${design}_$corner.lib]
# The registers' mean clock latency, for the top's tree to balance against.
set handle [open [file join $stage_dir latency_$corner.txt] w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

# PHYSICAL VIEW
# Each obstruction covers the whole outline. The routed bank has wires in its margin, where the
# placed one has none, and the top may use only M7 over a bank, so the early and the final abstract
# must block the same area.
if {$corner eq "SS"} {
  set lef [file join $stage_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} { error "views: no SIZE in $lef" }
  set start [string first "  OBS\n" $text]
  if {$start < 0} { error "views: no OBS in $lef" }
  set obstructions [regsub -all {RECT +[-\d.]+ +[-\d.]+ +[-\d.]+ +[-\d.]+ ;} [string range $text $start end] \
    "RECT 0 0 $width $height ;"]
  set handle [open $lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $handle
}
