# Macro and pin helpers for the floorplan scripts

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# One macro found by its master and an instance name pattern; anything other
# than exactly one match stops the run.
proc macro_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master $pattern: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc macro_size {master} {
    set lib_master [[ord::get_db] findMaster $master]
    return [list [to_um [$lib_master getWidth]] [to_um [$lib_master getHeight]]]
}

# Whole sites that cover a length
proc sites {length} {
    global site_width
    return [expr {int(ceil($length / $site_width - 1e-6))}]
}

# Place a macro by its lower-left corner in core coordinates, x in sites.
# place_macro then moves it onto the M4 tracks.
proc place_macro_at {inst x y orientation} {
    global core_lx core_ly site_width
    place_macro -macro_name [$inst getName] -location [list [expr {$core_lx + $x * $site_width}] [expr {$core_ly + $y}]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Side of the placed macro that carries its signal pins
proc macro_pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $centre}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    return [expr {$sum < 0 ? "west" : "east"}]
}

# Keep-out rules of the floorplan. Macros are mirrored only, flush with a core
# edge or at least a channel away from it and from each other, abut only back to
# back, and face a channel of at least that width with their pins.
proc macro_rule_violations {channel} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set flush [um 0.3]
    set minimum [um [expr {$channel - 0.01}]]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set violations {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY}} {
            lappend violations "$name: orientation $orientation, only R0 and MY keep the pins on a vertical edge"
        }
        foreach {side distance} [list \
                west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
            if {$distance < -$flush} {
                lappend violations "$name: outside the core on the $side"
            } elseif {$distance > $flush && $distance < $minimum} {
                lappend violations [format "%s: %.2f um from the %s core edge" $name [to_um $distance] $side]
            }
        }

        # Room in front of the pins
        set pin_side [macro_pin_side $inst]
        if {$pin_side eq "west"} {
            set front [expr {[$box xMin] - [$core xMin]}]
        } else {
            set front [expr {[$core xMax] - [$box xMax]}]
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            if {$pin_side eq "west" && [$other_box xMax] <= [$box xMin]} {
                set front [expr {min($front, [$box xMin] - [$other_box xMax])}]
            } elseif {$pin_side eq "east" && [$other_box xMin] >= [$box xMax]} {
                set front [expr {min($front, [$other_box xMin] - [$box xMax])}]
            }
        }
        if {$front < $minimum} {
            lappend violations [format "%s: pins face %.2f um of room on the %s" $name [to_um $front] $pin_side]
        }
    }

    # Gaps between macros
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            set gap [expr {max($dx, $dy)}]
            set pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
            if {$dx < 0 && $dy < 0} {
                lappend violations "$pair overlap"
            } elseif {$gap > $flush && $gap < $minimum} {
                lappend violations [format "%s: %.2f um apart" $pair [to_um $gap]]
            }
        }
    }
    return $violations
}

# Top-level ports whose names match any of the patterns, in the order given and
# then by bus index, so that buses land bit by bit.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0 && [lsearch -exact $group $name] < 0} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spread ports evenly along one side of the die between two coordinates, on
# tracks of the given layer. Side is west, east (from south to north) or north,
# south (from west to east).
proc spread_pins {side names from to layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [to_um [$tech_layer getPitch]]
    set offset [to_um [$tech_layer getOffset]]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / $count}]
    if {$step < 2 * $pitch} {
        error "$side pins: $count do not fit between $from and $to on $layer"
    }
    set width [to_um [$tech_layer getWidth]]
    set length [expr {4 * $width}]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$from + ($i + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $side {
            west  { set location [list [to_um [$die xMin]] $along]; set size [list $length $width] }
            east  { set location [list [to_um [$die xMax]] $along]; set size [list $length $width] }
            south { set location [list $along [to_um [$die yMin]]]; set size [list $width $length] }
            north { set location [list $along [to_um [$die yMax]]]; set size [list $width $length] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    }
}
