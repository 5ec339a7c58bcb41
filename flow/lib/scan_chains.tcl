# Scan chains stitched by location

# Net that drives a pin, or the port name when a port drives it
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {net} {
    global clock_root_cache
    set start [$net getName]
    if {[info exists clock_root_cache($start)]} {
        return $clock_root_cache($start)
    }
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            set root $driver
            break
        }
        if {$kind eq "none"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$root eq ""} {
        error "no clock port found behind net $start"
    }
    set clock_root_cache($start) $root
    return $root
}

# The flop whose D a synchronizer's first stage feeds, through buffers and
# inverters. Synthesis may merge the second stage with a register of the same
# value, so it is found by connection, not by name.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        error "synchronizer stage [$first getName] feeds [llength $found] flops"
    }
    return [lindex $found 0]
}

# Serpentine order over bands of the given height, west to east in even bands
# and east to west in odd ones. Each entry is {x y payload}.
proc serpentine {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $entry]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch chains for each clock of the plan, a list of {clock chain count}
# pairs in chain order. Chains of one clock take equal shares of its flops in
# serpentine order. A synchronizer's two stages stay together, first stage
# ahead, so that its first stage feeds only its second stage in either mode
# and never ends a chain.
proc stitch_scan_chains {plan gate_master report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set gate [$db findMaster $gate_master]
    if {$gate eq "NULL"} {
        error "no master $gate_master"
    }

    # Flops by clock
    set flops_by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        set clock [clock_root $clock_net]
        dict lappend flops_by_clock $clock $inst
    }
    dict for {clock flops} $flops_by_clock {
        if {![dict exists $plan $clock]} {
            error "[llength $flops] flops on $clock, which has no chains in the plan"
        }
    }

    set report [open $report_file w]
    puts $report [format "%-6s %-8s %7s %10s  %s" chain clock flops "wire um" "first, last"]
    set chain 0
    foreach {clock count} $plan {
        if {![dict exists $flops_by_clock $clock]} {
            error "no flops on $clock"
        }
        set flops [dict get $flops_by_clock $clock]

        # Units of one flop, or a synchronizer's two stages
        set paired {}
        set units {}
        set x_min 1e30
        set y_min 1e30
        set x_max -1e30
        set y_max -1e30
        foreach inst $flops {
            if {[string match {*_sync.stage1$*} [$inst getName]]} {
                set second [second_stage $inst]
                if {[lsearch -exact $flops $second] < 0} {
                    error "[$inst getName] and its second stage are on different clocks"
                }
                lappend paired [$second getName]
                set members [list $inst $second]
            } else {
                set members [list $inst]
            }
            lassign [$inst getLocation] x y
            set x [to_um $x]
            set y [to_um $y]
            set x_min [expr {min($x_min, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set x_max [expr {max($x_max, $x)}]
            set y_max [expr {max($y_max, $y)}]
            lappend units [list $x $y $members]
        }
        set units [lmap unit $units {
            if {[[lindex $unit 2 0] getName] in $paired} continue
            set unit
        }]

        # Band height near the mean spacing of the flops, so that steps along
        # and across a band are alike
        set area [expr {max(1.0, ($x_max - $x_min) * ($y_max - $y_min))}]
        set band [expr {max(0.27, 0.27 * round(sqrt($area / [llength $flops]) / 0.27))}]
        set ordered [serpentine $units $band]

        # Equal shares, cut only between units
        set total [llength $flops]
        set taken 0
        set index 0
        for {set k 0} {$k < $count} {incr k} {
            set target [expr {round(double($total) * ($k + 1) / $count)}]
            set members {}
            while {$index < [llength $ordered] && ($taken < $target || $k == $count - 1)} {
                set unit_members [lindex $ordered $index 2]
                lappend members {*}$unit_members
                incr taken [llength $unit_members]
                incr index
            }
            set wire [connect_chain $block $chain $members $scan_enable $gate]
            puts $report [format "%-6d %-8s %7d %10.0f  %s, %s" $chain $clock [llength $members] $wire \
                [[lindex $members 0] getName] [[lindex $members end] getName]]
            incr chain
        }
    }
    close $report
    return $chain
}

# One chain: scan_in[chain] to the first SI, each QN to the next SI, and the
# last QN to scan_out[chain] through an AND with scan_en, so the output is
# constant in operation.
proc connect_chain {block chain members scan_enable gate} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan_in or scan_out port for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }

    set wire 0.0
    set last_x ""
    set step 0
    foreach inst $members {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$step"]
            $output connect $previous
        }
        lassign [$inst getLocation] x y
        if {$last_x ne ""} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        incr step
    }

    # Output gate, replacing the tie that drove the port
    set port_net [$scan_out getNet]
    lassign [net_driver $port_net] kind driver
    if {$kind eq "pin"} {
        set tie_inst [$driver getInst]
        set tie_master [[$tie_inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $tie_master]} {
            error "scan_out\[$chain\] is driven by [$tie_inst getName] ($tie_master), not by a tie"
        }
        odb::dbInst_destroy $tie_inst
    }
    set and_inst [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    [$and_inst findITerm A] connect $previous
    [$and_inst findITerm B] connect $scan_enable
    [$and_inst findITerm Y] connect $port_net
    $and_inst setLocation $last_x $last_y
    $and_inst setPlacementStatus PLACED
    return [to_um $wire]
}

