# Derates, ports and crossings of both modes

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cells' derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets by edge, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set core_period [get_property [get_clocks clk] period]

proc budget {reference delay ports} {
    set inputs [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
}

# West: NVMe front end
budget $core [expr {0.45 * $core_period}] {op_* rsp_*}

# North: DRAM controller
budget $core [expr {0.50 * $core_period}] {axi_*}

# East: flash back end
budget $core [expr {0.55 * $core_period}] {fbe_*}

# South: register port and scan
budget $register 2500 {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
budget $core 2500 scan_en

# Scan chains 0 to 6 hold the flops of clk, and chain 7 those of reg_clk.
budget $core 2500 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
budget $core 2500 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
budget $register 2500 {scan_in[7] scan_out[7]}

# Asynchronous resets
# rst_n and reg_rst_n are asynchronous at the pins and feed only two-flop synchronizers. A zero delay against each one's own
# clock keeps their paths clocked.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# In place of the south budget, each reset is bounded to one core period (1176 ps) with no hold check, which keeps the reset
# latency at two to three cycles whatever the phase.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock-domain crossings
# clk and reg_clk are asynchronous in operation. Every path between them ends in a two-flop synchronizer or carries data
# that a synchronized handshake holds still, so it is bounded to one functional core period (1176 ps) in both modes.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The synchronizers and the handshake make these paths safe at any phase, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
