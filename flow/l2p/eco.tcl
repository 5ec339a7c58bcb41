# Timing ECO on the routed block
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_flow_dont_use

# Extracted parasitics
# The platform has one set of extraction rules, so both corners read the
# same SPEF.
foreach corner {SS FF} {
    read_spef -corner $corner $out/route.spef
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "no repair needed"
    file copy -force $out/route.odb $out/final.odb
    file copy -force $out/route.def $out/final.def
    exit
}

# Net pins and their places, to find the nets that the repair touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getOrient][$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set pins_before [net_pins]

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 4
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_flow_dont_use
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# The router keeps a net's old wires unless they go, so every net whose pins
# changed or moved is stripped before the incremental route.
set touched 0
set block [ord::get_db_block]
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "nets rerouted: $touched"
global_route -end_incremental -resistance_aware

# Fill and routing
set fill_masters {}
foreach vt $vt_plan {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}
write_db $out/final.odb
write_def $out/final.def

# Reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_flow_timing $reports/eco.txt
