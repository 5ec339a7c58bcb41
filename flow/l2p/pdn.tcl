# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 and M6 straps at the platform's pitch, and M7 straps
# that are the block's supply pins. The chip's M8 straps land on the M7 pins,
# so M7 runs the full height at 10.8 um for each net.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock V6 arrays stand 34 nm apart and the rules want 45, so the M6 to M7
# cuts are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grid
# Every macro has its supply as M4 bars across its width. Denser M5 straps over
# each macro take them up to the core's M6.
define_pdn_grid -name macros -macro -cells $macro_cells -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Feed points
# The chip's M8 straps are taken as 1.6 um wide, 21.6 um apart for each net,
# VSS midway between VDD, from the core's lower edge. Where one lands on an M7
# strap of its own net, the block is fed, and sign-off's power sources are
# these points.
set m8_pitch 21.6
set block [ord::get_db_block]
set core [$block getCoreArea]
set sources [open $out/power_sources.toml w]
foreach net_name {VDD VSS} first {5.4 16.2} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            for {set y [expr {[to_um [$core yMin]] + $first}]} {$y < [to_um [$core yMax]]} {set y [expr {$y + $m8_pitch}]} {
                if {$y > [to_um [$wire yMin]] && $y < [to_um [$wire yMax]]} {
                    lappend points [format {["M7", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "feed points: $net_name [llength $points]"
}
close $sources
