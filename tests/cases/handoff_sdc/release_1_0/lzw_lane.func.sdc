create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: scan shift is off, so every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lzw_lane.interface.sdc]
