# The clock pin of merge record bank 2 made 20 ns late by a wire delay assigned
# into it at every corner. That is far beyond the spread of the placed database,
# which has no clock tree yet, so the pin is the latest sink on any database.
# The clock report must fail on skew and name this pin.

set skewed_inst [[ord::get_db_block] findInst u_merge.u_record2.u_macro]
set skewed_net [[$skewed_inst findITerm clk] getNet]
set driver ""
foreach iterm [$skewed_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
foreach bterm [$skewed_net getBTerms] {
    set driver [get_ports [$bterm getName]]
}
if {$driver eq ""} {
    error "no driver of the clock net of u_merge.u_record2.u_macro"
}
foreach scene [sta::scenes] {
    set_assigned_delay -net -scene $scene -from $driver -to [get_pins u_merge.u_record2.u_macro/clk] 20000
}
