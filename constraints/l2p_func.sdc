# Functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan off
# scan_en is 0 in operation, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] l2p_interface.sdc]

# Scan input
# scan_in reaches only SI pins, which the flops ignore while scan_en is held at 0 as above, so its setup paths are false in
# this mode, where its 2.5 ns budget would meet the 1.176 ns clock. Its hold stays checked, as in shift mode. The testbench
# holds scan_en at 0 in every run.
set_false_path -setup -from [get_ports scan_in*]

# Scan output
# Each scan_out bit is an AND with scan_en, so it is a constant 0 here and needs no exception.
