set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set shift [expr {$mode eq "shift"}]

# CLOCKS
create_clock -name clk -period [expr {$shift ? 10000 : 1176}] [get_ports clk]
create_clock -name hclk -period [expr {$shift ? 10000 : 2500}] [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing ends in a synchronizer or a handshake, so each is
# bounded to one core period of wire and logic rather than cut, and takes no hold check.
foreach from {clk hclk tck} {
  foreach to {clk hclk tck} {
    if {$from eq $to} continue
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# MODE
# scan_en is static within a mode: it selects the scan path of every flop and holds every clock gate open in shift.
set_case_analysis [expr {$shift ? 1 : 0}] [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written from bnc_top_views.sdc, which leaves the clock ports undriven, because
# write_timing_model would count this driver into every arc of the view.
if {![info exists ::bnc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk tck}]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axi_* ahb_*} -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]

set core_inputs [get_ports {req*_valid req*_data* ret*_ready m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set core_outputs [get_ports {req*_ready ret*_valid ret*_data* m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set fabric_inputs [get_ports {ahb_*} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_*} -filter "direction == output"]

set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
# Chain 10 runs through the fabric domain's flops, so its ports count from hclk; the other chains
# and the enable count from clk. In shift the enable counts from hclk as well, for chain 10.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set fabric_scan_inputs [get_ports {scan_in[10]}]
set fabric_scan_outputs [get_ports {scan_out[10]}]
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

if {$shift} {
  # every data port in shift
  set_input_delay {*}$core -max 3000 $core_inputs
  set_output_delay {*}$core -max 3000 $core_outputs
  set_input_delay {*}$fabric -max 3000 $fabric_inputs
  set_output_delay {*}$fabric -max 3000 $fabric_outputs
  set_input_delay {*}$core -max 3000 $core_scan_inputs
  set_output_delay {*}$core -max 3000 $core_scan_outputs
  set_input_delay {*}$fabric -max 3000 $fabric_scan_inputs
  set_output_delay {*}$fabric -max 3000 $fabric_scan_outputs

  set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
} else {
  # request and return ports
  set_input_delay {*}$core -max 470 [get_ports {req*_valid req*_data* ret*_ready}]
  set_output_delay {*}$core -max 470 [get_ports {req*_ready ret*_valid ret*_data*}]

  # AXI read master
  set_input_delay {*}$core -max 640 [get_ports {m_axi_*} -filter "direction == input"]
  set_output_delay {*}$core -max 640 [get_ports {m_axi_*} -filter "direction == output"]

  # AHB-Lite slave
  set_input_delay {*}$fabric -max 1250 $fabric_inputs
  set_output_delay {*}$fabric -max 1250 $fabric_outputs

  # scan ports, 40% of their clock's period
  set_input_delay {*}$core -max 471 $core_scan_inputs
  set_output_delay {*}$core -max 471 $core_scan_outputs
  set_input_delay {*}$fabric -max 1000 $fabric_scan_inputs
  set_output_delay {*}$fabric -max 1000 $fabric_scan_outputs

  # The banks' chain inputs are cut at the bank pins in func and mbist. With scan_en held at 0 they reach
  # only the SI pin of each chain's first scan flop, which SE does not select, so they carry no value
  # here. make check-scan-inputs proves that structure on the netlists and the case analysis per mode.
  set_false_path -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] -through [get_pins u_bank*/scan_in*]
}

# TAP
# tdo changes on the falling edge of tck inside and is sampled outside on the next rising edge.
set_input_delay {*}$test -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 8000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# RESETS
# The three resets are asynchronous to every clock: rst_n and hresetn enter two-stage synchronizers and
# trst_n clears the TAP directly. Each is bounded like a crossing and takes no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]
