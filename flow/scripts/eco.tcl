# ----------------------------------------------------------------------------
# eco.tcl
# Timing and tie-pair repair on the routed layout
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/modes.tcl

set start [clock milliseconds]

# ----------------------------------------------------------------------------
# Slow and fast corners, functional and shift modes
# ----------------------------------------------------------------------------

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
foreach {block_cell lef} [block_lefs] {
    read_lef $lef
}
foreach corner {slow fast} {
    array set suffix $corner_suffix($corner)
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix(stdcell).lib
    foreach cell $macro_cells {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$suffix(sram).lib
    }
    foreach block_cell [dict keys $block_views] {
        read_liberty -corner $corner [block_liberty $block_cell $corner]
    }
}
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode [file join [file dirname $::env(SDC)] shift.sdc]
source flow/scripts/stage_rc.tcl

# The shift mode is timed with the scan enable and the test mode free, as
# the repair stages time it. Held constant, their nets escape the timer's
# limit checks, which sign-off still makes on them.
set_mode shift
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
set_mode func

set block [ord::get_db_block]

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

set scenes    {slow fast shift_slow shift_fast}
set spef_file $build_dir/7_eco.spef

# The rules give one capacitance for every corner, 8.5% over sign-off's
# nominal extraction, which sign-off scales by 1.12 at the slow corner and
# 0.88 at the fast one. Without the same scale the fast corner was timed with
# a quarter more capacitance than sign-off's, and its hold read 23 ps
# optimistic at the top. The scenes of each corner read their own copy with
# the unit scaled.
set capacitance_scale {slow 1.032 fast 0.811}

proc extract_timing {} {
    global platform spef_file capacitance_scale
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef_file
    set file [open $spef_file]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text -> value unit]} {
        error "no C_UNIT in $spef_file"
    }
    foreach {corner scale} $capacitance_scale {
        set corner_file [file rootname $spef_file]_$corner.spef
        set file [open $corner_file w]
        puts -nonewline $file [regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$value * $scale}] $unit"]
        close $file
        foreach scene [list $corner shift_$corner] {
            read_spef -corner $scene $corner_file
        }
    }
}

proc violation_count {scene check} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -$check -violators
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

# Worst and total slack of each scene and the limit violations, as a list
# of what fails
proc timing_summary {title} {
    global scenes
    set failures {}
    puts "ECO timing $title"
    puts [format "  %-12s %10s %10s %10s %10s %6s %6s %6s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap fanout]
    foreach name $scenes {
        set scene [sta::find_scene $name]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold_total  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        set slew [violation_count $name max_slew]
        set cap  [violation_count $name max_capacitance]
        set fanout [violation_count $name max_fanout]
        puts [format "  %-12s %+10.3f %10.3f %+10.3f %10.3f %6d %6d %6d" $name $setup $setup_total $hold $hold_total \
            $slew $cap $fanout]
        if {$setup < 0} { lappend failures setup }
        if {$hold < 0}  { lappend failures hold }
        if {$slew > 0}  { lappend failures max_slew }
        if {$cap > 0}   { lappend failures max_capacitance }
        if {$fanout > 0} { lappend failures max_fanout }
    }
    return [lsort -unique $failures]
}

proc standard_cells {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller]} {
            lappend result $inst
        }
    }
    return $result
}

