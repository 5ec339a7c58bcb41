source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl

set out $::env(PNR_DIR)
set_thread_count $::env(THREADS)

# Netlist
foreach lef [lef_files] {
    read_lef $lef
}
read_libraries SS
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match SDF* $name]} {
        incr scan_flops
        incr flops
    } elseif {[string match DFF* $name]} {
        incr flops
        set twin [string map $scan_replacement [string range $name 0 [expr {[string first _ $name] - 1}]]]
        set twin_master [[ord::get_db] findMaster ${twin}[string range $name [string first _ $name] end]]
        if {$twin_master ne "NULL"} {
            set twin_area [expr {[to_um [$twin_master getWidth]] * [to_um [$twin_master getHeight]]}]
            set scan_growth [expr {$scan_growth + $twin_area - $area}]
        }
    }
}

# Outline
# Fixed at RTL freeze: 592 rows of 0.27 um by 4,736 sites of 0.054 um, a core
# of 255.744 x 159.840 um at exactly 1.6:1. doc/plan.rst derives it from the
# frozen netlist at 52% utilization. The planned figure below only reports
# what this netlist would fill.
set rows 592
set row_height 0.27
set site_width 0.054
set core_width [expr {8 * $rows * $site_width}]
set core_height [expr {$rows * $row_height}]
set growth 0.15
set tap_width 0.108
set tap_pitch 25.0
set planned_area [expr {($cell_area + $scan_growth) * (1 + $growth)}]
set tap_area [expr {$rows * (2 + $core_width / $tap_pitch) * $tap_width * $row_height}]

# A margin of 8 rows and 64 sites keeps the die at 1.6:1 and gives the pins room
# to climb over macros that are flush with the core edge.
set margin_x [expr {64 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
puts [format "outline: cells %.0f um2 (%d flops, %d scan), scan growth %.0f, planned cells %.0f, taps %.0f, macros %.0f" \
    $cell_area $flops $scan_flops $scan_growth $planned_area $tap_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%d rows), %.0f um2, die %.3f x %.3f um, planned utilization %.1f%%" \
    $core_width $core_height $rows [expr {$core_width * $core_height}] $die_ux $die_uy \
    [expr {100 * ($planned_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Map cache row
# Flush with the north edge. Each data pair faces one channel where both ways
# are cut to 32 bits, and the tag stack faces east into the fill logic. The
# intake and match table take the west strip beside the map cache: 4,140 um2
# of cells need 7,320 um2 at 65% once grown by 15%, which over the 138 um of
# strip between the register band and a 6 um pin margin is 53 um, so the row
# starts 60 um in. Positions are counted in sites.
set channel 14.0
set map_cache_west 60.0
lassign [macro_size fakeram_256x128] data_width data_height
lassign [macro_size fakeram_256x64] tag_width tag_height
set y [expr {$core_height - $data_height}]
set x [sites $map_cache_west]
place_macro_at [macro_instance fakeram_256x128 u_cache*u_data0*] $x $y MY
incr x [expr {[sites $data_width] + [sites $channel]}]
place_macro_at [macro_instance fakeram_256x128 u_cache*u_data1*] $x $y R0
incr x [sites $data_width]
place_macro_at [macro_instance fakeram_256x128 u_cache*u_data2*] $x $y MY
incr x [expr {[sites $data_width] + [sites $channel]}]
place_macro_at [macro_instance fakeram_256x128 u_cache*u_data3*] $x $y R0
incr x [sites $data_width]

# A tag macro's lowest M4 pin lies 0.048 um above its edge, and the wide-metal
# rule wants 0.072 um to the obstruction of a macro that abuts it. Route-10
# left that violation at tag macro T0's read bit 0, so T1 stands a row
# height lower (0.24 um once on the pin grid), and the journals likewise.
set stack_gap $row_height
place_macro_at [macro_instance fakeram_256x64 u_cache*u_tag0*] $x [expr {$core_height - $tag_height}] MY
place_macro_at [macro_instance fakeram_256x64 u_cache*u_tag1*] $x [expr {$core_height - 2 * $tag_height - $stack_gap}] MY
set map_cache_east [expr {($x + [sites $tag_width]) * $site_width}]

# Merge row
# Flush with the south and east edges, bank by bank: record (MY) and bitmap
# (R0) around one channel, and each bitmap back to back with the next record.
lassign [macro_size fakeram_256x64] record_width record_height
lassign [macro_size fakeram7_256x34] bitmap_width bitmap_height
set bank_sites [expr {[sites $record_width] + [sites $channel] + [sites $bitmap_width]}]
set x [expr {[sites $core_width] - 4 * $bank_sites}]
set merge_west [expr {$x * $site_width}]
foreach bank {0 1 2 3} {
    place_macro_at [macro_instance fakeram_256x64 u_merge*u_record$bank*] $x 0 MY
    incr x [expr {[sites $record_width] + [sites $channel]}]
    place_macro_at [macro_instance fakeram7_256x34 u_merge*u_bitmap$bank*] $x 0 R0
    incr x [sites $bitmap_width]
}

# Journals
# Flush with the east edge, pins west to the commit logic, centred in the east
# edge above the merge row. The write-through journal is the upper one, nearer
# the AXI write pins.
lassign [macro_size fakeregfile_128x64] journal_width journal_height
set x [expr {[sites $core_width] - [sites $journal_width]}]
set low [expr {$record_height + $channel}]
set high [expr {$core_height - $channel}]
set y [expr {($low + $high) / 2 - $journal_height}]
place_macro_at [macro_instance fakeregfile_128x64 u_commit*u_cpl_journal*] $x $y R0
place_macro_at [macro_instance fakeregfile_128x64 u_commit*u_wt_journal*] $x [expr {$y + $journal_height + $stack_gap}] R0
set journal_low $y

set violations [macro_rule_violations $channel]
if {[llength $violations] > 0} {
    error "macro placement breaks the keep-out rules:\n[join $violations \n]"
}

# Pins
# West: responses below operations. North: AXI east of the map cache, read data
# nearest the data macros and write data nearest the write-through journal.
# East: merge completions beside the completion journal, requests above. South:
# register port in the south-west corner, then scan, resets and clk, which is
# the pin nearest the centre, west of the merge row.
set corner 2.0
set west_split [expr {$core_ly + 0.4 * $core_height}]
spread_pins west [ports_matching {rsp_valid rsp_ready rsp_data*}] [expr {$core_ly + $corner}] $west_split M4
spread_pins west [ports_matching {op_valid op_ready op_data*}] $west_split [expr {$core_uy - $corner}] M4
spread_pins north [ports_matching {axi_r* axi_ar* axi_aw* axi_b* axi_w*}] [expr {$core_lx + $map_cache_east + $corner}] [expr {$core_ux - $corner}] M5
set east_split [expr {$core_ly + $journal_low + $journal_height}]
spread_pins east [ports_matching {fbe_cpl*}] [expr {$core_ly + $record_height + $corner}] $east_split M4
spread_pins east [ports_matching {fbe_req*}] $east_split [expr {$core_uy - $corner}] M4
spread_pins south [ports_matching {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* reg_rst_n reg_clk scan_* rst_n clk}] \
    [expr {$core_lx + $corner}] [expr {$core_lx + $merge_west - $corner}] M5

set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a side: $unplaced"
}

# Taps
# The platform uses the tap cell as its endcap, which also taps the short rows
# beside the macros.
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_plan 0]
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.0 -halo_width_y 2.0

# Power grid
source flow/l2p/pdn.tcl

write_db $out/floorplan.odb
