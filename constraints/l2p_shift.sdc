# Scan shift mode

# Clocks
# Both clocks shift at 100 MHz and in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan on
# scan_en is 1 throughout shift, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] l2p_interface.sdc]
