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
# A gate is one sink of the tree, with its flops as its own load, so each gate
# is split into copies of at most 16 flops within 30 um, placed among them,
# and sized so that every copy adds about the same delay (run cts-7). The
# engine gate near the root stays whole. The enable and test-enable nets then
# reach many copies, so they are repaired before the tree.
set engine_gate [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] u_engine_gate*] 0]
if {$engine_gate eq ""} {
    error "no engine clock gate"
}
set engine_gate [$block findInst $engine_gate]
set clones [clone_clock_gates 16 30.0 {u_engine_gate*}]
puts "clock gates split: [llength $clones]"
puts "clock gates sized: [size_clock_gates {u_engine_gate*}]"
# Wires over 80 um get a buffer: on signoff-5 one BUFx24 drove the test enable
# of 15 gate copies over a 115 um span, which the estimates put within the
# slew limit and the routed block 11% over it.
estimate_parasitics -placement
repair_design -max_wire_length 80
set_placement_padding -global -left 1 -right 1
detailed_placement

# Root
# The engine gate and a buffer beside it stand at the clk pin, so that the
# port's assumed driver sees only short wires, and the buffer drives the
# engine tree. The ungated branch starts at the pin too.
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + 3 * $units}]
set engine_net [[$engine_gate findITerm GCLK] getNet]
$engine_gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
place_centred $engine_gate $pin_x $pin_y
set engine_drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_engine_drive]
set engine_root [odb::dbNet_create $block clock_engine_root]
$engine_root setSigType CLOCK
foreach iterm [$engine_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        $iterm connect $engine_root
    }
}
[$engine_drive findITerm A] connect $engine_net
[$engine_drive findITerm Y] connect $engine_root
place_centred $engine_drive [expr {$pin_x + 4 * $units}] [expr {$pin_y + 2 * $units}]

# Both are legalized now and fixed, so that neither the tree builder nor a
# later legalization moves them from the pin.
detailed_placement
$engine_gate setPlacementStatus FIRM
$engine_drive setPlacementStatus FIRM

# Ungated branch
# Its flops get a leaf buffer for each group of at most 16 within 30 um,
# which stands for the clock gate that the engine side's flops see, and the
# branch is built by location with five stages, the first at the pin.
set ungated {}
foreach sink [group_flops $clock_net 16 30.0 clock_ungated_leaf] {
    if {[[lindex $sink 0] getInst] ne $engine_gate} {
        lappend ungated $sink
    }
}
puts "ungated branch: [llength $ungated] sinks"
set ungated_first [lindex [build_branch $clock_net $ungated {
    {1 BUFx12_ASAP7_75t_SL} {4 BUFx12_ASAP7_75t_SL} {2 BUFx12_ASAP7_75t_SL} {2 BUFx8_ASAP7_75t_SL}
} clock_ungated] 0]
place_centred $ungated_first [expr {$pin_x - 4 * $units}] [expr {$pin_y + 2 * $units}]

# Engine tree
# The macro clock pins come off the engine clock while the tree is built, so
# that the builder balances clock gates alone. Each macro is then hung on
# that tree at the flops' mean arrival (skew target 80 ps over flops and
# macro clock pins), behind a chain of buffers from the nearest tree net that
# arrives earlier. The builder takes no gate's own delay into account, and
# the gates are sized for balance once the tree stands. Clusters of up to 16
# gates within 40 um give about 110 leaves and three levels. The builder adds
# a fourth level from about 113 leaves on: 35 um gave 113 leaves, four levels
# and a mean arrival 9 ps later on the signoff-10 placement (cts-16), as 12
# gates within 25 um did with 155 leaves on the signoff-6 placement.
set detached [detach_macro_clocks [$engine_net getName] {clk rclk wclk}]
puts "macro clock pins detached: [llength $detached]"
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -clk_nets [list clock_engine_root reg_clk] -no_insertion_delay \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# The lowest level of the engine tree stands where the builder's H-tree put
# it, up to 100 um from the leaves that it drives, so each of its buffers
# moves to the centre of its loads first and only the wires still long after
# that get repair buffers. With the repair inside the tree builder, ahead of
# the move, on signoff-10 a repair buffer at the level-4 buffer's old place
# drove six leaves 30 to 110 um away, and their flops arrived 40 ps after
# the rest (insertion 354.4 ps, against the limit of 350).
puts "tree buffers centred on their loads: [centre_tree_buffers clock_engine_root]"
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement

