create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# lanes off: test mode and scan shift are off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# lanes off: every lane is isolated, so each clamp's enable is low and its output holds 0
set_case_analysis 0 [get_pins {*_clamp.g_bit*.u_and/B}]

source [file join [file dirname [info script]] grebe_lzw.interface.sdc]
