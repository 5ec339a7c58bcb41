# Scan shift mode

# Clocks
# Both clocks shift at 100 MHz and in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# scan_en is high throughout shift, but it is left free here rather than held at 1, so that its path to every SE pin,
# clock-gate test enable and scan_out gate is timed against its 2.5 ns budget. The functional D paths that this also
# times run at the 10 ns shift clock.

source [file join [file dirname [info script]] l2p_interface.sdc]

# Scan enable into the register block
# The crossing bound above holds every path from clk to reg_clk to 1176 ps, which scan_en's 2.5 ns budget alone exceeds.
# In this mode both clocks are the same 100 MHz clock in phase, so scan_en's paths to the register block's flops get
# the shift period instead, as its paths to the core's flops do.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
