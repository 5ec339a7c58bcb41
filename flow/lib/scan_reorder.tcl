# Scan chains reordered on the built clock tree. Needs the procedures of
# scan_chains.tcl and floorplan.tcl.

# The scan loads behind a net, through buffers: SI pins of scan flops and the
# A pins of the chains' output gates, as iterms. Repair before the tree may
# have put buffers between a flop's QN and the next flop's SI.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || \
                    ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
                lappend loads $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $loads
}

# Flops of one chain in shift order, traced from its scan_in port, as
# instances
proc chain_members {block chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan chain $chain has [llength $loads] scan loads behind net [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[$inst getName] eq "scan_out_gate_$chain"} {
            return $members
        }
        if {[string match scan_out_gate_* [$inst getName]]} {
            error "scan chain $chain ends at [$inst getName]"
        }
        lappend members $inst
        if {[llength $members] > 100000} {
            error "scan chain $chain loops"
        }
        set net [[$inst findITerm QN] getNet]
    }
}

# Removes buffers left without loads, and the buffers that fed only them
proc remove_dead_buffers {nets} {
    set removed 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[$net isSpecial]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || \
                ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend nets $input
        }
    }
    return $removed
}

# Greedy nearest-neighbour order of entries {x y payload} from a start point
proc nearest_order {entries x y} {
    set ordered {}
    while {[llength $entries] > 0} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $entries $best]
        set entries [lreplace $entries $best $best]
        lappend ordered $entry
        lassign $entry x y
    }
    return $ordered
}

# Reorders each chain, once the tree is built, so that flops on one leaf net
# of the tree follow each other. Chains keep their flops, their length and
# their ends' ports; a synchronizer's two stages stay together. Between flops
# of one leaf net the shift path sees almost no skew, where neighbours on
# different leaves, or behind different clock gates, needed a hold buffer on
# most scan inputs (8,362 HB cells after the tree of run cts-3, 6,646 of them
# on SI pins). Leaves are visited nearest first from the chain's first flop,
# and the flops of a leaf nearest first. Each SI goes straight onto its new
# predecessor's QN net, and buffers that fed only old shift paths go. Returns
# the number of shift paths within one leaf before and after, and the number
# of buffers removed.
proc reorder_scan_chains {count report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    puts $report [format "%-6s %-8s %7s %10s %12s %12s  %s" chain clock flops "wire um" "same leaf" "before" "first, last"]
    set before_total 0
    set after_total 0
    set removed 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [chain_members $block $chain]
        set gate [$block findInst scan_out_gate_$chain]

        # Units of one flop, or a synchronizer's two stages, by leaf net
        set leaves [dict create]
        set before 0
        set previous_leaf ""
        for {set index 0} {$index < [llength $members]} {incr index} {
            set inst [lindex $members $index]
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf eq $previous_leaf} {
                incr before
            }
            set previous_leaf $leaf
            set unit [list $inst]
            if {[string match {*_sync.stage1$*} [$inst getName]]} {
                incr index
                set second [lindex $members $index]
                if {[[$second findITerm CLK] getNet] eq $leaf} {
                    incr before
                }
                set previous_leaf [[$second findITerm CLK] getNet]
                lappend unit $second
            }
            lassign [$inst getLocation] x y
            dict lappend leaves [$leaf getName] [list $x $y $unit]
        }

        # Leaves by their centres, nearest first from the first flop
        set centres {}
        dict for {leaf units} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach unit $units {
                set sum_x [expr {$sum_x + [lindex $unit 0]}]
                set sum_y [expr {$sum_y + [lindex $unit 1]}]
            }
            lappend centres [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}] $leaf]
        }
        lassign [[lindex $members 0] getLocation] x y
        set order {}
        foreach centre [nearest_order $centres $x $y] {
            foreach unit [nearest_order [dict get $leaves [lindex $centre 2]] $x $y] {
                lappend order {*}[lindex $unit 2]
                lassign $unit x y
            }
        }
        if {[llength $order] != [llength $members]} {
            error "scan chain $chain: [llength $order] flops reordered of [llength $members]"
        }

        # Reconnect: scan_in to the first SI, each QN to the next SI, the last
        # QN to the output gate
        set wire 0.0
        set last_x ""
        set after 0
        set previous_leaf ""
        set previous [[[lindex $members 0] findITerm SI] getNet]
        set left {}
        foreach iterm [concat [lmap inst $order {$inst findITerm SI}] [list [$gate findITerm A]]] {
            lappend left [$iterm getNet]
            $iterm disconnect
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf eq $previous_leaf} {
                incr after
            }
            set previous_leaf $leaf
            lassign [$inst getLocation] x y
            if {$last_x ne ""} {
                set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
        }
        [$gate findITerm A] connect $previous
        incr removed [remove_dead_buffers $left]
        $gate setLocation $last_x $last_y

        set clock [clock_root [[[lindex $order 0] findITerm CLK] getNet]]
        puts $report [format "%-6d %-8s %7d %10.0f %12d %12d  %s, %s" $chain $clock [llength $order] [to_um $wire] \
            $after $before [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr before_total $before
        incr after_total $after
    }
    puts $report "buffers removed from the old shift paths: $removed"
    close $report
    return [list $before_total $after_total $removed]
}
