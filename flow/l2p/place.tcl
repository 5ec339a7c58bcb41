source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/lib/scan_chains.tcl

set out $::env(PNR_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Database and constraints
read_db $out/floorplan.odb
read_libraries SS

# The constraints must match the netlist and leave no endpoint unconstrained,
# so any warning from reading or checking them stops the run.
utl::teeStringBegin
read_sdc $::env(SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set constraint_warnings [string trim [utl::teeStringEnd]]
if {$constraint_warnings ne ""} {
    error "constraints do not fit the netlist"
}
source $platform_dir/setRC.tcl

# The platform's clock wire is 51 ohm/um, while M5, which the tree will use,
# is 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}]
set block [ord::get_db_block]

# Unit regions
# One box for each unit, in core coordinates, taken from the macros and sized
# for the unit at no more than 65% once repair, the tree and hold buffers have
# added 15%. The placer is not held to them, because its regions keep every
# other cell and every repair buffer out and then diverge (GPL-0305), so the
# boxes frame the density report, and the macros, the pins and the target
# density place the units.
set core [$block getCoreArea]
set width [to_um [$core dx]]
set height [to_um [$core dy]]
lassign [macro_bounds u_cache*] map_cache_lx map_cache_ly map_cache_ux map_cache_uy
lassign [macro_bounds u_merge*] merge_lx merge_ly merge_ux merge_uy
lassign [macro_bounds u_commit*] journal_lx journal_ly journal_ux journal_uy
set data0_east [lindex [macro_bounds u_cache*u_data0*] 2]
set edge 6.0
set register_top 16.0
set select_low [expr {$merge_uy + 12.0}]
set tag_face [expr {$map_cache_ux + 14.0}]
set regions [list \
    registers [list $edge $edge 70.0 $register_top] {u_regs.* u_config.* u_reset.*} \
    intake_match [list $edge $register_top $map_cache_lx [expr {$height - $edge}]] {u_intake.* u_match.*} \
    select [list $map_cache_lx $select_low $map_cache_ux $map_cache_ly] {u_pipe.* u_response.*} \
    map_cache [list $data0_east $map_cache_ly $tag_face [expr {$height - $edge}]] {u_cache.*} \
    merge [list $merge_lx 0 [expr {$width - $edge}] $select_low] {u_merge.*} \
    commit [list $tag_face $select_low [expr {$journal_lx - $edge}] $journal_uy] {u_commit.*} \
    fill [list $tag_face $journal_uy [expr {$width - $edge}] [expr {$height - $edge}]] {u_fill.*} \
]

# Global placement
# The target density holds every bin to 65% once the later stages have grown
# the cells by the outline's 15%.
set density [expr {0.65 / 1.15}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Scan chains
# Stitched on global positions, ahead of repair, so that the chain nets and
# the output gates are buffered and legalized with the rest.
set scan_chains [stitch_scan_chains {clk 7 reg_clk 1} AND2x2_ASAP7_75t_L $reports/scan_chains.txt]
puts "scan chains: [trace_scan_chains $scan_chains] flops"
connect_supplies
write_db $out/place_global.odb
report_region_density $regions $reports/density_global.txt
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    exit
}

# Repair
estimate_parasitics -placement
buffer_ports
buffer_scan_outputs $scan_chains [lindex $port_buffer 0]
buffer_scan_enable [lindex $port_buffer 0]
puts "port nets kept: [keep_port_nets {clk reg_clk}]"

# Synthesis leaves one tie cell of each kind for the whole block, so each load
# gets its own beside it.
repair_tie_fanout -separation 0 [join $tie_low /]
repair_tie_fanout -separation 0 [join $tie_high /]

# The functional constraints hold scan_en at 0, which leaves its 12,000 loads
# unbuffered, so it is repaired as an ordinary net because shift mode drives it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 20 -max_passes 4

# Legalization
# Legalizing cost the key broadcast about 25 ps, so the worst paths are
# repaired once more on legal positions and the few changed cells placed again.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_passes 2
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies
# Only legal cells touch the rails, so the grid is checked from here on.
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/placed.odb

# Reports
estimate_parasitics -placement
report_region_density $regions $reports/density.txt
report_worst_slack -max > $reports/timing.txt
report_tns >> $reports/timing.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.txt
report_design_area > $reports/area.txt
write_def $out/placed.def
