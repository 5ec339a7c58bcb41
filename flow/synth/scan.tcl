source flow/l2p/setup.tcl
source flow/lib/libraries.tcl
set_thread_count $threads

set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]

# Mapped netlist
foreach file [lef_files] {
    read_lef $file
}
read_libraries $synthesis_corner
read_verilog $out/$design.mapped.v
link_design $design

# Scan replacement
# Each flop keeps its name and nets, and SE goes to scan_en. SI is tied to the
# flop's own QN until the chains are stitched by location after placement,
# because a tie net shared by every flop would pull them together in placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $design"
}
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> function vt]} continue
    if {![dict exists $scan_replacement $function]} continue

    set scan_master [$db findMaster [dict get $scan_replacement $function]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
}

# Every flop must now be a scan flop.
set sequential {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend sequential "[$inst getName] ($master)"
    }
}
if {[llength $sequential]} {
    error "flops without a scan twin: [lrange $sequential 0 9]"
}
puts "scan replacement: $replaced flops"

# Vt share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [format %.1f [expr {100.0 * $slvt / $cells}]]
puts "cells: $cells, SLVT: $slvt ($share%), limit $vt_slvt_max_pct%"

write_verilog $out/$design.v
write_db $out/$design.odb
