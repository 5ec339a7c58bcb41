yosys -import
source flow/l2p/setup.tcl
source flow/lib/libraries.tcl

set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
file mkdir $out

# Cells and macros as black boxes
set libraries [liberty_files $synthesis_corner]
foreach file $libraries {
    read_liberty -lib -overwrite $file
}

# The RTL instantiates its macros and clock gates by hand, so they stay even where unloaded.
setattr -mod -set keep 1 {*}[lmap cell $macro_cells {string cat = $cell}] =ICG*

# RTL, without its assertions, which only simulation checks
foreach file [rtl_files] {
    read_verilog -sv -noassert -defer $file
}

# MATCH_DEPTH in the environment overrides the RTL's value, for sizing runs only.
set parameters {}
if {[info exists ::env(MATCH_DEPTH)]} {
    set parameters [list -chparam MATCH_DEPTH $::env(MATCH_DEPTH)]
}
hierarchy -check -top $design {*}$parameters

# Units kept apart for the count by unit; the hand-over netlist is flat.
if {$by_unit} {
    setattr -mod -set keep_hierarchy 1 $design/c:* %M
    synth -top $design -noabc -extra-map +/choices/kogge-stone.v
    flatten
} else {
    synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
}
opt -purge

# Flops keep the names of their RTL registers, which the equivalence proofs use.
splitnets
yosys rename -wire t:\$_*DFF*_
dfflibmap -liberty [lsearch -inline -glob $libraries *SEQ_[lindex $vt_plan 0]VT_*] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# Logic mapping for delay at the core period, with rounds of restructuring. There
# is no full-adder map, since the kit's FAx1 and HAxp5 give slower adders than
# gates mapped for delay, and carries take the Kogge-Stone lookahead from above.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $port_buffer 0]"
puts $constraints "set_load 5.0"
close $constraints
set cell_libraries [lsearch -all -inline -glob $libraries */asap7sc7p5t_*]
abc -script flow/synth/abc.script -D 1176 -constr $out/abc.constr {*}[concat {*}[lmap file $cell_libraries {list -liberty $file}]] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped

# Reports and netlist
if {$by_unit} {
    tee -o $out/units.txt stat -top $design {*}[concat {*}[lmap file $libraries {list -liberty $file}]]
} else {
    tee -o $out/stat.txt stat {*}[concat {*}[lmap file $libraries {list -liberty $file}]]
    write_verilog -noattr -noexpr -nohex -nodec $out/$design.mapped.v
}
