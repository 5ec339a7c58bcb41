include = ["signoff/l2p.limits.toml", "signoff/l2p_power.toml"]
name = "l2p"
design = "design.json"

# CI gives the placed database here, with -D layout=...
[vars]
layout = "build/pnr/final.odb"

[files]
synth = "build/synth/l2p.v"
odb = "$layout"
gds = "build/pnr/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/l2p_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_shift.sdc"]

# Power on the workload's load window, at the feed points of signoff/l2p_power.toml
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Directed runs that the twelve of design.json leave out: the lookup history,
# the AXI write and reset overlap cases, the map base change with a
# completion at the port and with a WRITE or UPDATE waiting for its merge
# slot, lookups held behind another IU's operation across a completion, the
# hit bound among WRITEs and completions, completions queued behind a commit
# held for an older lookup, and the WRITE rate over four merge banks
# (test=write_same_bank, the one-bank stream, misses its bound and runs as
# make write-rate)
[[extra_bench]]
top = "l2p_tb"
files = ["model/l2p_model.sv", "tb/l2p_axi_slave.sv", "tb/l2p_flash_model.sv", "tb/l2p_tb.sv"]
plusargs = ["+test=lookup_history", "+test=axi_w_first", "+test=base_change", "+test=base_change_wait", "+test=reset_request", "+test=reset_overlap", "+test=order_foreign", "+test=hit_mixed", "+test=cpl_hold", "+test=write_four_banks"]

# Macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops before the floorplan and are stitched into eight chains by location after placement"

# Constant outputs and unread inputs

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arid[2]", "axi_arid[3]"]
reason = "every fill reads one aligned 16-byte beat as an incrementing burst of length 0, with IDs 0 to 3 only"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wlast"]
reason = "every map write is one aligned 4-byte beat with write ID 0"

[[allow]]
what = "constant_output"
names = ["fbe_req_data[80]", "fbe_req_data[81]", "fbe_req_data[82]", "fbe_req_data[83]", "fbe_req_data[84]", "fbe_req_data[85]", "fbe_req_data[86]", "fbe_req_data[87]", "fbe_req_data[88]", "fbe_req_data[89]", "fbe_req_data[90]", "fbe_req_data[91]", "fbe_req_data[92]", "fbe_req_data[93]", "fbe_req_data[94]", "fbe_req_data[95]"]
reason = "bits 95 to 80 of a merge request are reserved and driven as zero"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid[2]", "axi_rid[3]", "axi_rlast"]
reason = "map writes use ID 0 only, fills use IDs 0 to 3, and every read is a single beat, so these fields carry nothing the engine needs"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer of the clock that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["transfer_request", "transfer_acknowledge", "link_up", "config_wanted", "running", "armed", "idle"]
reason = "the register handshake's request and acknowledge and the core's status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["transfer_payload"]
reason = "the register block holds the payload from request to acknowledge, and the core takes it only in the cycle its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["transfer_return"]
to = ["reg_rdata"]
reason = "the core holds the counter value while its acknowledge is high, and the register block reads it only after the synchronized acknowledge"
