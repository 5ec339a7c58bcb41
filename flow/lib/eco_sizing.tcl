# Setup repair by sizing on a routed block's extracted parasitics
#
# The resizer's repair_timing drops the parasitics of each net that it
# changes and then times that net as if it had no wire: on signoff-8's route
# it read +17.1 ps after resizing five cells, and the block extracted after
# the ECO read -25.9 ps on the same path. replace_cell keeps every net's
# parasitics from the SPEF and only changes the pin capacitances, so each
# trial below is timed on the routed wires.
#
# Each move takes the worst setup path, tries the next drive strength and
# the SLVT twin of the cells with the largest stage delays on it, and keeps
# the trial that gains the most at that path's endpoint, as long as no other
# endpoint drops below the path's slack. Returns {moves slack}.

# Cell masters of the same function, by drive strength, in the flow's Vt
# flavours and not marked dont_use: {name drive vt}
proc sizing_family {master} {
    global vt_plan
    if {![regexp {^(.+?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive suffix vt]} {
        return {}
    }
    set family {}
    foreach cell [get_lib_cells ${base}x*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {[ \\[ ] \\]} $base]x(\\d+(?:p\\d+)?)(f?)_ASAP7_75t_(\[A-Z\]+)\$" $name -> d s v]} {
            continue
        }
        if {$v ni $vt_plan || [get_property $cell dont_use]} {
            continue
        }
        lappend family [list $name [string map {p .} $d] $v]
    }
    return [lsort -unique -index 0 $family]
}

# The trials for one cell: its SLVT twin, and the next drive in its own and
# in the SLVT flavour
proc sizing_trials {master} {
    if {![regexp {^(.+?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive suffix vt]} {
        return {}
    }
    set drive [string map {p .} $drive]
    set trials {}
    set family [sizing_family $master]
    foreach flavour [lsort -unique [list $vt SL]] {
        set next ""
        set next_drive 1e9
        foreach entry $family {
            lassign $entry name d v
            if {$v ne $flavour} continue
            if {$d == $drive && $v ne $vt && $name ne $master} {
                lappend trials $name
            } elseif {$d > $drive && $d < $next_drive} {
                set next $name
                set next_drive $d
            }
        }
        if {$next ne ""} {
            lappend trials $next
        }
    }
    return [lsort -unique $trials]
}

proc worst_setup_path {} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc size_for_setup {margin max_moves {stages 8}} {
    set moves 0
    set tabu [dict create]
    while {$moves < $max_moves} {
        set path [worst_setup_path]
        if {$path eq ""} {
            error "no setup path to repair"
        }
        set slack [get_property $path slack]
        if {$slack >= $margin} {
            break
        }
        set endpoint [get_property $path endpoint]
        # Stage delay of each combinational cell on the path: from its input
        # pin on the path to the next cell's input pin.
        set points [get_property $path points]
        set cells {}
        for {set i 1} {$i + 1 < [llength $points]} {incr i 2} {
            set in [lindex $points $i]
            set out [lindex $points [expr {$i + 1}]]
            set inst [get_cells -of_objects [get_property $out pin]]
            if {[get_full_name $inst] ne [get_full_name [get_cells -of_objects [get_property $in pin]]]} {
                continue
            }
            set next [lindex $points [expr {$i + 2}]]
            set end [expr {$next eq "" ? [get_property $out arrival] : [get_property $next arrival]}]
            set master [get_property $inst ref_name]
            if {[regexp {^(S?DF|DHL|DLL|ICG|TIE)} $master]} {
                continue
            }
            lappend cells [list $inst $master [expr {$end - [get_property $in arrival]}]]
        }
        set cells [lrange [lsort -real -decreasing -index 2 $cells] 0 [expr {$stages - 1}]]
        set best ""
        set best_slack $slack
        foreach entry $cells {
            lassign $entry inst master
            foreach trial [sizing_trials $master] {
                if {[dict exists $tabu "[get_full_name $inst] $trial"]} continue
                replace_cell $inst $trial
                set trial_slack [get_property $endpoint slack_max]
                replace_cell $inst $master
                if {$trial_slack > $best_slack + 0.05} {
                    set best [list $inst $master $trial]
                    set best_slack $trial_slack
                }
            }
        }
        if {$best eq ""} {
            puts [format "eco: no sizing trial gains at %s (%.1f ps)" [get_full_name $endpoint] $slack]
            break
        }
        lassign $best inst master trial
        replace_cell $inst $trial
        set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {$wns < $slack - 0.05} {
            # Another endpoint fell below this path's slack.
            replace_cell $inst $master
            dict set tabu "[get_full_name $inst] $trial" 1
            continue
        }
        incr moves
        puts [format "eco: %s %s -> %s, %s %.1f -> %.1f ps" [get_full_name $inst] $master $trial \
            [get_full_name $endpoint] $slack $best_slack]
    }
    set path [worst_setup_path]
    return [list $moves [get_property $path slack]]
}
