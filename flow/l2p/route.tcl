# Detailed routing and fill
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $out/grt.odb
read_libraries SS
read_guides $out/route.guide
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Fill
# Filler and decap cells of every Vt flavour go in ahead of routing, since the
# decaps' M1 shapes can break spacing to wires routed before them.
set fill_masters {}
foreach vt $vt_plan {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
connect_supplies

# Detailed routing
# The router runs to convergence. With the gated-clock nets' non-default
# rules off and M2 and M3 held back at global routing, its first iteration
# took 19 minutes at twelve threads and left 16,033 violations (route-8),
# against 56 minutes and 21,206 before (route-6).
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/maze.log -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $out/route.odb
write_def $out/route.def
report_design_area > $reports/route_area.txt
