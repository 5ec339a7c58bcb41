# Cell models for the scan shift simulation, from the Liberty of the netlist's corner

source flow/l2p/setup.tcl
source flow/lib/libraries.tcl

set netlist $::env(NETLIST)

# Standard cells and macros
# Liberty gives every combinational cell and flop but skips the clock gates'
# state tables, so their model is written here. Macro outputs are held at 0,
# because no flop takes its data from them in shift.
foreach file [liberty_files SS] {
    if {[file rootname [file tail $file]] in $macro_cells} {
        yosys read_liberty -lib -ignore_miss_func $file
    } else {
        yosys read_liberty -ignore_miss_func $file
    }
}
yosys setattr -mod -unset blackbox =*
yosys setundef -zero -undriven
yosys write_verilog -noattr $::env(MODELS)

# Clock gates and physical cells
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
