# Utilization, SLVT share and hold-buffer share of an l2p layout (.odb or DEF)

source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl

set layout $::env(LAYOUT)
if {![file exists $layout]} {
    error "no layout $layout"
}

# Limits
# The core is sized for 52% with the cells of the scan netlist grown by 15%.
# The growth seen on this kit runs from 8 to 24%, which moves utilization by
# -1.4 to +1.8 points on this netlist, and rounding the core to whole groups
# of eight rows moves it by up to 0.7 more, so we accept 2.5 points either way.
set utilization_target 52.0
set utilization_tolerance 2.5
set slvt_max_pct $vt_slvt_max_pct
set hold_max_pct 10.0

if {[file extension $layout] eq ".def"} {
    foreach lef [lef_files] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
if {$core_area <= 0} {
    error "layout $layout has no core area"
}

# Cells by LEF class
# Fill and decap cells are spacers and count nowhere. Taps count towards
# utilization only, like every other cell that takes row space.
set logic_area 0.0
set logic_cells 0
set slvt_cells 0
set tap_area 0.0
set tap_cells 0
set spacer_cells 0
set macro_area 0.0
set macros 0
set hold_area 0.0
set hold_by_name 0
set hold_by_master 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    switch -glob -- [$master getType] {
        BLOCK* {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        }
        CORE_WELLTAP {
            incr tap_cells
            set tap_area [expr {$tap_area + $area}]
        }
        CORE_SPACER {
            incr spacer_cells
        }
        CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
            if {[regexp {^(FILLER|DECAP)} $master_name]} {
                incr spacer_cells
                continue
            }
            incr logic_cells
            set logic_area [expr {$logic_area + $area}]
            if {[string match *_SL $master_name]} {
                incr slvt_cells
            }

            # repair_timing -hold names its buffers hold*, and the flow frees
            # the HB delay cells for hold repair alone.
            set by_name [string match hold* [$inst getName]]
            set by_master [string match HB* $master_name]
            if {$by_name || $by_master} {
                set hold_area [expr {$hold_area + $area}]
                incr hold_by_name $by_name
                incr hold_by_master $by_master
            }
        }
        default {
            error "instance [$inst getName] of $master_name has LEF class [$master getType], which this check does not know"
        }
    }
}
if {$logic_cells == 0} {
    error "layout $layout has no logic cells"
}

set failures {}
proc judge {ok name value limit} {
    global failures
    puts [format "%-34s %12s   limit %-18s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        lappend failures $name
    }
}

puts "  layout $layout: core [format %.2f $core_area] um2, $macros macros [format %.2f $macro_area] um2,\
    $logic_cells logic cells [format %.2f $logic_area] um2, $tap_cells taps [format %.2f $tap_area] um2,\
    $spacer_cells fill and decap cells not counted"

# Utilization
# The specification's 52% counts macros, so that figure is judged. Without
# macros, the cells and taps are taken over the core area left beside them.
set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area}]
set cell_density [expr {$free_area > 0 ? 100.0 * ($logic_area + $tap_area) / $free_area : 100.0}]
judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization with macros" \
    [format "%.2f %%" $utilization] [format "%.1f to %.1f %%" [expr {$utilization_target - $utilization_tolerance}] \
        [expr {$utilization_target + $utilization_tolerance}]]
puts [format "%-34s %12s   %s" "utilization without macros" [format "%.2f %%" $cell_density] "not judged"]
judge [expr {$unplaced == 0}] "unplaced instances" $unplaced 0

# SLVT share of logic cells
set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
puts "  SLVT cells: $slvt_cells of $logic_cells logic cells"
judge [expr {$slvt_pct <= $slvt_max_pct}] "SLVT share of cells" [format "%.2f %%" $slvt_pct] "<= $slvt_max_pct %"

# Hold buffers
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
puts "  hold buffers: $hold_by_name named hold*, $hold_by_master of HB* cells, [format %.2f $hold_area] um2"
judge [expr {$hold_pct < $hold_max_pct}] "hold buffer share of cell area" [format "%.2f %%" $hold_pct] "< $hold_max_pct %"

if {[llength $failures] > 0} {
    puts "layout-metrics: FAIL ([join $failures {, }])"
    exit 1
}
puts "layout-metrics: PASS"
