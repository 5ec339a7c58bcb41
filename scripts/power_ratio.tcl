# Idle-to-load standard-cell power ratio from the workload's idle and load windows

source flow/l2p/setup.tcl
source flow/lib/libraries.tcl

set layout $::env(LAYOUT)
set activity_dir $::env(ACTIVITY)
set scope $::env(SCOPE)
set limit_pct $::env(LIMIT_PCT)
set annotated_min_pct 95.0

foreach file [list $layout $::env(WINDOWS)] {
    if {![file readable $file]} {
        error "power ratio: $file is missing"
    }
}

# Windows, one line each: name, start and end in ns
set windows {}
set input [open $::env(WINDOWS)]
foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\w+)\s+([0-9.]+)\s+([0-9.]+)$} [string trim $line] match name from_ns to_ns] || $to_ns <= $from_ns} {
        error "power ratio: window line '$line' not understood"
    }
    dict set windows $name [list $from_ns $to_ns]
}
close $input
foreach name {load idle} {
    if {![dict exists $windows $name]} {
        error "power ratio: no $name window in $::env(WINDOWS)"
    }
}

# Database, libraries and constraints
set_thread_count $::env(THREADS)
read_libraries TT
read_db $layout
read_sdc constraints/l2p_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        error "power ratio: $::env(SPEF) is missing"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Activity of one window
# Each dump runs from time 0 to one edge of a window, because the simulator's
# SAIF counts from time 0 wherever the dump starts, and it counts a rise at
# time 0 for every bit that starts at 1. The window's counts are the
# difference of its two dumps, which cancels both.
proc read_dump {file} {
    if {![file readable $file]} {
        error "power ratio: dump $file is missing"
    }
    set input [open $file]
    set lines [split [read $input] "\n"]
    close $input
    return $lines
}

proc dump_end_ps {lines file} {
    set timescale ""
    foreach line [lrange $lines 0 20] {
        regexp {^\(TIMESCALE\s+(\S+)\)} $line match timescale
        if {[regexp {^\(DURATION\s+(\d+)\)} $line match duration]} {
            if {$timescale ne "1ps"} {
                error "power ratio: $file has a timescale of '$timescale', not 1ps"
            }
            return $duration
        }
    }
    error "power ratio: $file has no duration"
}

proc window_activity {name from_ns to_ns output} {
    global activity_dir
    set early_file [file join $activity_dir to_$from_ns.saif]
    set late_file [file join $activity_dir to_$to_ns.saif]
    set early [read_dump $early_file]
    set late [read_dump $late_file]
    foreach lines [list $early $late] file [list $early_file $late_file] time_ns [list $from_ns $to_ns] {
        set end_ps [dump_end_ps $lines $file]
        if {abs($end_ps - round($time_ns * 1000.0)) > 1} {
            error "power ratio: $file ends at $end_ps ps, not at $time_ns ns"
        }
    }
    if {[llength $early] != [llength $late]} {
        error "power ratio: the dumps of the $name window hold different signals"
    }

    set format " (T0 %ld) (T1 %ld) (TZ %ld) (TX %ld) (TB %ld) (TC %ld))"
    set length_ps [expr {round(($to_ns - $from_ns) * 1000.0)}]
    set file [open $output w]
    foreach first $early second $late {
        set index [string first " (T0 " $second]
        if {$index > 0} {
            set signal [string range $second 0 [expr {$index - 1}]]
            if {[scan [string range $second $index end] $format t0 t1 tz tx tb tc] != 6 ||
                [string range $first 0 [expr {$index - 1}]] ne $signal ||
                [scan [string range $first $index end] $format early_t0 early_t1 early_tz early_tx early_tb early_tc] != 6} {
                error "power ratio: the dumps of the $name window differ at '[string trim $second]'"
            }
            set counts [list [expr {$t0 - $early_t0}] [expr {$t1 - $early_t1}] [expr {$tz - $early_tz}] \
                [expr {$tx - $early_tx}] [expr {$tb - $early_tb}] [expr {$tc - $early_tc}]]
            if {[tcl::mathfunc::min {*}$counts] < 0} {
                error "power ratio: a count of '[string trim $signal]' falls between the dumps of the $name window"
            }
            puts $file "$signal [format {(T0 %ld) (T1 %ld) (TZ %ld) (TX %ld) (TB %ld) (TC %ld))} {*}$counts]"
        } elseif {[string match "(DURATION *" $second]} {
            puts $file "(DURATION $length_ps)"
        } elseif {$first eq $second} {
            puts $file $second
        } else {
            error "power ratio: the dumps of the $name window differ at '[string trim $second]'"
        }
    }
    close $file
}

