# Clock tree helpers: macro clock pins taken off the tree builder and hung on
# the register tree, the ungated branch built by location, and the tree's nets

# Macro clock pins on a net, as a list of {instance terminal net}. Each pin is
# disconnected, so that the tree builder sees only flops and clock gates and
# does not build a separate macro tree, which would clock the macros well
# ahead of the flops.
proc detach_macro_clocks {net_name pin_names} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set detached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin ni $pin_names} {
            error "macro pin [$inst getName]/$pin on clock net $net_name is not a known clock pin"
        }
        lappend detached [list [$inst getName] $pin $net_name]
    }
    foreach entry $detached {
        lassign $entry inst_name pin
        [[$block findInst $inst_name] findITerm $pin] disconnect
    }
    return $detached
}

# Nets of the tree below a net, through buffers only: clock gates start
# subtrees of their own, which do not clock the macros.
proc tree_nets {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean clock arrival at the flops of a clock, at the session's corner
proc flop_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "no flop clocked by $clock"
    }
    return [expr {$sum / $count}]
}

# Connects each detached macro clock pin to the register tree at the flops'
# mean arrival. The pin is hung on the nearest net of its old net's buffer
# tree that arrives no later than the target, and a chain of buffers beside
# the pin makes up the difference. Returns {instance pin net distance_um
# buffers arrival_ps} for each.
proc attach_macro_clocks {detached target buffer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set entries {}
    foreach entry $detached {
        lassign $entry inst_name pin net_name
        set candidates [lrange [tree_nets [$block findNet $net_name]] 1 end]
        set iterm [[$block findInst $inst_name] findITerm $pin]
        lassign [iterm_centre $iterm] x y
        set best ""
        foreach candidate $candidates {
            set driver [net_driver_iterm $candidate]
            set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
            if {$arrival > $target} {
                continue
            }
            lassign [iterm_centre $driver] driver_x driver_y
            set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $units}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no net of the tree of $net_name arrives before [format %.0f $target] ps"
        }
        $iterm connect $best
        isolate_pin $iterm [net_driver_iterm $best] $buffer
        lappend entries [list $inst_name $pin [$best getName] $best_distance]
    }

    # Chains grow in rounds until every pin arrives within 12 ps of the
    # target. A round adds a buffer for every 30 ps still missing, which is
    # more than a stage's delay, so no chain overshoots by much.
    set counts [lrepeat [llength $entries] 0]
    for {set round 0} {$round < 16} {incr round} {
        estimate_parasitics -placement
        set short 0
        foreach entry $entries index [lsearch -all $entries *] {
            lassign $entry inst_name pin
            set gap [expr {$target - [get_property [get_pins $inst_name/$pin] arrival_max_rise]}]
            if {$gap > 12.0} {
                set count [expr {max(1, int($gap / 30.0))}]
                chain_buffers $inst_name $pin $buffer $count
                lset counts $index [expr {[lindex $counts $index] + $count}]
                incr short
            }
        }
        if {$short == 0} {
            break
        }
    }
    set result {}
    foreach entry $entries count $counts {
        lassign $entry inst_name pin net_name distance
        set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
        lappend result [list $inst_name $pin $net_name [format %.1f $distance] $count [format %.0f $arrival]]
    }
    return $result
}

