# Cell models for the workload simulation of a netlist, from the typical Liberty

source flow/l2p/setup.tcl
source flow/lib/libraries.tcl

set netlist $::env(NETLIST)

# Standard cells
# The macros are left out here, because the simulation takes their
# behavioural models.
foreach file [liberty_files TT] {
    if {[file rootname [file tail $file]] ni $macro_cells} {
        yosys read_liberty -ignore_miss_func $file
    }
}
yosys setattr -mod -unset blackbox =*
yosys write_verilog -noattr $::env(MODELS)

# Internal nets untraced
# Only cell pins take activity in the power analysis, so the nets inside each
# model are kept out of the dump, which halves its size and the run time.
set file [open $::env(MODELS)]
set lines [split [read $file] "\n"]
close $file
set file [open $::env(MODELS) w]
set tracing 1
foreach line $lines {
    if {[string match "module *" $line]} {
        if {![regexp {^module \w+\s*\(([^)]*)\);} $line match port_list]} {
            error "cell models: module header '$line' not understood"
        }
        set ports [split [regsub -all {\s} $port_list ""] ","]
        if {!$tracing} {
            puts $file "/*verilator tracing_on*/"
            set tracing 1
        }
    } elseif {[regexp {^\s*(wire|reg)\s+(\[[^]]*\]\s*)?(\\?\S+)\s*;} $line match kind range name] && $name ni $ports} {
        if {$tracing} {
            puts $file "/*verilator tracing_off*/"
            set tracing 0
        }
    } elseif {[regexp {^\s*(input|output|inout|wire|reg)\s} $line] && !$tracing} {
        puts $file "/*verilator tracing_on*/"
        set tracing 1
    }
    puts $file $line
}
if {!$tracing} {
    puts $file "/*verilator tracing_on*/"
}
close $file

# Clock gates and physical cells
# Liberty skips the clock gates' state tables, so their model is written here.
# Any other cell without a model stops the simulator build.
set file [open $netlist]
set used [lsort -unique [lmap {match name} [regexp -all -inline -line {^ *(\w+_ASAP7_75t_\w+) } [read $file]] {set name}]]
close $file
set models ""
foreach cell $used {
    if {[string match ICG* $cell]} {
        append models "module $cell (input CLK, input ENA, input SE, output GCLK);\n"
        append models "  reg open;\n"
        append models "  always @* if (!CLK) open = ENA | SE;\n"
        append models "  assign GCLK = CLK & open;\n"
        append models "endmodule\n"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        append models "module $cell ();\nendmodule\n"
    }
}
set file [open $::env(MODELS) a]
puts $file $models
close $file
