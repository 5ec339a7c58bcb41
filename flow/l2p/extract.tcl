# Parasitics of the routed block, and its timing at one corner a session
# The SS session extracts and writes the SPEF, and each session times the
# block on the SPEF read back: the timer does not see the extractor's results
# in the database. Timed on them in the same session, the block read +149.8 ps
# of setup and -60.7 ps of hold at SS on route-6, where sign-off read -34.5 ps
# and met hold; read back at FF alone, hold read +0.5 ps, as at sign-off.
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/timing.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set corner $::env(CORNER)
# The database to extract: route and eco for the ECO stages, eco_setup for the final one
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

read_db $out/$stage.odb
read_libraries $corner
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF and the reports, never the database.
if {$corner eq "SS"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$stage.spef
}
read_spef $out/$stage.spef
report_flow_timing $reports/${stage}_$corner.txt
puts [format "routed (%s) at %s: setup %.1f ps, hold %.1f ps" $stage $corner [worst_slack -max] [worst_slack -min]]
