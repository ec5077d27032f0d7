create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# scan mode: the test mode input is static through shift and capture and holds every clamp open
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] grebe_lzw.interface.sdc]
