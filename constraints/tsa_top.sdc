set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "tsa_top.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The tile views carry no OCV derate inside the tile, so a check at a tile pin
# read about 13 ps of hold more than flat timing gave (run top-rebuild). The
# tiles' clock pins take 15 ps more hold uncertainty. An uncertainty set on a
# pin replaces the clock's for both checks there, so the pins take the setup
# value too.
set_clock_uncertainty -setup 30 [get_pins u_tile*/clk]
set_clock_uncertainty -hold 23 [get_pins u_tile*/clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
set test_value [expr {$mode eq "shift" ? 1 : 0}]
if {$mode ne "flow"} {
  # scan_en is held low in func and high in shift. The flow leaves it free at
  # the func period, so that it gets a buffer tree and shift paths get hold repair.
  set_case_analysis $test_value [get_ports scan_en]
}
# test_mode is static: high in shift, low otherwise.
set_case_analysis $test_value [get_ports test_mode]
if {$mode eq "shift"} {
  # The tester holds both resets inactive while the chains shift. The
  # synchronizers are bypassed then, so a reset would reach the ready outputs
  # and the reset logic of every flop without a clock edge.
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The result buffers have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# INGRESS
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast}]
set_input_delay {*}$core -max 450 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# EGRESS
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid*}]
set_output_delay {*}$core -max 500 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# COMMAND
set command_inputs [get_ports {cmd_valid cmd_data* cmd_rsp_ready}]
set command_outputs [get_ports {cmd_ready cmd_rsp_valid cmd_rsp_data*}]
set_input_delay {*}$core -max 400 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 400 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# Chains 0 to 15 run on clk and chain 16 on pclk. Outside the block every scan
# port takes 200 ps, a fifth of the core period, in every mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 200 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 200 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 200 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # scan_en changes only between shift and capture, at the 10 ns shift period,
  # so the flow gives its fanout ten core cycles.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# RESETS
# rst_n and presetn assert asynchronously and are released through a reset
# synchronizer on their own clock. They carry no input delay, and every path
# from them is bounded to one core period with no hold check.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSING
# apb_cdc passes a four-phase request and acknowledge through two-flop
# synchronizers and holds address and data until they are acknowledged, so the
# paths between clk and pclk are bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
