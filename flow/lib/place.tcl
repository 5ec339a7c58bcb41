# Placement helpers for macro groups, density by region and supplies

# Bounding box, in core coordinates, of the macros whose names match a pattern
proc macro_bounds {pattern} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set lx ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {$lx eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        } else {
            set lx [expr {min($lx, [$box xMin])}]
            set ly [expr {min($ly, [$box yMin])}]
            set ux [expr {max($ux, [$box xMax])}]
            set uy [expr {max($uy, [$box yMax])}]
        }
    }
    if {$lx eq ""} {
        error "no macro matches $pattern"
    }
    return [list [to_um [expr {$lx - [$core xMin]}]] [to_um [expr {$ly - [$core yMin]}]] \
        [to_um [expr {$ux - [$core xMin]}]] [to_um [expr {$uy - [$core yMin]}]]]
}

proc overlap {a_lx a_ly a_ux a_uy b_lx b_ly b_ux b_uy} {
    set dx [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
    set dy [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Cell density of each region over its free area, the share of each unit's
# named cells that sit in its region, and a coarse map of the whole core.
proc report_region_density {regions file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_lx [$core xMin]
    set core_ly [$core yMin]
    set cells {}
    set macros {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $entry
        } elseif {[[$inst getMaster] isCore]} {
            lappend cells $entry
        }
    }

    set report [open $file w]
    puts $report [format "%-14s %-30s %10s %10s %8s %14s" region "boxes (um, core)" "free um2" "cell um2" density "unit in region"]
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    foreach {name box patterns} $regions {
        set boxes [list $box]
        set free 0.0
        set used 0.0
        set members 0
        set inside 0
        set shapes {}
        foreach box $boxes {
            lassign [lmap value $box {um $value}] lx ly ux uy
            set shape [list [expr {$lx + $core_lx}] [expr {$ly + $core_ly}] [expr {$ux + $core_lx}] [expr {$uy + $core_ly}]]
            lappend shapes $shape
            set free [expr {$free + double($ux - $lx) * ($uy - $ly)}]
            foreach macro $macros {
                set free [expr {$free - [overlap {*}$shape {*}[lrange $macro 1 4]]}]
            }
        }
        foreach cell $cells {
            lassign $cell cell_name cell_lx cell_ly cell_ux cell_uy
            foreach shape $shapes {
                set used [expr {$used + [overlap {*}$shape $cell_lx $cell_ly $cell_ux $cell_uy]}]
            }
            foreach pattern $patterns {
                if {[string match $pattern $cell_name]} {
                    incr members
                    set x [expr {($cell_lx + $cell_ux) / 2}]
                    set y [expr {($cell_ly + $cell_uy) / 2}]
                    foreach shape $shapes {
                        lassign $shape lx ly ux uy
                        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                            incr inside
                            break
                        }
                    }
                    break
                }
            }
        }
        set box_text [join [lmap box $boxes {join [lmap value $box {format %.0f $value}] ,}] " "]
        puts $report [format "%-14s %-30s %10.0f %10.0f %7.1f%% %7d of %-5d" $name $box_text \
            [expr {$free / $scale}] [expr {$used / $scale}] [expr {$free > 0 ? 100 * $used / $free : 0}] $inside $members]
    }

    # Map of 16 by 10 bins, north at the top, each cell counted in the bin of
    # its centre, in percent of the bin's free area
    puts $report "\ndensity map (% of free area, -- for a bin mostly under macros)"
    set columns 16
    set rows 10
    set bin_width [expr {double([$core dx]) / $columns}]
    set bin_height [expr {double([$core dy]) / $rows}]
    set used [lrepeat [expr {$columns * $rows}] 0.0]
    foreach cell $cells {
        lassign $cell cell_name cell_lx cell_ly cell_ux cell_uy
        set column [expr {min($columns - 1, max(0, int(($cell_lx + $cell_ux) / 2.0 - $core_lx) / int($bin_width)))}]
        set row [expr {min($rows - 1, max(0, int(($cell_ly + $cell_uy) / 2.0 - $core_ly) / int($bin_height)))}]
        set index [expr {$row * $columns + $column}]
        lset used $index [expr {[lindex $used $index] + double($cell_ux - $cell_lx) * ($cell_uy - $cell_ly)}]
    }
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set lx [expr {$core_lx + $column * $bin_width}]
            set ly [expr {$core_ly + $row * $bin_height}]
            set free [expr {$bin_width * $bin_height}]
            foreach macro $macros {
                set free [expr {$free - [overlap $lx $ly [expr {$lx + $bin_width}] [expr {$ly + $bin_height}] {*}[lrange $macro 1 4]]}]
            }
            set bin_used [lindex $used [expr {$row * $columns + $column}]]
            if {$free < 0.2 * $bin_width * $bin_height} {
                append line "  --"
            } else {
                append line [format " %3.0f" [expr {100 * $bin_used / $free}]]
            }
        }
        puts $report $line
    }
    close $report
}

# Every supply pin on its net, after cells have been added
proc connect_supplies {} {
    global_connect
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating [$iterm getName]
            }
        }
    }
    if {[llength $floating] > 0} {
        error "[llength $floating] supply pins unconnected: [lrange $floating 0 9]"
    }
}

# Every signal port's net is left to its port buffer alone. The repairs of
# later stages then buffer behind the port buffer, where the port budgets
# assume the logic starts, and never put a cell on the port's own net. The
# clock ports are left out, since the tree is built on their nets.
proc keep_port_nets {clock_ports} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        $net setDoNotTouch 1
        incr count
    }
    return $count
}
