# Port budgets on the built tree, and setup and hold repair at SS and FF
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/cts_tree.odb
read_libraries {SS FF}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_flow_dont_use

# Port budgets follow the tree: read with the tree built, the constraints give
# each port delay a reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_flow_timing $reports/cts_before_repair.txt 0

# Repair
# Setup first, then hold at both corners. The margin covers the difference
# between placement estimates and extracted routing. Hold buffers may be the
# kit's delay cells, which do the job in less area than chains of buffers.
# Clock gate enables are repaired with 50 ps more setup uncertainty, as in
# flow/l2p/grt.tcl, where the reason is given.
set gate_clocks [gate_clock_pins]
set_clock_uncertainty -setup 85 $gate_clocks
repair_timing -setup -repair_tns 100 -max_passes 4
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_flow_dont_use
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 2
unset_clock_uncertainty -setup $gate_clocks
detailed_placement
check_placement -verbose
connect_supplies
write_db $out/cts.odb

# Reports
estimate_parasitics -placement
report_flow_timing $reports/cts.txt 0
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt
