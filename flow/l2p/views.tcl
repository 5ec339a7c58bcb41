# Hand-off views: netlists and abstract, or one corner's timing model and parasitics
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl

set out $::env(VIEWS_DIR)
set manifest [open $::env(MANIFEST) a]
set_thread_count $::env(THREADS)
read_db $::env(LAYOUT)
set block [ord::get_db_block]

proc entry {file text} {
    puts $::manifest [format "%-22s %s" $file $text]
}

if {![info exists ::env(CORNER)]} {
    # Netlists
    # Taps, fill and decaps have no signal pins and no timing, so the netlist
    # for timing and simulation leaves them out. The netlist with supply pins
    # keeps every cell, as LVS against the GDS needs.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins == 0} {
                lappend physical_only [$master getName]
            }
        }
    }
    set left_out 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical_only} {
            incr left_out
        }
    }
    write_verilog -remove_cells $physical_only $out/$design.v
    entry $design.v "netlist without supply pins, for timing and simulation ($left_out tap, fill and decap cells left out)"
    write_verilog -include_pwr_gnd $out/${design}_pg.v
    entry ${design}_pg.v "netlist with VDD and VSS on every cell, all [llength [$block getInsts]] cells, for LVS"

    # Abstract
    set signal_pins 0
    set supply_pins {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supply_pins [$term getName]
        } else {
            incr signal_pins
        }
    }
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    entry $design.lef "abstract with $signal_pins signal pins and supply pins [join [lsort $supply_pins] { and }]"
    close $manifest
    exit
}

# One corner only
# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, which would hide hold misses at the top level.
set corner $::env(CORNER)
read_libraries $corner

# Constraints
# The tree builder names its buffers clkbuf_*. With the tree built, port
# budgets take their reference pins at the mean clock arrival, as in the flow.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}

# The SDC's set_driving_cell is skipped because write_timing_model counts the
# clock port's driving cell (about 25 ps) into every arc of the model. Any
# other warning while reading stops the run.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
utl::teeStringBegin
read_sdc $::env(SDC)
set warnings [string trim [utl::teeStringEnd]]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$warnings ne ""} {
    error "constraints do not fit the netlist"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    set clocks "ideal clocks (no tree)"
}
write_sdc -no_timestamp $::env(HANDOFF_DIR)/views_$corner.sdc

# Parasitics
# ASAP7 has one set of extraction rules, so both corners get the same SPEF. A
# database without signal wires (placed, not routed) gets the placement
# estimate with the flow's wire settings, and the manifest says so, as it
# gives the share of the connected signal nets that are routed.
set signal_nets 0
set routed 0
foreach net [$block getNets] {
    set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {POWER GROUND} || $connections < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set spef ${design}_$corner.spef
if {$routed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$spef
    read_spef $out/$spef
    entry $spef "parasitics extracted with the platform's one rule set ($routed of $signal_nets connected signal nets routed)"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out/$spef
    entry $spef "ESTIMATE from placement, not extracted (no signal net is routed)"
}

# Timing model
set liberty ${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $out/$liberty
set model [open $out/$liberty]
set header [read $model 4000]
close $model
regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
entry $liberty "timing model at $corner ($voltage V, $temperature C) under [file tail $::env(SDC)], $clocks, input driving cells left out"
close $manifest