# A buffer beside the tree net's driver takes over the long wire to a macro
# clock pin, so that the tree net keeps a short stub: on the signoff-6
# placement three macro pins hung straight on one leaf net over 70 um, which
# loaded the eight gate copies on that leaf.
proc isolate_pin {iterm driver buffer} {
    global macro_clock_buffers
    if {![info exists macro_clock_buffers]} {
        set macro_clock_buffers 0
    }
    set block [ord::get_db_block]
    set name macro_clock_buffer_$macro_clock_buffers
    incr macro_clock_buffers
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out_net
    $iterm connect $out_net
    lassign [iterm_centre $driver] x y
    place_centred $inst [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
}

# Puts buffers one after another in front of a macro pin, just outside the
# macro's pin edge
proc chain_buffers {inst_name pin buffer count} {
    global macro_clock_buffers
    if {![info exists macro_clock_buffers]} {
        set macro_clock_buffers 0
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    lassign [iterm_centre $iterm] x y
    set box [$inst getBBox]
    set offset [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $offset - [$master getWidth] : [$box xMax] + $offset}]
    for {set index 0} {$index < $count} {incr index} {
        set name macro_clock_buffer_$macro_clock_buffers
        incr macro_clock_buffers
        set net [$iterm getNet]
        set buffer_inst [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        $iterm disconnect
        [$buffer_inst findITerm A] connect $net
        [$buffer_inst findITerm Y] connect $buffer_net
        $iterm connect $buffer_net
        $buffer_inst setLocation $x $y
        $buffer_inst setPlacementStatus PLACED
    }
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The tree builder gives the root net of every clock gate's subtree a
# non-default rule of its own, about 400 rules for this block's cloned gates.
# Only the nets of the main tree, down to its clock gates, keep theirs. Returns
# the number of nets whose rule was taken off.
proc keep_trunk_rules {clock_net} {
    set block [ord::get_db_block]
    set root [$block findNet $clock_net]
    if {$root eq "NULL"} {
        error "no net $clock_net"
    }
    set trunk [dict create]
    foreach net [tree_nets $root] {
        dict set trunk [$net getName] 1
    }
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [dict exists $trunk [$net getName]]} {
            continue
        }
        $net setNonDefaultRule NULL
        incr cleared
    }
    return $cleared
}

# Ungated branch

proc sinks_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Groups of near-equal size, by bisection across the longer side
proc split_into {sinks count} {
    set size [llength $sinks]
    if {$count <= 1 || $size <= 1} {
        return [list $sinks]
    }
    set first [expr {$count / 2}]
    set first_size [expr {max(1, min($size - 1, int(round(double($size) * $first / $count))))}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    return [concat [split_into [lrange $sorted 0 [expr {$first_size - 1}]] $first] \
        [split_into [lrange $sorted $first_size end] [expr {$count - $first}]]]
}

proc place_centred {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Input and output pins of a clock cell
proc clock_cell_pins {master_name} {
    if {[string match ICG* $master_name]} {
        return {CLK GCLK}
    }
    return {A Y}
}

# Drives the sinks ({iterm x y}) from net through one stage for each level.
# A level is {fanout master}, or {fanout master gate} for copies of a clock
# gate, which take the gate's enable and test enable; the first copy is the
# gate itself. Returns the drivers that were made, level by level.
proc build_branch {net sinks levels prefix} {
    global clock_trunk_count
    if {![info exists clock_trunk_count]} {
        set clock_trunk_count 0
    }
    if {[llength $levels] == 0} {
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        return {}
    }
    set block [ord::get_db_block]
    lassign [lindex $levels 0] fanout master_name gate
    set master [[ord::get_db] findMaster $master_name]
    lassign [clock_cell_pins $master_name] input output
    set made {}
    set index 0
    foreach group [split_into $sinks $fanout] {
        if {[llength $group] == 0} {
            continue
        }
        if {$gate ne "" && $index == 0} {
            set inst $gate
            $inst swapMaster $master
            set out_net [[$inst findITerm $output] getNet]
            [$inst findITerm $input] disconnect
        } else {
            set name ${prefix}_$clock_trunk_count
            incr clock_trunk_count
            set inst [odb::dbInst_create $block $master $name]
            set out_net [odb::dbNet_create $block ${name}_net]
            $out_net setSigType CLOCK
            [$inst findITerm $output] connect $out_net
            if {$gate ne ""} {
                foreach pin {ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
            }
        }
        [$inst findITerm $input] connect $net
        place_centred $inst {*}[sinks_centre $group]
        lappend made $inst
        build_branch $out_net $group [lrange $levels 1 end] $prefix
        incr index
    }
    return $made
}

# Clock pins on a net ({iterm x y}), each macro pin left out
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks [list $iterm {*}[iterm_centre $iterm]]
        }
    }
    return $sinks
}

# Flops clocked straight from a net get a leaf buffer for each group of at
# most max_sinks within max_extent um, so that they see the same stage as the
# flops behind a clock gate. Returns the sinks of the net afterwards.
proc group_flops {net max_sinks max_extent prefix} {
    set block [ord::get_db_block]
    set flops {}
    set others {}
    foreach sink [net_sinks $net] {
        if {[string match *DF* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
            lappend flops $sink
        } else {
            lappend others $sink
        }
    }
    if {[llength $flops] == 0} {
        return $others
    }
    set index 0
    foreach group [split_sinks $flops $max_sinks $max_extent] {
        set master_name [expr {[llength $group] > 12 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
        set leaf [odb::dbNet_create $block ${prefix}_${index}_net]
        $leaf setSigType CLOCK
        [$inst findITerm Y] connect $leaf
        [$inst findITerm A] connect $net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $leaf
        }
        place_centred $inst {*}[sinks_centre $group]
        set input [$inst findITerm A]
        lappend others [list $input {*}[iterm_centre $input]]
        incr index
    }
    return $others
}

# Rising arrival at the given fraction of the flops behind a clock port's
# net, split by whether a flop's clock comes through one of the given nets or
# not: {inside inside_count outside outside_count}
proc side_arrivals {port_net tree_net_names fraction} {
    set inside {}
    set outside {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *DF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [clock_source_net $net] top port
        if {$port ne $port_net} {
            continue
        }
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {[$top getName] in $tree_net_names} {
            lappend inside $arrival
        } else {
            lappend outside $arrival
        }
    }
    if {[llength $inside] == 0 || [llength $outside] == 0} {
        error "no flops on one side of the clock tree"
    }
    set result {}
    foreach side [list $inside $outside] {
        set side [lsort -real $side]
        lappend result [lindex $side [expr {int($fraction * ([llength $side] - 1))}]] [llength $side]
    }
    return $result
}

# The net at the top of a clock net's tree, through buffers and clock gates,
# just below the clock port's own net, and that port net: {top port}
proc clock_source_net {net} {
    global clock_source_cache
    set path {}
    set port NULL
    while {$net ne "NULL"} {
        if {[info exists clock_source_cache($net)]} {
            lassign $clock_source_cache($net) top port
            break
        }
        if {[llength [$net getBTerms]] > 0} {
            set port $net
            set top [lindex $path end]
            break
        }
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set top $net
            break
        }
        lassign [clock_cell_pins [[$driver getMaster] getName]] input
        set net [[$driver findITerm $input] getNet]
        set top [lindex $path end]
    }
    foreach entry $path {
        set clock_source_cache($entry) [list $top $port]
    }
    return [list $top $port]
}

# Puts buffers in front of a driver until the latest tenth of the flops on
# its side arrive no earlier than the other side's, less half a buffer's
# delay, and takes the last one back if it overshoots by more than it was
# short. Returns the number of buffers and the two 90th percentiles at the
# end.
proc pad_branch {driver port_net tree_net_names buffer} {
    global clock_source_cache
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    lassign [clock_cell_pins [[$driver getMaster] getName]] input
    set added 0
    set last ""
    while {1} {
        estimate_parasitics -placement
        array unset clock_source_cache
        lassign [side_arrivals $port_net $tree_net_names 0.9] inside_mean inside_count outside_mean outside_count
        if {$last ne "" && $outside_mean - $inside_mean > $inside_mean - $last_outside} {
            lassign $last inst net iterm upper
            $iterm disconnect
            $iterm connect $upper
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr added -1
            estimate_parasitics -placement
            array unset clock_source_cache
            lassign [side_arrivals $port_net $tree_net_names 0.9] inside_mean inside_count outside_mean outside_count
            break
        }
        if {$outside_mean >= $inside_mean - 10.0 || $added >= 12} {
            break
        }
        set name clock_pad_buffer_$added
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set iterm [$driver findITerm $input]
        set upper [$iterm getNet]
        $iterm disconnect
        [$inst findITerm A] connect $upper
        [$inst findITerm Y] connect $net
        $iterm connect $net
        lassign [iterm_centre $iterm] x y
        place_centred $inst [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
        set last [list $inst $net $iterm $upper]
        set last_outside $outside_mean
        incr added
    }
    return [list $added $inside_mean $outside_mean]
}

# Flop clock pins below a clock driver, through clock gates and buffers, as
# timing pins
proc flops_below {inst} {
    set pins {}
    lassign [clock_cell_pins [[$inst getMaster] getName]] input output
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set master_name [[$sink getMaster] getName]
        if {[string match *DF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [sta::find_pin "[$sink getName]/CLK"]
        } elseif {[regexp {^(ICG|BUF)} $master_name]} {
            lappend pins {*}[flops_below $sink]
        }
    }
    return $pins
}

# Mean late rising arrival and worst rising slew over timing pins, in ps
proc pins_arrival {pins} {
    set sum 0.0
    set slew 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {$sum / [llength $pins]}] $slew]
}

# Late arrival at each flop of a clock, as {min mean max} in ps
proc flop_arrival_range {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Late arrival at SS at the given fraction of a clock's flops, in ps
proc flop_arrival_percentile {clock fraction} {
    set values {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    set values [lsort -real $values]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Clock gates of the engine side that hang on a tree buffer above the leaves
# get a leaf stage of their own in front of their clock pin. Returns how many.
proc add_leaf_stages {engine_net_name tree_net_name buffer} {
    global clock_source_cache
    array unset clock_source_cache
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set upper [$iterm getNet]
        lassign [clock_source_net $upper] top port
        if {$top in {"" NULL} || [$top getName] ne $engine_net_name} {
            continue
        }
        set driver [net_driver_iterm $upper]
        if {$driver eq "NULL" || ![regexp "^clkbuf_\\d+_.*${tree_net_name}\$" [[$driver getInst] getName]]} {
            continue
        }
        set name clock_leaf_stage_$added
        set stage [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $iterm disconnect
        [$stage findITerm A] connect $upper
        [$stage findITerm Y] connect $net
        $iterm connect $net
        lassign [iterm_centre $iterm] x y
        place_centred $stage [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
        incr added
    }
    return $added
}

# Distance of an arrival outside a window, in ps
proc window_distance {arrival low high} {
    return [expr {$arrival < $low ? $low - $arrival : ($arrival > $high ? $arrival - $high : 0.0)}]
}

# Drivers whose flops arrive, on average, outside the window step one size
# down or up their family, for a few passes on fresh estimates, and a step
# that leaves a driver further outside is taken back. A driver stays at the
# end of its family, and none steps down while the slew at its flops exceeds
# max_slew. Returns the steps kept.
proc size_into_window {drivers sizes low high passes max_slew} {
    set db [ord::get_db]
    set pinsets [lmap inst $drivers {flops_below $inst}]
    set kept 0
    estimate_parasitics -placement
    for {set pass 0} {$pass < $passes} {incr pass} {
        set moves {}
        foreach inst $drivers pins $pinsets {
            if {[llength $pins] == 0} {
                continue
            }
            lassign [pins_arrival $pins] arrival slew
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0} {
                continue
            }
            set step 0
            if {$arrival < $low && $index > 0 && $slew < $max_slew} {
                set step -1
            } elseif {$arrival > $high && $index < [llength $sizes] - 1} {
                set step 1
            }
            if {$step != 0} {
                lappend moves [list $inst $pins [lindex $sizes $index] [window_distance $arrival $low $high]]
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + $step}]]]
            }
        }
        if {[llength $moves] == 0} {
            break
        }
        estimate_parasitics -placement
        set undone 0
        foreach move $moves {
            lassign $move inst pins before distance
            if {[window_distance [lindex [pins_arrival $pins] 0] $low $high] >= $distance} {
                $inst swapMaster [$db findMaster $before]
                incr undone
            }
        }
        incr kept [expr {[llength $moves] - $undone}]
        if {$undone > 0} {
            estimate_parasitics -placement
        }
        if {$undone == [llength $moves]} {
            break
        }
    }
    return $kept
}

