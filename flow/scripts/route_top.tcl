# ----------------------------------------------------------------------------
# route_top.tcl
# Tile pin antennas, global and detailed route of the top
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/modes.tcl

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
read_db $build_dir/5_htree.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $shift_sdc
source flow/scripts/stage_rc.tcl

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Antennas at the tile pins
# ----------------------------------------------------------------------------

source flow/scripts/block_diodes.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

clear_route_congestion $build_dir/6_route_congestion.rpt
global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# Routed wires are longer than the placement's estimate, which costs slew on
# long nets and some hold at the fast corner
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# A delay cell that placement pushed away from an SRAM input drives a long
# wire, whose slew the extraction at sign-off reads higher than this estimate
repair_design -case_ports -slew_margin $slew_margin

global_connect
detailed_placement
check_placement -verbose
clear_route_congestion $build_dir/6_route_congestion.rpt
global_route -congestion_report_file $build_dir/6_route_congestion.rpt -verbose

# Detailed routing starts only from global routes without overflow, which
# leaves the adjusted tracks free for a later metal-only change. The router
# writes its report only where a route overflows.
if {[file exists $build_dir/6_route_congestion.rpt]} {
    error "global route overflows, see $build_dir/6_route_congestion.rpt"
}
puts "Global route  no overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1

# Detailed wires run longer than their global routes, and sign-off counts
# the tile pins' own metal on top of the router's figure: one net between
# two tiles read 201.07 at sign-off against a limit of 200, where the
# router's check read 191.75. Nets within the margin of the limit on the
# detailed wires get bridges, and their routes are mended.
repair_antennas $antenna_diode -ratio_margin $routed_antenna_margin -jumper_only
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
report_scenes
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