# A gate copy that the builder hung on a branch above the leaves gets a leaf
# stage of its own: on signoff-5 the map cache's buffer gate hung one level
# up, and its 34 flops were the earliest of the block by 12 ps.
puts "clock gates given a leaf stage: [add_leaf_stages [$engine_net getName] clock_engine_root BUFx16f_ASAP7_75t_SL]"

# Buffers at the ungated branch's root bring the latest tenth of its flops to
# those of the engine side. Its spread is twice the engine side's, so on
# matching the means its tail arrived 21 ps after theirs (signoff-6
# placement). Its early leaves are padded with the balance below.
lassign [pad_branch $ungated_first $clock_net [list [$engine_net getName]] BUFx4_ASAP7_75t_SL] padded engine_mean ungated_mean
puts [format "ungated branch padded by %d buffers: 90th percentile of its flops %.1f ps, engine side %.1f ps" $padded $ungated_mean $engine_mean]

# Balance
# Clock gates and the ungated branch's leaves whose flops arrive, on average,
# outside the middle 80% of all flops step down or up a size, and those still
# early get a buffer in front. On signoff-5 the gate copies' own delay ran
# from 19 ps with two flops to 55 ps with eleven.
estimate_parasitics -placement
# A size step down stops where the slew at SS reaches 50 ps at the flops,
# against the 60 ps limit at TT.
set sink_slew 50.0
set low [flop_arrival_percentile clk 0.1]
set high [flop_arrival_percentile clk 0.9]
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set leaf_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gates {}
set ungated_leaves {}
array unset clock_source_cache
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $engine_gate} {
        lassign [clock_source_net [[$inst findITerm CLK] getNet]] top port
        if {$port eq $clock_net} {
            lappend gates $inst
        }
    } elseif {[string match clock_ungated_leaf_* [$inst getName]]} {
        lappend ungated_leaves $inst
    }
}
set steps [size_into_window $gates $gate_sizes $low $high 3 $sink_slew]
incr steps [size_into_window $ungated_leaves $leaf_sizes $low $high 3 $sink_slew]
# With SLVT cells one BUFx2 adds about 12 ps, and the ungated leaves of the
# synchronizers and counters near the pin arrived 30 ps before the window
# after one round (cts-13), so padding runs up to three rounds.
set padded 0
foreach round {1 2 3} {
    set added [pad_early_drivers [concat $gates $ungated_leaves] BUFx2_ASAP7_75t_SL $low $high clock_balance_pad$round]
    incr padded $added
    if {$added == 0} {
        break
    }
}
incr steps [size_into_window $gates $gate_sizes $low $high 3 $sink_slew]
incr steps [size_into_window $ungated_leaves $leaf_sizes $low $high 3 $sink_slew]
lassign [flop_arrival_range clk] early_flop mean_flop late_flop
puts [format "clock balance to %.1f to %.1f ps: %d size steps, %d buffers; flops at %.1f to %.1f ps" \
    $low $high $steps $padded $early_flop $late_flop]
set flop_mean [flop_arrival clk]
puts [format "mean flop arrival of clk: %.1f ps" $flop_mean]
set attached [attach_macro_clocks $detached $flop_mean BUFx4_ASAP7_75t_SL]
set report [open $reports/macro_clocks.txt w]
puts $report [format "mean flop arrival of clk at SS, placement estimate: %.1f ps\n" $flop_mean]
puts $report [format "%-32s %-6s %-28s %-14s %-8s %s" macro pin net "distance (um)" buffers "arrival (ps)"]
foreach entry $attached {
    puts $report [format "%-32s %-6s %-28s %-14s %-8s %s" {*}$entry]
}
close $report

# Non-default rules
# Double spacing stays on the engine tree's trunk. Under the rules, 800 short
# gated-clock nets slowed the router's first iteration on the grt-4 guides
# to 6.4 minutes and 4,914 violations, against 4.5 minutes and 3,903 with
# every rule taken off (route-6, route-7).
puts "non-default rules taken off [keep_trunk_rules clock_engine_root] clock nets"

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
