# ----------------------------------------------------------------------------
# route.tcl
# Global route, antennas, detailed route and fill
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
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/scripts/stage_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 carries the cells' pins and the macros' pin escapes, so crowding it
# slows the detailed route most
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

clear_route_congestion $build_dir/6_route_congestion.rpt
global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold is judged again with the scan enable free, as after the tree
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $route_hold_margin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
join_channel_fences
detailed_placement
clear_route_congestion $build_dir/6_route_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/6_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Every channel signal leaves by the channel's east end, so the global route
# is judged in a box there as wide as the channel is high
set mouths {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend mouths [list [$inst getName] [$box xMax] [expr {[$box yMin] - round($macro_channel * $dbu)}] \
        [expr {[$box xMax] + round($macro_channel * $dbu)}] [$box yMin]]
}

# The router writes the report only where a route overflows
set report ""
if {[file exists $build_dir/6_route_congestion.rpt]} {
    set file [open $build_dir/6_route_congestion.rpt]
    set report [read $file]
    close $file
}
foreach mouth $mouths {
    lassign $mouth name x1 y1 x2 y2
    set overflow 0
    foreach {match llx lly urx ury} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        set llx [expr {round($llx * $dbu)}]
        set lly [expr {round($lly * $dbu)}]
        if {$llx < $x2 && [expr {round($urx * $dbu)}] > $x1 && $lly < $y2 && [expr {round($ury * $dbu)}] > $y1} {
            incr overflow
        }
    }
    puts [format "Channel mouth  %-40s  %d gcells with overflow" $name $overflow]
}

# Detailed routing starts only from global routes without overflow, which
# leaves the adjusted tracks free for a later metal-only change
set overflowing [llength [regexp -all -inline {violation type:} $report]]
if {$overflowing > 0} {
    error "global route leaves $overflowing gcells with overflow, see $build_dir/6_route_congestion.rpt"
}
puts "Global route  no overflow"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: the decap cells break Metal1 spacing (M1.b) by their rails
filler_placement $fill_cells
global_connect
check_placement -verbose

puts [format "Route runtime  %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

save_stage 6_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas
report_design_area

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
