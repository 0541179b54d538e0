# ----------------------------------------------------------------------------
# load.tcl
# Libraries, stage databases and level settings
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The flow platform's technology LEF names its via rules as sign-off reads them
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

array set corner_suffix {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
    typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

# Flip-flops and their scan twins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

source flow/$level/settings.tcl

# Library views
proc read_libraries {{corner slow}} {
    global kit tech_lef cell_lef corner_suffix macro_cells block_views
    array set suffix $corner_suffix($corner)

    read_lef $tech_lef
    read_lef $cell_lef
    foreach cell $macro_cells {
        read_lef $kit/sg13g2_sram/lef/$cell.lef
    }
    foreach {block lef} [block_lefs] {
        read_lef $lef
    }

    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix(stdcell).lib
    foreach cell $macro_cells {
        read_liberty $kit/sg13g2_sram/lib/${cell}_$suffix(sram).lib
    }
    foreach block [dict keys $block_views] {
        read_liberty [block_liberty $block $corner]
    }
}

# Hardened blocks placed in this level
proc block_lefs {} {
    global block_views
    set result {}
    dict for {block dir} $block_views {
        lappend result $block $dir/$block.lef
    }
    return $result
}

proc block_liberty {block corner} {
    global block_views
    return [dict get $block_views $block]/${block}_$corner.lib
}

# Stage databases
proc load_stage {stage {corner slow}} {
    global build_dir platform
    read_libraries $corner
    read_db $build_dir/$stage.odb
    read_sdc $::env(SDC)
    source flow/scripts/stage_rc.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Instances by query
proc macro_instances {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend result $inst
        }
    }
    return [lsort -command compare_names $result]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Module of a macro that is fenced into the channel under it
proc channel_prefix {inst} {
    global channel_module_depth
    return "[join [lrange [split [$inst getName] .] 0 end-$channel_module_depth] .]."
}

proc channel_members {inst} {
    set prefix [channel_prefix $inst]
    set result {}
    foreach member [[ord::get_db_block] getInsts] {
        if {$member ne $inst && [string first $prefix [$member getName]] == 0} {
            lappend result $member
        }
    }
    return $result
}

# Cells that repair adds for a macro's module join its channel fence, since
# detailed placement otherwise puts them outside it. So do the clock and
# repair buffers that the tools put inside a channel, which legalization
# moved up to 600 um away from the registers that they drive.
proc join_channel_fences {} {
    global floorplan_style
    if {$floorplan_style ne "partition"} {
        return
    }
    set block [ord::get_db_block]
    set index 0
    foreach inst [macro_instances] {
        set group [$block findGroup "channel_$index"]
        foreach member [channel_members $inst] {
            if {[$member getGroup] eq "NULL"} {
                $group addInst $member
            }
        }
        set boxes [[$block findRegion "channel_$index"] getBoundaries]
        foreach other [$block getInsts] {
            if {[$other getGroup] ne "NULL" || [[$other getMaster] isBlock] || [$other isFixed]} {
                continue
            }
            lassign [$other getLocation] x y
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $other
                    break
                }
            }
        }
        incr index
    }
}

# The router keeps the congestion markers of an earlier global route and
# writes them into the next one's report, so both go before each route
proc clear_route_congestion {report} {
    file delete $report
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
