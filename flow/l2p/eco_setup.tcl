# Setup repair by sizing on the block that the ECO has routed
# The ECO's hold repair times its new nets without wires, since they carry no
# parasitics in that session. On signoff-15 it put an HB4xp67 on the net
# from fbe_req_ready that also feeds the merge request payload, and once
# extracted the buffer's 6.4 fF load cost 126 ps and the path read -2.3 ps.
# Here the ECO's block is timed on its own extracted parasitics, cells on the
# worst paths are sized (flow/lib/eco_sizing.tcl), and only the resized cells
# move and only their nets are routed again.
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/timing.tcl
source flow/lib/eco_sizing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $out/eco.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_flow_dont_use
read_spef -corner SS $out/eco.spef
read_spef -corner FF $out/eco.spef
report_flow_timing $reports/eco_setup_before.txt

set block [ord::get_db_block]
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name) [[$inst getMaster] getName]
    set place_before($name) [$inst getLocation]
}

# Sizing
# The margin covers the sign-off timer, which read the input paths of
# signoff-14 16 ps below the flow on the same parasitics.
remove_fillers
lassign [size_for_setup 20.0 100] moves slack

# The ECO's own nets have no guides in route.guide, and the router rips up
# and then leaves unrouted a net of theirs whose cell was resized (signoff-15,
# the output net of a hold buffer after a Vt swap of its load). So the moves
# are undone, and those on cells of guided nets alone are made again once the
# incremental global route has started, so that it sees each of them.
set guided {}
set file [open $out/route.guide]
set previous ""
foreach line [split [read $file] "\n"] {
    if {$line eq "(" && $previous ne ""} {
        dict set guided $previous 1
    }
    set previous [expr {$line eq "(" || $line eq ")" || [string first " " $line] >= 0 ? "" : $line}]
}
close $file
set kept {}
set dropped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master_before($name) eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $master_before($name)]
    set unguided ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $guided [$net getName]]} {
            set unguided [$net getName]
        }
    }
    if {$unguided ne ""} {
        puts "eco setup: $name keeps $master_before($name), since $unguided has no guide"
        incr dropped
    } else {
        lappend kept $inst $master
    }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.2
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
read_guides $out/route.guide
global_route -start_incremental
foreach {inst master} $kept {
    $inst swapMaster [[ord::get_db] findMaster $master]
}
puts [format "eco setup: %d sizing moves, %d dropped, worst setup slack %.1f ps, worst hold slack %.1f ps on the ECO's parasitics" \
    $moves $dropped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Legalizing the resized cells
set locked {}
foreach inst [$block getInsts] {
    if {$master_before([$inst getName]) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires come off the nets of resized or moved cells. A cell that only takes
# its twin of another Vt keeps its place and pin shapes, so its nets keep
# their wires.
set changed 0
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master_before($name) eq $master && $place_before($name) eq [$inst getLocation]} continue
    incr changed
    if {$place_before($name) eq [$inst getLocation]
        && [regsub {_ASAP7_75t_[A-Z]+$} $master_before($name) {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts [format "eco setup: %d cells resized or moved; %d nets to route" $changed $rerouted]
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
detailed_route -output_drc $reports/eco_setup_drc.rpt -verbose 1
if {![design_is_routed]} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    error "[llength $unrouted] unrouted nets remain: [lrange $unrouted 0 9]"
}
write_db $out/eco_setup.odb
write_def $out/eco_setup.def
report_design_area > $reports/eco_setup_area.txt
