# Parasitics of the routed block, and its timing before the ECO
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/route.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF and the reports, never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
report_flow_timing $reports/route.txt
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
