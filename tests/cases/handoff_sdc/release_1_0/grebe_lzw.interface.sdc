set clk_period [get_property [get_clocks clk] period]

# board-side drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# stream input, with rst_n as the ARESETn of both streams
set stream_in [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tid[*]}]
set_input_delay {*}$outside -max 450 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# stream output
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid[*] m_axis_tuser}]
set_output_delay {*}$outside -max 550 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 550 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# register ring
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan: the last chain runs on ring_clk and all others on clk. Outside shift the tester holds the scan
# inputs still and ignores the scan outputs, and both cross the whole column, so the tester side keeps only
# a tenth of the period.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_in [get_ports {scan_en scan_mode}]
set clk_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max [expr {0.1 * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {0.1 * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Values cross between ring_clk and clk only through two-flop synchronizers, or as held words whose request
# passes one and which are read two or more cycles after the request arrives. One clk period bounds each
# crossing with room to spare, and hold has no meaning between the unrelated clocks.
# ring_clk to clk: synchronizers and held words, within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk: synchronizers and held words, within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
