set period [get_property [get_clocks clk] period]

# board-side drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top registers every lane input in its west strip and every lane output in its east strip, next to the
# lane pins, so a lane port sees one register, a clamp gate and 50 um of wire outside. That side gets 30% of
# the period and the lane keeps the rest.
set outside_share 0.30

# reset and stream input
set stream_in [get_ports {rst_n in_valid in_data[*] in_keep[*] in_last out_ready}]
set_input_delay {*}$outside -max [expr {$outside_share * $period}] $stream_in
set_input_delay {*}$outside -min 0 $stream_in

# stream output
set stream_out [get_ports {in_ready out_valid out_data[*] out_keep[*] out_last}]
set_output_delay {*}$outside -max [expr {$outside_share * $period}] $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# bist and status
set_input_delay {*}$outside -max [expr {$outside_share * $period}] [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set status [get_ports {bist_done bist_fail[*] sts_busy}]
set_output_delay {*}$outside -max [expr {$outside_share * $period}] $status
set_output_delay {*}$outside -min 0 $status

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {$outside_share * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$outside_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its arcs and checks take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
