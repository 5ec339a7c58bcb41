# Repair on the routed block, on the parasitics extracted from its wires
# Slew, capacitance and setup at SS and hold at SS and FF are repaired on the
# route's SPEF, where the global route's estimate differs most: on
# signoff-2's route six scan inputs broke the slew limit and one flop missed
# hold at FF, all met at global routing. Only cells that the repair adds or
# resizes may move, and only nets whose pins changed or moved lose their
# wires; the router then reroutes them on the rest of the routed block.
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/timing.tcl
source flow/lib/eco_sizing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $out/route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_flow_dont_use
read_spef -corner SS $out/route.spef
read_spef -corner FF $out/route.spef
report_flow_timing $reports/eco_before.txt

set block [ord::get_db_block]

# Each instance's master and place, and each net's pins, before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name) [[$inst getMaster] getName]
    set place_before($name) [$inst getLocation]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Repair
# Fill and decap leave room for the repair's cells and come back after it.
remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.2
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
read_guides $out/route.guide
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

# Clock nets with a pin over the slew limit at TT (flow/l2p/clock_slew.tcl)
# get the next drive strength of their driver's family.
set next_size [dict create \
    BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL \
    ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL \
    ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL]
set file [open $reports/clock_slew_TT.txt]
set upsized 0
set largest 0
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # The names keep the database's escapes, so the line is split, not read as a list.
    lassign [regexp -all -inline {\S+} $line] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock driver $name is not in the database"
    }
    if {![dict exists $next_size $master]} {
        puts "eco: no larger clock driver than $master for $name"
        incr largest
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    incr upsized
}
close $file
puts "eco: $upsized clock drivers upsized, $largest already at the largest size"

# Macro clock pins
# The skew limit of 80 ps spans flops and macro clock pins. On signoff-7 the
# flops spanned 74.1 ps extracted, and four macro pins arrived after the
# latest flop, up to 84.5 ps after the earliest, each behind a BUFx4 that
# drives a wire of up to 65 um and the macro's 25 fF clock pin. The buffer in
# front of a pin that arrives later than 70 ps after the earliest flop, at SS
# with the late derate, takes the next size while that makes it earlier.
proc clock_pin_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        error "no clock arrival at $pin"
    }
    return $arrival
}
set earliest_flop 1e9
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set earliest_flop [expr {min($earliest_flop, [get_property $pin arrival_max_rise])}]
    }
}
set macro_limit [expr {$earliest_flop + 70.0}]
set macro_steps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver on the clock net of $pin"
        }
        set arrival [clock_pin_arrival $pin]
        set before $arrival
        while {$arrival > $macro_limit && [string match macro_clock_buffer_* [$driver getName]]
               && [dict exists $next_size [[$driver getMaster] getName]]} {
            set master [[$driver getMaster] getName]
            $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
            set after [clock_pin_arrival $pin]
            if {$after >= $arrival} {
                $driver swapMaster [[ord::get_db] findMaster $master]
                break
            }
            set arrival $after
            incr macro_steps
        }
        puts [format "eco: %s at %.1f ps, %.1f ps after the earliest flop (%.1f before), driven by %s" \
            $pin $arrival [expr {$arrival - $earliest_flop}] [expr {$before - $earliest_flop}] [[$driver getMaster] getName]]
    }
}
puts [format "eco: %d size steps on macro clock buffers, earliest flop %.1f ps" $macro_steps $earliest_flop]

# Setup before hold, with a margin, so that both modes keep positive slack at
# SS on the rerouted block: eco-1 repaired hold alone and left -2.4 ps of
# setup on three clock gate enables.
# Nets that the repair makes carry no parasitics in this session, which times
# the route's SPEF, so a buffer that it puts on a long net is sized for the
# pins alone: on signoff-5 it put a BUFx3 on the test enable of 15 gate copies
# spread over 115 um, and the rerouted net read 490 ps. Buffers below BUFx6f
# stay out of this repair.
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}]
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}]
set_flow_dont_use
# Setup is repaired by sizing alone: buffer removal and insertion build their
# trees from the global routes read back from the route's guides, and on
# signoff-7 one net's guide reached 2 of its 26 pins, which stopped the repair
# (RSZ-0074). The sizing is the project's own (flow/lib/eco_sizing.tcl),
# which times every trial on the route's parasitics: the resizer's own
# repair drops the parasitics of each net that it changes, read +17.1 ps on
# signoff-8's route after five cells, and left -25.9 ps once the block was
# extracted again (eco-10).
lassign [size_for_setup 10.0 100] moves slack
puts [format "eco: %d sizing moves for setup, worst setup slack %.1f ps on the route's parasitics" $moves $slack]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 12 -max_buffer_percent 2
set_flow_dont_use

# Only new and resized cells move: the others are locked while the placer
# legalizes, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires come off every net whose pins changed, or whose cells are new, resized
# or moved.
array set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]
        || $place_before($name) ne [$inst getLocation]} {
        set changed($name) 1
    }
}
# Nets of the pins on which an earlier session of this stage stopped with
# DRT-1231 (below) lose their wires too, so that the router finds access
# points for their pins.
array set forced {}
set forced_file $out/eco_reroute.txt
if {[file exists $forced_file]} {
    set file [open $forced_file]
    foreach pin [split [read $file] "\n"] {
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pin $pin of $forced_file has no net in the database"
        }
        set forced([[$iterm getNet] getName]) 1
    }
    close $file
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set reroute [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]
                       || [info exists forced($name)]}]
    if {!$reroute} {
        foreach iterm [$net getITerms] {
            if {[info exists changed([[$iterm getInst] getName])]} {
                set reroute 1
                break
            }
        }
    }
    if {$reroute && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } elseif {$reroute} {
        incr rerouted
    }
}
puts [format "eco: %d cells new, resized or moved; %d nets to route" [array size changed] $rerouted]
global_route -end_incremental -resistance_aware

# Fill, then the router on the nets without wires
set fill_masters {}
foreach vt $vt_plan {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies

# Routing
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, when it rips up that net's old wire and the pin has no access point
# in this session (signoff-8, a scan input in the match table). A second
# router run in the same session does not recover: on signoff-8 it left 37
# violations with the net's wire taken off, and grew to 9,049 with the net
# rerouted inside a new incremental global route. So the pin goes into
# eco_reroute.txt and the session ends with status 3; the stage then runs
# again from the routed block (flow/l2p/eco.sh), with that pin's net among
# the nets to route.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
        error "detailed routing stopped: $message"
    }
    set file [open $forced_file a]
    foreach pin $pins {
        puts $file $pin
        puts "eco: no access point on $pin; its net is routed again in the next session"
    }
    close $file
    exit 3
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $out/eco.odb
write_def $out/eco.def
report_design_area > $reports/eco_area.txt
