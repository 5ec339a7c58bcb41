# Constraints and timing reports of the stages after placement

# The functional constraints, with scan_en left free so that its paths and
# those of scan_out get hold repair as well. The shift mode, where scan_en is
# free too, times their setup against the 10 ns shift clock; here their 2.5 ns
# budgets would be held to the 1.176 ns core clock.
# A warning from reading or checking the constraints stops the run.
proc read_flow_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -setup -to [get_ports scan_out*]
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set warnings [string trim [utl::teeStringEnd]]
    if {$warnings ne ""} {
        error "constraints do not fit the netlist"
    }
}

# Cells the repair may not use: the platform's congested small cells, and
# every sequential cell and clock gate, which only synthesis and scan choose
proc set_flow_dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}]
}

# Setup and hold over the session's corners, the worst paths, and the
# electrical checks. Without details, only the slack and its total.
proc report_flow_timing {file {details 1}} {
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    if {!$details} {
        return
    }
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $file
    report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Clock gates' clock pins, whose setup uncertainty the repairs ahead of
# detailed routing raise (flow/l2p/cts_repair.tcl, flow/l2p/grt.tcl)
proc gate_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
}
