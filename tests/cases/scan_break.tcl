# A placed database with chain 3 cut at its 800th flop, whose SI is tied back
# to its own QN as before stitching. The scan shift simulation must fail on it.

read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Next flop of a chain, through the buffers that repair may have put in it
proc next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "chain ends at net [$net getName]"
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set step 1} {$step <= 800} {incr step} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
}
set shift_in [$flop findITerm SI]
$shift_in disconnect
$shift_in connect $net
puts "chain 3 cut at [$flop getName]"
write_verilog $::env(NETLIST)
