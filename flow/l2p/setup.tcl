# Block settings of l2p, by stage of the flow

# Design
set design l2p
set root [pwd]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries and corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners {slow SS typical TT fast FF}
set macro_cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}

# LVT is the base flavour and gives flops, clock buffers and ties. SLVT is for
# critical paths only, because the controller's leakage budget allows it on at
# most 32% of the cells.
set vt_plan {L SL}
set vt_slvt_max_pct 32

# Synthesis
set synthesis_corner SS
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Only the flops in the scan replacement below have a scan twin (DFFHQx4 has
# none), and no scan flop has an asynchronous set or reset, so every other
# sequential cell is barred, along with the platform's congested small cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFLQN* DHL* DLL*}

# Scan replacement, each plain flop to the scan flop of the same drive
set scan_replacement {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
