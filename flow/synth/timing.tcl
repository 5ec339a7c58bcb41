source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
set_thread_count $threads

set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set mode $::env(MODE)

# Scan netlist at the slow corner, with ideal clocks and no wires
foreach file [lef_files] {
    read_lef $file
}
read_libraries $synthesis_corner
read_verilog $out/$design.v
link_design $design
read_sdc constraints/${design}_$mode.sdc

# High-fanout nets, scan_en among them, are buffered in this session only, as
# placement will buffer them, so that the reports show logic depth rather than
# unbuffered loads.
set_dont_use [get_lib_cells $dont_use]
buffer_ports -inputs
repair_design -pre_placement

# Reports
set report $out/timing_$mode.txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
check_setup >> $report
report_checks -path_delay max -format end -sort_by_slack -group_path_count 40 -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout} -digits 1 >> $report
report_checks -path_delay min -format end -sort_by_slack -group_path_count 10 -digits 1 >> $report
