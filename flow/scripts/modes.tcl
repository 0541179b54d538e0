# ----------------------------------------------------------------------------
# modes.tcl
# Shift mode beside the functional one
# ----------------------------------------------------------------------------

# The shift mode times every clock at once, crossings included, at both
# corners, so that repair sees its hold paths too. The functional mode must
# have been read under its own name first, or the shift mode replaces it.
proc add_shift_mode {sdc} {
    read_sdc -mode shift $sdc
    foreach corner {slow fast} {
        set libraries {}
        foreach library [get_libs *] {
            if {[string match *_${corner}* [get_name $library]]} {
                lappend libraries [get_name $library]
            }
        }
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

proc report_scenes {} {
    foreach scene {slow fast shift_slow shift_fast} {
        puts "Scene $scene"
        report_checks -path_delay max -scenes $scene -format slack_only
        report_checks -path_delay min -scenes $scene -format slack_only
    }
}
