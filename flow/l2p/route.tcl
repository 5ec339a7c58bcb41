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

# Detailed routing
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# Fill
# Filler and decap cells carry only the rails, so they go in after routing.
filler_placement [lmap pattern {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {set pattern ${pattern}_ASAP7_75t_L}]
check_placement -verbose
connect_supplies
write_db $out/final.odb
write_def $out/final.def
report_design_area > $reports/route_area.txt
