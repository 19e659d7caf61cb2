set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is static within a mode: it selects the scan path of every flop and holds every clock gate open in shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so their delays and checks take 10% at every corner: delays
# by 0.90 early and 1.10 late, and both checks by 1.10 (OpenSTA scales a check only with -cell_check;
# -late scales setup, -early hold, so setup and hold requirements both grow by 10%).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
# Timing views are written from bnc_bank_views.sdc, which leaves the clock port undriven, because
# write_timing_model would count this driver into every arc of the view.
if {![info exists ::bnc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from top registers at the elbow
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# the miss grant that the top forms combinationally from miss_valid
set_input_delay {*}$outside -max 650 [get_ports miss_ready]

# the return take, two gates after the top's owner registers
set_input_delay {*}$outside -max 450 [get_ports ret_take]

# outputs to top registers at the elbow
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# heads that feed the top's miss grant and its return owner registers
set_output_delay {*}$outside -max 750 [get_ports {ret_valid ret_lane* ret_next_valid ret_next_lane* miss_valid}]

# scan ports in shift
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
  set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
}