# Each metal revision bit's two ties, by bit, and how far apart they stand
proc revision_tie_pairs {} {
    global block revision_ties
    set pairs [dict create]
    foreach inst [$block getInsts] {
        if {[string match [lindex $revision_ties 0] [$inst getName]]
                && [regexp {g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
            dict set pairs $bit $kind $inst
        }
    }
    return $pairs
}

proc tie_distance {high low} {
    lassign [$high getLocation] high_x high_y
    lassign [$low getLocation] low_x low_y
    return [expr {abs($high_x - $low_x) + abs($high_y - $low_y)}]
}

extract_timing
set failures [timing_summary "on the routed layout"]

# A metal-only revision moves a bit from one tie to the other on Metal1 and
# Metal2, so the two must stand side by side. Legalization can part them.
set tie_reach 10.0
if {[info exists revision_ties]} {
    dict for {bit pair} [revision_tie_pairs] {
        if {[tie_distance [dict get $pair high] [dict get $pair low]] > $tie_reach * [$block getDefUnits]} {
            lappend failures revision_ties
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$failures eq {}} {
    puts "ECO nothing fails on extracted parasitics, so the routed layout is kept unchanged"
} else {
    puts "ECO repairs  [join $failures {, }]"
    remove_fillers

    # Cells and net pins before the edits
    set cells_before [dict create]
    foreach inst [standard_cells] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins_before [$net getName] [lsort $pins]
    }

    # Each repair aims 30 ps past zero, which the new wires of the changed
    # nets may take back
    global_route -start_incremental
    if {"max_slew" in $failures || "max_capacitance" in $failures || "max_fanout" in $failures} {
        repair_design
    }
    if {"setup" in $failures} {
        set eco_setup_margin 0.03
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $failures} {
        set eco_hold_margin 0.03
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # The tie-low cells are interchangeable, so they trade places, nearest
    # pairs first, until each stands beside its bit's tie-high
    if {"revision_ties" in $failures} {
        set pairs  [revision_tie_pairs]
        set places [lmap bit [dict keys $pairs] {
            set low [dict get $pairs $bit low]
            list {*}[$low getLocation] [$low getOrient]
        }]
        set choices {}
        dict for {bit pair} $pairs {
            lassign [[dict get $pair high] getLocation] high_x high_y
            for {set index 0} {$index < [llength $places]} {incr index} {
                lassign [lindex $places $index] x y
                lappend choices [list [expr {abs($x - $high_x) + abs($y - $high_y)}] $bit $index]
            }
        }
        set placed_bits {}
        set used_places {}
        foreach choice [lsort -integer -index 0 $choices] {
            lassign $choice distance bit index
            if {$bit in $placed_bits || $index in $used_places} {
                continue
            }
            lappend placed_bits $bit
            lappend used_places $index
            lassign [lindex $places $index] x y orient
            set low [dict get $pairs $bit low]
            $low setOrient $orient
            $low setLocation $x $y
        }
        dict for {bit pair} $pairs {
            set apart [expr {[tie_distance [dict get $pair high] [dict get $pair low]] / double([$block getDefUnits])}]
            puts [format "ECO revision bit %s: ties %.2f um apart" $bit $apart]
            if {$apart > $tie_reach} {
                error [format "revision bit %s: its ties stand %.2f um apart" $bit $apart]
            }
        }
    }

    # Only new, resized and moved cells are legalized
    set locked {}
    foreach inst [standard_cells] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_channel_fences
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Cells that are new, resized or moved
    set added   0
    set resized 0
    set changed [dict create]
    foreach inst [standard_cells] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name]} {
            incr added
            dict set changed $name 1
        } elseif {[dict get $cells_before $name] ne $now} {
            if {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
                incr resized
            }
            dict set changed $name 1
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [standard_cells]]}]

    # The wires of every net whose pins changed or moved are routed again
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins  {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            lappend pins $inst/[[$iterm getMTerm] getName]
            if {[dict exists $changed $inst]} {
                set moved 1
            }
        }
        set name [$net getName]
        if {!$moved && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $pins]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "ECO cells  $added added, $removed removed, $resized resized, $rerouted nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1

    # New wires can break antenna rules where the old ones did not
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1
    }

    # Plain fill only: the decap cells break Metal1 spacing (M1.b) by their rails
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

puts [format "ECO runtime  %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

save_stage 7_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$failures ne {}} {
    check_antennas
    extract_timing
    set remaining [timing_summary "after repair"]
    if {$remaining eq {}} {
        puts "ECO result  nothing fails"
    } else {
        puts "ECO result  still failing: [join $remaining {, }]"
    }
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
