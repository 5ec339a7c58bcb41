# Clock arrival of l2p by sink type at SS and FF, with skew and insertion delay

source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/timing.tcl

set layout $::env(LAYOUT)
set report_file $::env(REPORT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set scene_names {SS FF}
set skew_max 80.0
set insertion_max 350.0
if {![file exists $layout]} {
    error "no layout $layout"
}

# Session
read_db $layout
read_libraries $scene_names
set ::clock_tree_built 1
read_flow_constraints $sdc
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session's time unit is not 1 ps"
}

# Parasitics
# SPEF is a list of corner and file pairs, such as "SS slow.spef FF fast.spef".
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef_files [dict create {*}$::env(SPEF)]
    foreach scene $scene_names {
        if {![dict exists $spef_files $scene]} {
            error "SPEF names no file for corner $scene"
        }
        read_spef -corner $scene [dict get $spef_files $scene]
    }
    set parasitics "SPEF ($::env(SPEF))"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Changes to the clock for the check's bad case
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    source $::env(CLOCK_CASE)
}

# Clock sinks
# Each is {group pin}, where the group is "flops", "clock gates" or the SRAM
# clock pin's own name.
set sinks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] in {clk rclk wclk}} {
                lappend pins [$mterm getName]
            }
        }
        if {[llength $pins] == 0} {
            error "macro [$inst getName] ($master_name) has no clk, rclk or wclk pin"
        }
        set group macro
    } elseif {[regexp {^ICG} $master_name]} {
        set pins CLK
        set group "clock gates"
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
        set pins CLK
        set group flops
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        error "instance [$inst getName] of $master_name has a CLK pin but is no known sink"
    } else {
        continue
    }
    foreach pin_name $pins {
        set pin [sta::find_pin "[$inst getName]/$pin_name"]
        if {$pin eq "NULL"} {
            error "no timing pin for [$inst getName]/$pin_name"
        }
        lappend sinks [list [expr {$group eq "macro" ? [get_full_name $pin] : $group}] $pin]
    }
}

