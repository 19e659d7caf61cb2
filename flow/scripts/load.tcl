set design $::env(DESIGN_NAME)
set build $::env(BUILD)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# LIBRARIES
# Standard cells first, so that the session's units are picoseconds and femtofarads.
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) [env_list BLOCK_LIB_FILES]] {
    read_liberty $lib
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

# PARASITIC ESTIMATES
# Layer values are the platform's correlated ones. A level may estimate its clock and signal wires on
# one layer each (CLOCK_WIRE_LAYER, SIGNAL_WIRE_LAYER); without them the platform's correlated wire
# values stand. The global router keeps only a clock tree's trunk nets on the clock layers and routes
# the nets to its sinks on the signal layers, mostly M2 and M3 at the top.
proc set_parasitic_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  if {[env_list CLOCK_WIRE_LAYER] ne ""} { set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER) }
  if {[env_list SIGNAL_WIRE_LAYER] ne ""} { set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER) }
}

proc read_checkpoint {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(SDC_FILE)
  set_parasitic_estimates
  set_repair_limits
}

# REPAIR LIMITS
# A hardened block's pins carry no slew limit in its view, so a long wire into one is never buffered
# (route-4: 1,979 ps at a bank's scan input). The library's limit is applied to the whole design for
# the repairs, and a fanout limit makes repair_design build trees under wide nets.
proc set_repair_limits {} {
  if {[env_list REPAIR_MAX_SLEW_PS] ne ""} {
    set_max_transition $::env(REPAIR_MAX_SLEW_PS) [current_design]
  }
  if {[env_list REPAIR_MAX_FANOUT] ne ""} {
    set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
  }
}

proc write_checkpoint {name} {
  set base [file join $::stage_dir $name]
  write_db $base.odb
  write_verilog $base.v
  write_def $base.def
  write_sdc -no_timestamp $base.sdc
}

proc report_setup {file} {
  set handle [open $file w]
  puts $handle "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
  puts $handle "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
  close $handle
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $file
}
