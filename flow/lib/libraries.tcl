# Library and source lists by corner and Vt plan (liberty_files, lef_files, read_libraries, rtl_files)

proc liberty_files {corner} {
    global platform_dir vt_plan macro_cells
    set files {}
    foreach vt $vt_plan {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
        }
    }
    foreach macro $macro_cells {
        lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    return $files
}

proc lef_files {} {
    global platform_dir vt_plan macro_cells
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vt_plan {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        lappend files $platform_dir/lef/$macro.lef
    }
    return $files
}

# Standard cells come first so that the session takes their units (ps, fF).
proc read_libraries {corner_names} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corner_names] > 1} {
        define_corners {*}$corner_names
        foreach corner $corner_names {
            foreach file [liberty_files $corner] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [liberty_files $corner_names] {
            read_liberty $file
        }
    }
}

proc rtl_files {} {
    global root
    set files {}
    set list [open $root/rtl/FILES]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend files $root/$line
    }
    close $list
    return $files
}