# Every net of the clock network, from the sinks back through buffers,
# inverters and clock gates to the clock ports, must be in the SPEF. Nets that
# only leave the block's logic, such as unused SRAM outputs, need not be.
if {[info exists spef_files]} {
    set clock_drivers {}
    set visited {}
    set pending {}
    foreach sink $sinks {
        lappend pending [[sta::sta_to_db_pin [lindex $sink 1]] getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend clock_drivers [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend clock_drivers "[$inst getName]/[[$iterm getMTerm] getName]"
            set master_name [[$inst getMaster] getName]
            if {[regexp {^ICG} $master_name]} {
                lappend pending [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                lappend pending [[$inst findITerm A] getNet]
            }
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "parasitic annotation report not understood: $annotation"
    }
    set missing {}
    foreach line [split $annotation "\n"] {
        if {[string trim $line] in $clock_drivers} {
            lappend missing [string trim $line]
        }
    }
    if {[llength $missing] > 0} {
        error "the SPEF leaves [llength $missing] of [llength $clock_drivers] clock network drivers\
            unannotated, among them [lrange $missing 0 4]"
    }
    puts "  SPEF annotates all [llength $clock_drivers] clock network drivers ($unannotated other drivers unannotated)"
}

# Arrivals
# report_arrival gives the early and late arrival of the rising pin for each
# clock edge, at one scene. Each sink must show exactly one clock.
set unclocked {}
set arrivals [dict create]
foreach sink $sinks {
    lassign $sink group pin
    set name [get_full_name $pin]
    foreach scene $scene_names {
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 3 $pin
        set text [sta::redirect_string_end]
        set found [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f } $text]
        set clocked {}
        foreach {line clock early late} $found {
            if {$early ne "---"} {
                lappend clocked $clock $early $late
            }
        }
        if {[llength $clocked] == 0} {
            lappend unclocked "$name at $scene"
            continue
        }
        if {[llength $clocked] > 3} {
            error "$name is clocked by more than one clock: $text"
        }
        lassign $clocked clock early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "arrival of $name not understood: $text"
        }
        dict lappend arrivals [list $clock $group] [list $scene $name $early $late]
    }
}
if {[llength $unclocked] > 0} {
    puts "no clock arrival at [llength $unclocked] sinks, among them:"
    foreach entry [lrange $unclocked 0 9] {
        puts "  $entry"
    }
}

# Table
set report [open $report_file w]
puts $report "Clock arrival at the sinks of $design ([file tail $layout], parasitics $parasitics), in ps."
puts $report "Early and late arrivals carry the early and late derates of $sdc.\n"
set header [format "%-8s %-34s %6s" clock sinks count]
foreach scene $scene_names {
    append header [format " %13s %13s %13s %13s" "$scene early min" "$scene early max" "$scene late min" "$scene late max"]
}
puts $report $header
set failures {}
set results {}
proc judge {ok name value limit note} {
    global failures results
    set line [format "%-34s %10s   limit %-10s %s%s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}] $note]
    puts $line
    lappend results $line
    if {!$ok} {
        lappend failures $name
    }
}

set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach clock $clocks {
    set groups [dict create]
    dict for {key entries} $arrivals {
        if {[lindex $key 0] eq $clock} {
            dict set groups [lindex $key 1] $entries
        }
    }
    set ordered [lsort [dict keys $groups]]
    foreach first {"clock gates" flops} {
        if {[set at [lsearch -exact $ordered $first]] >= 0} {
            set ordered [linsert [lreplace $ordered $at $at] 0 $first]
        }
    }

    # Extremes of flops and SRAM pins by scene: early and late, least and most
    set extremes [dict create]
    set middles [dict create]
    foreach group $ordered {
        set line [format "%-8s %-34s %6d" $clock $group [expr {[llength [dict get $groups $group]] / [llength $scene_names]}]]
        foreach scene $scene_names {
            set early_values {}
            set late_values {}
            foreach entry [dict get $groups $group] {
                lassign $entry entry_scene name early late
                if {$entry_scene ne $scene} {
                    continue
                }
                lappend early_values $early
                lappend late_values $late
                if {$group eq "flops"} {
                    dict lappend middles $scene [expr {($early + $late) / 2.0}]
                }
                if {$group eq "clock gates"} {
                    continue
                }
                foreach kind {early late} value [list $early $late] {
                    set key "$scene $kind"
                    if {![dict exists $extremes $key]} {
                        dict set extremes $key [list $value $name $value $name]
                    }
                    lassign [dict get $extremes $key] least least_name most most_name
                    if {$value < $least} {
                        set least $value
                        set least_name $name
                    }
                    if {$value > $most} {
                        set most $value
                        set most_name $name
                    }
                    dict set extremes $key [list $least $least_name $most $most_name]
                }
            }
            append line [format " %13.1f %13.1f %13.1f %13.1f" [tcl::mathfunc::min {*}$early_values] \
                [tcl::mathfunc::max {*}$early_values] [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values]]
        }
        puts $report $line
    }

    # Skew and insertion delay over flops and SRAM pins. Skew is taken within
    # one scene and one derate. Late against early is printed as well, for it
    # also counts the derates' own spread.
    set skew ""
    set insertion ""
    foreach key [dict keys $extremes] {
        lassign [dict get $extremes $key] least least_name most most_name
        if {$skew eq "" || $most - $least > $skew} {
            set skew [expr {$most - $least}]
            set skew_note " ($key, earliest $least_name, latest $most_name)"
        }
        if {[lindex $key 1] eq "late" && ($insertion eq "" || $most > $insertion)} {
            set insertion $most
            set insertion_note " ([lindex $key 0], $most_name)"
        }
    }
    foreach scene $scene_names {
        set early_least [lindex [dict get $extremes "$scene early"] 0]
        set late_most [lindex [dict get $extremes "$scene late"] 2]
        puts $report [format "%-8s late max less early min at %s: %.1f ps" $clock $scene [expr {$late_most - $early_least}]]
    }

    # The port budgets count from the flops' mean arrival, midway between early and late.
    foreach scene $scene_names {
        if {[dict exists $middles $scene]} {
            set values [dict get $middles $scene]
            puts $report [format "%-8s mean arrival at the flops at %s: %.1f ps" $clock $scene \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
    }
    judge [expr {$skew <= $skew_max}] "$clock skew (ps)" [format %.1f $skew] "<= $skew_max" $skew_note
    judge [expr {$insertion <= $insertion_max}] "$clock insertion delay (ps)" [format %.1f $insertion] "<= $insertion_max" $insertion_note
}
foreach clock {clk reg_clk} {
    if {$clock ni $clocks} {
        judge 0 "$clock sinks" 0 "> 0" ""
    }
}
judge [expr {[llength $unclocked] == 0}] "sinks without a clock" [llength $unclocked] 0 ""

# Results, also in the report
set verdict [expr {[llength $failures] > 0 ? "clock-report: FAIL ([join $failures {, }])" : "clock-report: PASS"}]
puts $report "\nResults against the limits, with skew taken within one corner and one derate:\n"
puts $report [join $results "\n"]
puts $report $verdict

puts $report "\nThe timer's own latency report, over all of each clock's registers, for comparison:"
close $report
foreach scene $scene_names {
    set report [open $report_file a]
    puts $report "\nAt $scene:"
    close $report
    report_clock_latency -scenes $scene >> $report_file
}

puts $verdict
if {[llength $failures] > 0} {
    exit 1
}