# Share of pins with annotated activity, from the annotation report
proc annotated_pct {} {
    utl::teeStringBegin
    report_activity_annotation
    set text [utl::teeStringEnd]
    set annotated 0
    set unannotated 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] match origin count]} {
            if {$origin eq "unannotated"} {
                incr unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    if {$annotated + $unannotated == 0} {
        error "power ratio: the annotation report counts no pins"
    }
    return [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

# Power of each window
# design_power gives internal, switching, leakage and total for the design and
# then for the sequential, combinational, clock, macro and pad groups, in W.
# Standard-cell power is the total less the macros, and its internal,
# switching and leakage parts are reported alongside.
set failures {}
set rows {}
set kind_rows {}
foreach name {load idle} {
    lassign [dict get $windows $name] from_ns to_ns
    set saif [file join [file dirname $::env(REPORT)] window_$name.saif]
    window_activity $name $from_ns $to_ns $saif
    read_saif -scope $scope $saif
    set annotated [annotated_pct]
    if {$annotated < $annotated_min_pct} {
        lappend failures [format "%s window: activity of %.1f%% of the pins, %.0f%% needed" $name $annotated $annotated_min_pct]
    }

    set figures [sta::design_power [sta::cmd_scene]]
    set groups {}
    foreach {group start} {total 0 sequential 4 combinational 8 clock 12 macro 16} {
        dict set groups $group [expr {1000.0 * [lindex $figures [expr {$start + 3}]]}]
    }
    set cells [expr {[dict get $groups total] - [dict get $groups macro]}]
    set kinds {}
    foreach index {0 1 2} {
        lappend kinds [expr {1000.0 * ([lindex $figures $index] - [lindex $figures [expr {16 + $index}]])}]
    }
    dict set power $name $cells
    lappend rows [format "%-6s %10.3f %10.3f %9.1f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name $from_ns $to_ns $annotated \
        [dict get $groups total] [dict get $groups macro] [dict get $groups sequential] [dict get $groups combinational] \
        [dict get $groups clock] $cells]
    lappend kind_rows [format "%-6s %12.3f %12.3f %10.3f %9.3f" $name {*}$kinds $cells]
}

# Ratio
set load_mw [dict get $power load]
set idle_mw [dict get $power idle]
if {$load_mw <= 0.0} {
    error "power ratio: no standard-cell power in the load window"
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
set verdict pass
if {$ratio_pct > $limit_pct || [llength $failures] > 0} {
    set verdict FAIL
}

set report [open $::env(REPORT) w]
puts $report "Idle-to-load standard-cell power at the typical corner (TT)"
puts $report "layout:     $layout"
puts $report "parasitics: $parasitics"
puts $report ""
puts $report "By group, where the standard cells (cells_mw) are the total less the macros:"
puts $report [format "%-6s %10s %10s %9s %9s %9s %9s %9s %9s %9s" window from_ns to_ns pins_pct total_mw macro_mw \
    seq_mw comb_mw clock_mw cells_mw]
foreach row $rows {
    puts $report $row
}
puts $report "\nStandard cells by kind of power:"
puts $report [format "%-6s %12s %12s %10s %9s" window internal_mw switching_mw leakage_mw cells_mw]
foreach row $kind_rows {
    puts $report $row
}
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [format "idle to load: %.2f%% (%.3f mW of %.3f mW, limit %s%%): %s" $ratio_pct $idle_mw $load_mw $limit_pct $verdict]
close $report

if {$verdict ne "pass"} {
    exit 1
}