# A buffer between each chain's output gate and its scan_out port, beside the
# port. buffer_ports leaves these outputs alone, since scan_en's case analysis
# holds them constant in operation.
proc buffer_scan_outputs {count master} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $master]
    if {$buffer eq "NULL"} {
        error "no master $master for the scan output buffers"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set gate [$block findInst scan_out_gate_$chain]
        if {$port eq "NULL" || $gate eq "NULL"} {
            error "no scan_out port or output gate for chain $chain"
        }
        set port_net [$port getNet]
        set output [$gate findITerm Y]
        if {[$output getNet] ne $port_net} {
            error "scan_out\[$chain\] is not driven by scan_out_gate_$chain"
        }
        set inner [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
        $output disconnect
        $output connect $inner
        set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $port_net
        set box [$port getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Walk every chain from its scan_in port and count its flops, so that a chain
# that branches, loops or misses its scan_out port stops the run. Only SI pins
# and the output gates count as chain loads, as the chains hold no buffers yet.
proc trace_scan_chains {count} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set next {}
            foreach iterm [$net getITerms] {
                set name [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {($name eq "SI" && [string match SDF* [[$inst getMaster] getName]]) || \
                        ($name eq "A" && [string match scan_out_gate_* [$inst getName]])} {
                    lappend next $inst
                }
            }
            if {[llength $next] != 1} {
                error "scan chain $chain has [llength $next] loads on net [$net getName] after $length flops"
            }
            set inst [lindex $next 0]
            if {[$inst getName] eq "scan_out_gate_$chain"} {
                break
            }
            if {[string match scan_out_gate_* [$inst getName]]} {
                error "scan chain $chain ends at [$inst getName]"
            }
            incr length
            if {$length > 100000} {
                error "scan chain $chain loops"
            }
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths $length
    }
    return $lengths
}

# A buffer between scan_en and all of its loads, beside the port. buffer_ports
# leaves scan_en alone, since the functional case analysis holds it at 0, and
# the repair of its fanout then left two scan enables on the port's own net.
proc buffer_scan_enable {master} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $master]
    set port [$block findBTerm scan_en]
    if {$buffer eq "NULL" || $port eq "NULL"} {
        error "no master $master or no scan_en port for the scan enable buffer"
    }
    set port_net [$port getNet]
    set inner [odb::dbNet_create $block "scan_en_buffered"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set inst [odb::dbInst_create $block $buffer "scan_en_buffer"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $inner
    set box [$port getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
}
