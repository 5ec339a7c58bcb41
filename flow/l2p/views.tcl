# Hand-off views, one session each: the layout's netlists and parasitics, a corner's timing model or a mode's constraints
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl

set out $::env(HANDOFF_DIR)
set session $::env(SESSION)
set layout $::env(LAYOUT)
set layout_name [file tail [file dirname $layout]]/[file tail $layout]
set manifest [open $::env(MANIFEST) w]
set_thread_count $::env(THREADS)
read_db $layout
set block [ord::get_db_block]

# Manifest fragment: file, maker, corner or mode, estimate, contents
proc entry {file scope estimate text} {
    global manifest session layout_name
    puts $manifest [join [list $file "flow/l2p/views.tcl, OpenROAD session '$session' on $layout_name" $scope $estimate $text] "\t"]
}

set macro_estimate "yes, where a path starts or ends at an SRAM macro, since the macros have a typical view only"

# Parasitics of every corner
# ASAP7 has one set of extraction rules, so one extraction serves SS, TT and
# FF. The other corners' files are hard links of it.
set corner_names {SS TT FF}
proc spef_file {corner} {
    return views/${::design}_$corner.spef
}

if {$session eq "layout"} {
    # Netlists
    # Taps, fill and decaps have no signal pins and no timing, so the netlist
    # for timing and simulation leaves them out. The netlist with supply pins
    # keeps every cell, as LVS against the GDS needs.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins == 0} {
                lappend physical_only [$master getName]
            }
        }
    }
    set left_out 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical_only} {
            incr left_out
        }
    }
    set cell_count [llength [$block getInsts]]
    write_verilog -remove_cells $physical_only $out/views/$design.v
    entry views/$design.v - - "scan-inserted netlist as routed, [expr {$cell_count - $left_out}] cells with the scan chains stitched and\
        reordered; for timing with the SPEF, simulation and test patterns ($left_out tap, fill and decap cells left out)"
    write_verilog -include_pwr_gnd $out/views/${design}_pg.v
    entry views/${design}_pg.v - - "routed netlist with VDD and VSS on every cell, all $cell_count cells, for LVS against the GDS"

    # Abstract
    set pin_layers [dict create]
    set supply_pins {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supply_pins [$term getName]
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
    set lef [open $out/views/$design.lef]
    set text [read $lef]
    close $lef
    if {![regexp {\n  OBS\n(.*?)\n  END} $text -> obstruction_text]} {
        error "no obstruction in $out/views/$design.lef"
    }
    set obstructions [lsort -dictionary [lmap {line layer} [regexp -all -inline {LAYER (M\d+) ;} $obstruction_text] {set layer}]]
    set pin_text [join [lmap layer [lsort [dict keys $pin_layers]] {format "%s (%d)" $layer [dict get $pin_layers $layer]}] " and "]
    entry views/$design.lef - - "abstract: signal pins on $pin_text, supply pins [join [lsort $supply_pins] { and }]\
        on their M7 straps, obstructions over the whole outline on [join $obstructions {, }]"

    # Scan chains
    # Each chain runs from scan_in to the SI pin of its first flop, from each
    # flop's QN to the next SI, through any buffers that repair inserted, and
    # ends at the AND with scan_en that drives scan_out. The clock is the port
    # that the first flop's CLK reaches back through the tree.
    proc next_loads {net} {
        set found {}
        set nets [list $net]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    } else {
                        lappend found $iterm
                    }
                }
            }
            set nets $next
        }
        return $found
    }
    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 40} {incr depth} {
            if {[llength [$net getBTerms]] > 0} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "no driver of clock net [$net getName]"
            }
            set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        }
        error "no clock port found from [$inst getName]"
    }
    set chains [open $out/reports/scan_chains.txt w]
    puts $chains "# Scan chains of $design, generated by flow/l2p/views.tcl (make views) from $layout_name\n"
    puts $chains [format "%-6s %-12s %-12s %-8s %6s  %s" chain scan_in scan_out clock flops "first flop, last flop"]
    set chain_summary {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while {1} {
            set scan_loads {}
            set other_loads {}
            foreach iterm [next_loads $net] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend scan_loads $iterm
                } else {
                    lappend other_loads [[$iterm getInst] getName]
                }
            }
            if {[llength $scan_loads] == 1} {
                set flop [[lindex $scan_loads 0] getInst]
                lappend flops $flop
                set net [[$flop findITerm QN] getNet]
                if {[llength $flops] > 100000} {
                    error "scan chain $chain loops"
                }
                continue
            }
            if {[llength $scan_loads] == 0 && "scan_out_gate_$chain" in $other_loads} {
                break
            }
            error "scan chain $chain: [llength $scan_loads] SI loads on [$net getName] after [llength $flops] flops"
        }
        set clock [clock_port [lindex $flops 0]]
        set ends [lmap flop [list [lindex $flops 0] [lindex $flops end]] {string map {\\ {}} [$flop getName]}]
        puts $chains [format "%-6d %-12s %-12s %-8s %6d  %s, %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock \
            [llength $flops] {*}$ends]
        lappend chain_summary "$chain $clock [llength $flops]"
    }
    close $chains
    if {[llength $chain_summary] == 0} {
        error "no scan chain found"
    }
    entry reports/scan_chains.txt - - "[llength $chain_summary] scan chains traced through the routed netlist\
        (chain, clock, flops: [join $chain_summary {; }]); scan_en high shifts, and scan_out is 0 while it is low"

    # Extraction
    # It drops the router's patches from the database in memory, so it comes
    # after every view that reads the wires, and the database is never written.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/[spef_file SS]
    foreach corner [lrange $corner_names 1 end] {
        file link -hard $out/[spef_file $corner] $out/[spef_file SS]
    }
    set signal_nets 0
    set routed 0
    foreach net [$block getNets] {
        set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {[$net getSigType] in {POWER GROUND} || $connections < 2} {
            continue
        }
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed < $signal_nets} {
        error "$routed of $signal_nets connected signal nets are routed"
    }
    foreach corner $corner_names {
        set same [expr {$corner eq "SS" ? "" : ", a hard link of [spef_file SS]"}]
        entry [spef_file $corner] $corner - "parasitics of all $signal_nets connected signal nets, extracted with the platform's\
            one rule set, which serves every corner$same"
    }
    close $manifest
    exit
}

