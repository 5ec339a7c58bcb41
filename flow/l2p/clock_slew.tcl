# Clock pins over the slew limit at TT, on the route's parasitics
# Sign-off holds every clock pin to 60 ps at TT, a corner that the flow's
# repairs never load. This session lists the driver of each clock net that
# has a flop, clock gate or macro clock pin over 55 ps, and the ECO stage
# gives each of them the next drive strength. On signoff-2's route, 7 of
# 11,412 flop clock pins read up to 65.2 ps.
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $out/route.odb
read_libraries TT
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/route.spef

set limit 55.0
set pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins [get_pins -of_objects $gate -filter "name == CLK"]
}
array set worst {}
array set over {}
set checked 0
set total 0
foreach pin $pins {
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
        error "no slew on [get_full_name $pin]"
    }
    if {$slew <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "clock net of [get_full_name $pin] has [llength $driver] drivers"
    }
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    incr total
    incr over($inst)
    if {![info exists worst($inst)] || $slew > $worst($inst)} {
        set worst($inst) $slew
    }
}
set file [open $reports/clock_slew_TT.txt w]
puts $file [format "# clock pins over %.0f ps at TT on the route's SPEF: %d of %d pins, %d drivers" \
    $limit $total $checked [array size over]]
foreach inst [lsort [array names over]] {
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    puts $file [format "%s %s %d %.1f" $inst $master $over($inst) $worst($inst)]
}
close $file
puts [format "clock slew at TT: %d drivers with a clock pin over %.0f ps, of %d pins checked" [array size over] $limit $checked]
