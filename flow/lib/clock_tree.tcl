# Clock tree helpers: macro clock pins taken off the tree builder and hung on
# the register tree, and the tree's nets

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