# A driver whose flops arrive earlier than the window gets a buffer in front
# of its clock input, and loses it again where that leaves it further
# outside the window. Pads of each round get their own prefix. Returns the
# buffers kept.
proc pad_early_drivers {drivers buffer low high prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set pads {}
    estimate_parasitics -placement
    foreach inst $drivers {
        set pins [flops_below $inst]
        if {[llength $pins] == 0} {
            continue
        }
        set arrival [lindex [pins_arrival $pins] 0]
        if {$arrival >= $low} {
            continue
        }
        lassign [clock_cell_pins [[$inst getMaster] getName]] input
        set iterm [$inst findITerm $input]
        set upper [$iterm getNet]
        set name ${prefix}_[llength $pads]
        set pad [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $iterm disconnect
        [$pad findITerm A] connect $upper
        [$pad findITerm Y] connect $net
        $iterm connect $net
        lassign [iterm_centre $iterm] x y
        place_centred $pad [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
        lappend pads [list $pad $iterm $upper $pins [window_distance $arrival $low $high]]
    }
    estimate_parasitics -placement
    set kept 0
    foreach entry $pads {
        lassign $entry pad iterm upper pins distance
        if {[window_distance [lindex [pins_arrival $pins] 0] $low $high] < $distance} {
            incr kept
            continue
        }
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $upper
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
    }
    if {$kept < [llength $pads]} {
        estimate_parasitics -placement
    }
    return $kept
}

# The builder's last-level buffers move to the centre of the leaves that they
# drive: on the signoff-6 placement it set two of them 80 um and 100 um from
# their leaves, beside the cache macros that cover their region. Moving the
# levels above as well raised the mean arrival by 16 ps, since it undoes the
# equal lengths of the builder's H-tree. Returns the buffers moved.
proc centre_tree_buffers {tree_net_name} {
    set block [ord::get_db_block]
    set levels [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^clkbuf_(\\d+)_.*${tree_net_name}\$" [$inst getName] -> level] && $level > 0} {
            dict lappend levels $level $inst
        }
    }
    set moved 0
    foreach level [lrange [lsort -integer -decreasing [dict keys $levels]] 0 0] {
        foreach inst [dict get $levels $level] {
            set sinks {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks [list $iterm {*}[iterm_centre $iterm]]
                }
            }
            place_centred $inst {*}[sinks_centre $sinks]
            incr moved
        }
    }
    return $moved
}
