# Floorplan and scan targets of a placed l2p database (.odb) or DEF

source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl

set layout $::env(LAYOUT)
set signal_layers $::env(SIGNAL_LAYERS)
set clock_layers $::env(CLOCK_LAYERS)
set limits [open signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits

# Targets
set target_utilization 52.0
set utilization_tolerance 3.0
set target_aspect 1.6
set channel 14.0
set sides {
    west  {op_* rsp_*}
    north {axi_*}
    east  {fbe_*}
    south {reg_* scan_* clk rst_n}
}
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits_text -> top_layer]} {
    error "no routing top_layer in signoff/$design.limits.toml"
}

set failures {}
proc judge {ok item message} {
    global failures
    puts [format "%-6s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $item $message]
    if {!$ok} {
        lappend failures $item
    }
}

proc layer_number {layer} {
    if {![regexp {^M(\d+)$} $layer -> number]} {
        error "not a metal layer: $layer"
    }
    return $number
}

if {[file extension $layout] eq ".def"} {
    foreach lef [lef_files] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($die_aspect - $target_aspect) < 0.01 && abs($core_aspect - $target_aspect) < 0.01}] outline \
    [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um (%.3f:1), target %.1f:1" \
        [to_um [$die dx]] [to_um [$die dy]] $die_aspect [to_um [$core dx]] [to_um [$core dy]] $core_aspect $target_aspect]

# Utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set name [$master getName]
    if {[string match SDF* $name]} {
        incr scan_flops
        incr flops
    } elseif {[string match DFF* $name]} {
        incr flops
    }
}
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]
judge [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Macros
set violations [macro_rule_violations $channel]
foreach violation $violations {
    puts "       $violation"
}
judge [expr {[llength $violations] == 0}] macros "[llength $violations] breaches of orientation, keep-out and pin-channel rules ($channel um)"

# Pins by side and layer
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set map_cache_east 0
set merge_west $die_ux
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *u_cache* [$inst getName]]} {
        set map_cache_east [expr {max($map_cache_east, [[$inst getBBox] xMax])}]
    } elseif {[string match *u_merge* [$inst getName]]} {
        set merge_west [expr {min($merge_west, [[$inst getBBox] xMin])}]
    }
}
set misplaced {}
set pin_count 0
set south_nearest ""
set south_distance ""
set centre_x [expr {($die_lx + $die_ux) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set expected ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box_shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box_shape getTechLayer] getName]
    set x [expr {([$box_shape xMin] + [$box_shape xMax]) / 2}]
    set y [expr {([$box_shape yMin] + [$box_shape yMax]) / 2}]
    set edge_distance [list west [expr {$x - $die_lx}] east [expr {$die_ux - $x}] south [expr {$y - $die_ly}] north [expr {$die_uy - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $edge_distance] 0]
    set wanted_layer [expr {$side in {west east} ? "M4" : "M5"}]
    if {$expected eq ""} {
        lappend misplaced "$name has no side by its prefix"
    } elseif {$side ne $expected} {
        lappend misplaced "$name on the $side edge, expected $expected"
    } elseif {$layer ne $wanted_layer} {
        lappend misplaced "$name on $layer, expected $wanted_layer"
    } elseif {$side eq "north" && $x < $map_cache_east} {
        lappend misplaced "$name over the map cache row"
    } elseif {$side eq "south" && $x > $merge_west} {
        lappend misplaced "$name under the merge row"
    }
    if {$side eq "south"} {
        set distance [expr {abs($x - $centre_x)}]
        if {$south_distance eq "" || $distance < $south_distance} {
            set south_distance $distance
            set south_nearest $name
        }
    }
}
foreach line $misplaced {
    puts "       $line"
}
judge [expr {[llength $misplaced] == 0 && $pin_count > 0}] pins "$pin_count signal pins, [llength $misplaced] off their side, layer or section"
judge [expr {$south_nearest eq "clk"}] clock_pin "south pin nearest the centre: $south_nearest"

# Routing layers
set top [layer_number $top_layer]
set settings_ok [expr {[layer_number [lindex [split $signal_layers -] end]] <= $top && [layer_number [lindex [split $clock_layers -] end]] <= $top}]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[regexp {^M(\d+)$} [[$shape getTechLayer] getName] -> number] && $number > $top} {
                incr high_shapes
            }
        }
    }
}
judge [expr {$settings_ok && $high_shapes == 0}] layers \
    "signal $signal_layers, clock $clock_layers, $high_shapes shapes above $top_layer, the specification's top layer"

# Scan
if {$scan_flops == 0} {
    judge 0 scan "$flops flops, none of them a scan flop: scan is not inserted"
} else {
    judge [expr {$scan_flops == $flops}] scan "$scan_flops of $flops flops are scan flops; chains are stitched after placement and not checked here"
}

if {[llength $failures] > 0} {
    puts "check_floorplan: FAIL ([join $failures {, }])"
    exit 1
}
puts "check_floorplan: pass"
