# Clock tree
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/clock_tree.tcl
source flow/lib/gate_cloning.tcl
source flow/lib/scan_chains.tcl
source flow/lib/scan_reorder.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $out/placed.odb
# The tree builder finds no layout for its dummy loads in a session with
# several corners (CTS-0118), so the tree is built at SS alone and repaired
# at SS and FF in the next step.
read_libraries SS
read_flow_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_flow_dont_use
set block [ord::get_db_block]

# Clock gates
# A gate is one sink of the tree, with its whole subtree as insertion delay,
# so a gate over 1,404 flops had its clock pin 250 ps ahead of the flops that
# launch its enable (run cts-1). Each gate is split into copies of at most 32
# sinks, placed among them (run cts-2). The enable and test-enable nets then
# reach up to 44 copies, so they are repaired before the tree.
set clones [clone_clock_gates 32]
puts "clock gates split: [llength $clones]"
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# Tree
# The macro clock pins come off clk while the tree is built, so that the
# builder makes one tree of flops and clock gates and no separate macro tree.
# Each macro is then hung on that tree at the flops' mean arrival (skew
# target 80 ps over flops and macro clock pins), behind a chain of buffers
# from the nearest tree net that arrives earlier. Clusters of up to 30 sinks
# within 60 um keep the tree shallow.
set detached [detach_macro_clocks clk {clk rclk wclk}]
puts "macro clock pins detached: [llength $detached]"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_mean [flop_arrival clk]
puts [format "mean flop arrival of clk: %.1f ps" $flop_mean]
set attached [attach_macro_clocks $detached $flop_mean BUFx4_ASAP7_75t_L]
set report [open $reports/macro_clocks.txt w]
puts $report [format "mean flop arrival of clk at SS, placement estimate: %.1f ps\n" $flop_mean]
puts $report [format "%-32s %-6s %-28s %-14s %-8s %s" macro pin net "distance (um)" buffers "arrival (ps)"]
foreach entry $attached {
    puts $report [format "%-32s %-6s %-28s %-14s %-8s %s" {*}$entry]
}
close $report

# Non-default rules
# Double spacing stays on the main tree's 13 nets. The gates' short local
# subtrees had 800 nets under rules too, and the router's first iteration on
# the grt-4 guides with every rule taken off reached 30% in 4.5 minutes with
# 3,903 violations, against 6.4 minutes and 4,914 with the rules (route-6,
# route-7).
puts "non-default rules taken off [keep_trunk_rules clk] gated-clock nets"

# Scan chains
# Stitched by location at placement, they cross leaves of the tree at most
# steps, and the skew between leaves made hold repair put a delay cell on most
# scan inputs. Each chain now visits the tree's leaves one after another.
lassign [reorder_scan_chains 8 $reports/scan_chains_tree.txt] before after removed
puts "scan chains reordered: shift paths within one leaf $before before, $after after; $removed buffers removed"

# Legal positions for the tree's buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
connect_supplies
write_db $out/cts_tree.odb
