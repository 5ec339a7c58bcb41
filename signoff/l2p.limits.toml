# Bogbean-L2P map engine, one flat level (l2p): the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling at twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry chip power
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeram7_256x34 = 1.5
fakeregfile_128x64 = 1.5

# Clocks: core 850 MHz, register port 200 MHz asynchronous, scan shift 100 MHz

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets by edge, as a share of the period of the delay's clock

[[timing.port]]
name = ["op_*", "rsp_*"]            # west: NVMe front end
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["fbe_*"]                    # east: flash back end, across the die
modes = ["func", "shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]                    # north: DRAM controller
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_*", "scan_*", "clk", "rst_n"]   # south: register port, clocks, resets and scan
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the sustained workload's FIGURE lines

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

[[goal]]
figure = "bench_write_slot_pct"
min = 100.0

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 5.0

[[goal]]
figure = "bench_commit_visible_max_cycles"
max = 6.0

# Outline, fixed at RTL freeze: a 1.6:1 die for the slot between the DRAM
# controller and the flash back end, sized for 52% utilization of the core
# by the frozen netlist (core 255.744 x 159.840 um, die 262.656 x 164.160 um)

[[goal]]
figure = "die_area_um2"
min = 43117.0
max = 43118.0

[[goal]]
figure = "die_width_um"
min = 262.65
max = 262.66

[[goal]]
figure = "die_height_um"
min = 164.15
max = 164.17
