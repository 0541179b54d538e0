# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair and detailed placement
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set start [clock milliseconds]

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
foreach corner {slow fast} {
    array set suffix $corner_suffix($corner)
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix(stdcell).lib
    foreach cell $macro_cells {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${cell}_$suffix(sram).lib
    }
}
read_db $build_dir/4_place.odb
read_sdc $::env(SDC)
source flow/scripts/stage_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

proc cell_area {} {
    global dbu
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

set placed_area [cell_area]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The fanout limit of 8 binds the tree too. The skew bound keeps the tree
# from spending skew on data paths. No buffer distance is given: the
# builder's least distance is 40 rows, and with it the trunk from the south
# pin took 19 levels and 2.5 ns of insertion.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew \
    -apply_ndr none

# With the spare flops the builder put the macro clock pins 0.25 ns ahead of
# the earliest register and the tile's clock arrivals spread by 1.05 ns,
# which the top reads as 0.72 ns of skew across the hierarchy (limit 0.6).
# Evening out the tree on skew alone brings the spread to 0.84 ns.
repair_clock_tree -no_timing -max_skew $cts_max_skew -rounds 6 -more_rounds

# The SRAM clock pins stay on the net, and the builder gives each a leaf
# buffer of the register tree. Taken off before the tree and hung on a leaf
# with room after it, they ended 420 um from their drivers.
foreach inst [macro_instances] {
    set net [[$inst findITerm $macro_clock_pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [$driver getName]]} {
        error "[$inst getName] is clocked from [$net getName], not from a leaf of the tree"
    }
    puts [format "Macro clock  %-40s  on %-24s  %d pins" [$inst getName] [$net getName] [llength [$net getITerms]]]
}

# The builder puts the leaf buffers of a channel's registers outside its
# fence, up to 660 um from them, where the leaf's slew reached 270 ps. Each
# leaf that clocks only one channel's cells moves to their centre and joins
# the fence.
if {$floorplan_style eq "partition"} {
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set groups {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            lappend groups [$inst getGroup]
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set groups [lsort -unique $groups]
        if {$driver eq "" || [llength $groups] != 1 || [lindex $groups 0] eq "NULL" ||
            ![string match sg13g2_buf* [[$driver getMaster] getName]] || [$driver getGroup] ne "NULL"} {
            continue
        }
        $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        [lindex $groups 0] addInst $driver
        incr moved
    }
    detailed_placement
    puts "Channel clock leaves  $moved moved to their registers"
}

# Port budgets follow the tree, so the constraints are read again once the
# register arrivals are known
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
set tree_area [cell_area]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Shift paths take hold repair with the scan enable free. The macro inputs
# need about 1 ns of delay each, which the hold margin covers with room.
set setup_area [cell_area]
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set hold_area [cell_area]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set repaired_area [cell_area]

# The SRAM write data runs from the slice writer round the east end of the
# macro column and back along each channel, about 2 mm, and reached the pins
# at 1.6 ns of slew where the macro allows 0.6. Estimates read it under 0.4,
# so repair left it. A buffer under each pin whose net spans far takes the
# long wire instead. They go in after hold repair, which else puts its
# delay cells between them and the pins, at the far end.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set feed_buffers {}
set index 0
foreach inst [macro_instances] {
    set group [$block findGroup "channel_$index"]
    incr index
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[net_span $net] < $macro_feed_distance * $dbu} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
        set buffer [insert_buffer -buffer_cell $macro_feed_buffer -load_pins $pin -buffer_name macro_feed \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - [lindex $macro_halo 1] - 2.0}]]]
        lappend feed_buffers $buffer
        $group addInst [$block findInst [get_full_name $buffer]]
    }
}

# The wires to those buffers go round the macro column too, up to 3.6 mm
# where the estimates see 0.7 mm, so a strong buffer after each driver
# takes them
set trunk_nets {}
foreach buffer $feed_buffers {
    set net [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
    if {[net_span $net] >= $macro_trunk_distance * $dbu && [lsearch -exact $trunk_nets [$net getName]] < 0} {
        lappend trunk_nets [$net getName]
    }
}
set trunk_buffers {}
foreach net_name $trunk_nets {
    lappend trunk_buffers [insert_buffer -buffer_cell $macro_trunk_buffer -net [get_nets $net_name] \
        -buffer_name macro_trunk]
}
set_dont_touch [concat $feed_buffers $trunk_buffers]
puts "Macro inputs fed from afar  [llength $feed_buffers] buffers under their pins, [llength $trunk_buffers] at their drivers"

repair_design -case_ports
set fed_area [cell_area]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

join_channel_fences

global_connect
detailed_placement
check_placement -verbose

puts [format "Clock tree runtime  %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
    report_clock_skew -hold -corner $corner
}

puts [format "Cell area  placed %.0f  tree %+.0f  setup %+.0f  hold %+.0f  setup again %+.0f  macro feeds %+.0f um2" \
    $placed_area [expr {$tree_area - $placed_area}] [expr {$setup_area - $tree_area}] \
    [expr {$hold_area - $setup_area}] [expr {$repaired_area - $hold_area}] [expr {$fed_area - $repaired_area}]]
puts [format "Hold cells  %.0f um2, %.1f%% of the cell area" [expr {$hold_area - $setup_area}] \
    [expr {100.0 * ($hold_area - $setup_area) / $fed_area}]]

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}

foreach cell $macro_cells {
    set macros  [get_cells -hierarchical -filter "ref_name == $cell"]
    set inputs  [get_pins -of_objects $macros -filter "direction == input"]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    report_checks -path_delay min -to $inputs -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay max -from $outputs -format full_clock_expanded -fields {slew cap fanout}
}

save_stage 5_cts
