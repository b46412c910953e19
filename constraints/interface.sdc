# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# A block's timing model counts the driver into every arc, so the views for
# the chip are written without it.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set test_access [at_mean_arrival tck]

# current stream
set cur_inputs [get_ports {cur_tvalid cur_tdata[*] cur_tlast}]
set_input_delay {*}$core -max 2.5 $cur_inputs
set_input_delay {*}$core -min 0.0 $cur_inputs
set_output_delay {*}$core -max 2.5 [get_ports cur_tready]
set_output_delay {*}$core -min 0.0 [get_ports cur_tready]

# reference stream
set ref_inputs [get_ports {ref_tvalid ref_tdata[*] ref_tlast}]
set_input_delay {*}$core -max 3.4 $ref_inputs
set_input_delay {*}$core -min 0.0 $ref_inputs
set_output_delay {*}$core -max 3.4 [get_ports ref_tready]
set_output_delay {*}$core -min 0.0 [get_ports ref_tready]

# output stream
set out_outputs [get_ports {out_tvalid out_tdata[*] out_tuser[*] out_tlast}]
set_input_delay {*}$core -max 2.8 [get_ports out_tready]
set_input_delay {*}$core -min 0.0 [get_ports out_tready]
set_output_delay {*}$core -max 2.8 $out_outputs
set_output_delay {*}$core -min 0.0 $out_outputs

# register port, half of the reg_clk period
set register_budget [expr {0.5 * 40.0}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_port -max $register_budget $register_inputs
set_input_delay {*}$register_port -min 0.0 $register_inputs
set_output_delay {*}$register_port -max $register_budget $register_outputs
set_output_delay {*}$register_port -min 0.0 $register_outputs

# test access port; tdo leaves on the falling edge of tck
set_input_delay {*}$test_access -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$test_access -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test_access -max 10.0 [get_ports tdo]
set_output_delay {*}$test_access -min 0.0 [get_ports tdo]

# Scan chains. Chains 0 to 14 hold clk flops and chain 15 the reg_clk
# flops, so each pair of ports is timed against its chain's clock.
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set register_scan_budget [expr {0.4 * 40.0}]
set_input_delay {*}$register_port -max $register_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_port -max $register_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[15]}]

# Resets are asserted asynchronously. rst_n and reg_rst_n are released
# through synchronizers (rst_n directly in capture and shift), trst_n with
# tms high. Each gets half a period of its own clock and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.5 * $clk_period}]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 20.0
set_false_path -hold -from [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 25.0
set_false_path -hold -from [get_ports trst_n]
