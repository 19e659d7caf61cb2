source flow/scripts/load.tcl

read_libraries
read_db [file join $build floorplan floorplan.odb]
read_sdc $::env(SDC_FILE)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/scripts/pdn_$::env(LEVEL).tcl

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint pdn
