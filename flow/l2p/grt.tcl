# Global routing, with setup and hold repair on its parasitics
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $out/cts.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_flow_dont_use

# Routing resources
# M1 carries only the cells' own pins, and M8 and M9 belong to the chip.
# Without -resistance_aware the router left long nets of the select channel on
# M2 and M3, and the worst setup path read -1205 ps against -69 ps with it
# (runs/grt-1.rst). Half of the detailed router's violations after its first
# iteration were on M2 with the platform's flat 25% reserve (route-6), so M2
# keeps 60% and M3 45% for the cells' pins: on the grt-4 tree that took M2's
# demand from 269,703 to 161,672 and M3's from 325,755 to 276,689, with no
# overflow and 1.5% more wire (grt-5).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.2
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
pin_access
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_flow_timing $reports/grt_before_repair.txt 0

# Repair
set_placement_padding -global -left 1 -right 1
# Slew and capacitance are repaired to a 20% margin: on signoff-2's route six
# scan inputs read up to 0.3328 ns of slew at SS against the 0.32 ns limit,
# where this stage's estimate had met it.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 80
# Setup is repaired to a margin of 35 ps: the stage-2 clock gate's enable read
# -0.3 ps here and -34.5 ps at sign-off on the routed block, and the match
# unit's waiting count, met here, read -25.0 ps there (grt-4, signoff-1).
# Clock gate enables lose more: 43 ps from this stage to the route's
# parasitics on signoff-7 and 69 ps on signoff-8 (grt-10 to route-12, grt-11
# to route-13), where every failing endpoint was an entry gate's enable. Each
# enable reaches up to 16 gate copies spread over its entry's flops, and the
# gate's clock pin sits a level above the leaves. For this repair their
# setup uncertainty is 85 ps, 50 ps over the clock's, so that they keep 85 ps
# here.
set gate_clocks [gate_clock_pins]
set_clock_uncertainty -setup 85 $gate_clocks
repair_timing -setup -setup_margin 35 -repair_tns 100 -max_passes 4
unset_clock_uncertainty -setup $gate_clocks
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
# Hold is repaired to a 10 ps margin here, and again on the routed block's
# parasitics by the ECO stage: at this margin the stage read hold +10.4 ps,
# and the routed block -0.95 ps at FF (grt-6, signoff-2). A 20 ps margin left
# 5,037 endpoints to repair, each buffer rerouted globally at once, and the
# repair had not ended after 32 minutes (grt-7).
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_flow_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
connect_supplies
write_db $out/grt.odb
write_guides $out/route.guide

# Reports
estimate_parasitics -global_routing
report_flow_timing $reports/grt.txt
report_design_area > $reports/grt_area.txt
