# Clock gate cloning by sink location

# Splits every clock gate whose output drives more than max_sinks pins, or
# pins spread over more than max_extent um (width plus height), into copies,
# one for each cluster, placed at the cluster's centre. Gates whose names
# match a pattern of keep are left whole. The original keeps the first
# cluster. Every copy takes the
# gate's clock, enable and test enable, so the function is unchanged. Gates
# are split from the deepest up, so that a gate that clocks other gates sees
# their copies. The caller legalizes. Returns {gate sinks copies} for each
# gate that was split.
proc clone_clock_gates {max_sinks max_extent keep} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        set kept 0
        foreach pattern $keep {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {!$kept && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [list $inst [clock_gate_depth $inst]]
        }
    }

    set result {}
    foreach entry [lsort -integer -decreasing -index 1 $gates] {
        set gate [lindex $entry 0]
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output && [$iterm isInputSignal]} {
                lappend sinks [list $iterm {*}[iterm_centre $iterm]]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            error "clock gate [$gate getName] drives a port"
        }
        set clusters [split_sinks $sinks $max_sinks $max_extent]
        if {[llength $clusters] == 1} {
            continue
        }
        set index 0
        foreach cluster $clusters {
            if {$index == 0} {
                set copy $gate
                set copy_net $net
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
                set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
                $copy_net setSigType [$net getSigType]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$copy findITerm GCLK] connect $copy_net
                foreach sink $cluster {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
            }
            place_at_centre $copy $cluster
            incr index
        }
        lappend result [list [$gate getName] [llength $sinks] [llength $clusters]]
    }
    return $result
}

# Number of clock gates above a gate, through buffers
proc clock_gate_depth {gate} {
    set depth 0
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            incr depth
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $depth
}

# Clusters of at most max_sinks pins within max_extent um, by bisection
# across the longer side of each group's box. Each cut is placed so that both
# halves need the same number of clusters, which keeps them near equal in
# size.
proc split_sinks {sinks max_sinks max_extent} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$count <= $max_sinks && ($extent <= $max_extent || $count == 1)} {
        return [list $sinks]
    }
    set clusters [expr {max(2, ($count + $max_sinks - 1) / $max_sinks)}]
    set first_count [expr {int(round(double($count) * ($clusters / 2) / $clusters))}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]] $max_sinks $max_extent] \
        [split_sinks [lrange $sorted $first_count end] $max_sinks $max_extent]]
}

# Each clock gate gets the size whose delay into its own load comes nearest
# that of the others, from placement estimates at SS (runs cts-7 and cts-8):
# ICGx5 for more than 8 flops (45 to 49 ps) and ICGx2 for up to 8 (39 to
# 46 ps). ICGx1 matched the delay with up to 4 flops but drove their clock
# pins at up to 104 ps of slew.
proc size_clock_gates {keep} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sized 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set kept 0
        foreach pattern $keep {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        set size [expr {$sinks > 8 ? 5 : 2}]
        $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_SL]
        incr sized
    }
    return $sized
}

proc place_at_centre {inst cluster} {
    set x 0
    set y 0
    foreach sink $cluster {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $cluster]
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