# Timing model of one corner
# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, which would hide hold misses at the top level.
# Each corner reads the functional constraints as the func session wrote them.
# Read from the source instead, they gave rsp_valid a clock-to-output of
# 577.2 ps at SS and 1.44 fF, where the block's own timing without derates
# reads 563.8 ps and the model from the written constraints 562.7 ps. The
# driving cells and derates are skipped: the model counts the clock port's
# driving cell (about 25 ps) into every arc, and the chip applies its own
# derate to the model.
set ::clock_tree_built 1
if {$session in $corner_names} {
    read_libraries $session
    read_spef $out/[spef_file $session]
    set model_sdc views/${design}_func.sdc
    foreach command {set_driving_cell set_timing_derate} {
        rename $command sdc_$command
        proc $command {args} {}
    }
    utl::teeStringBegin
    read_sdc $out/$model_sdc
    set warnings [string trim [utl::teeStringEnd]]
    foreach command {set_driving_cell set_timing_derate} {
        rename $command {}
        rename sdc_$command $command
    }
    if {$warnings ne ""} {
        error "constraints do not fit the netlist"
    }
    write_sdc -no_timestamp $::env(WORK_DIR)/timing_model_$session.sdc

    set liberty views/${design}_$session.lib
    write_timing_model -library_name ${design}_$session -cell_name $design $out/$liberty
    set model [open $out/$liberty]
    set header [read $model 4000]
    close $model
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
        error "no nominal voltage or temperature in $liberty"
    }
    entry $liberty "$session ([format %g $voltage] V, [format %g $temperature] C), func mode" $macro_estimate \
        "timing model under $model_sdc with propagated clocks on [spef_file $session], input driving cells and OCV derates left out"
    close $manifest
    exit
}

# Constraints of one mode
# The port budgets take their reference pin at the mean clock arrival, which
# needs the tree and its parasitics, so each mode is read at SS on the SPEF
# and written back with every figure resolved.
read_libraries SS
read_spef $out/[spef_file SS]
utl::teeStringBegin
read_sdc constraints/${design}_$session.sdc
set warnings [string trim [utl::teeStringEnd]]
if {$warnings ne ""} {
    error "constraints do not fit the netlist"
}
set sdc views/${design}_$session.sdc
write_sdc -no_timestamp $out/$sdc
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read [set file [open $out/$sdc]]]]]
close $file
entry $sdc "$session mode" - "constraints/${design}_$session.sdc and the interface constraints it sources, written back by\
    write_sdc with propagated clocks and the budgets' reference pins resolved at SS ([llength $references] reference pins);\
    needs no other file"
close $manifest
