# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitch and detailed placement
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set start [clock milliseconds]

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Sites left free on each side of every cell
set_placement_padding -global -left $placement_padding -right $placement_padding

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# ----------------------------------------------------------------------------
# Spare cells and scan stitch
# ----------------------------------------------------------------------------

# Spares go in after global placement, so that their regions are known, and
# ahead of the stitch and the clock tree, which both take the spare flops
source flow/scripts/netlist.tcl
source flow/scripts/spares.tcl
source flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# The scan enable reaches every register and is held by case analysis in the
# functional constraints, so the fanout limit builds its tree only with -case_ports
estimate_parasitics -placement
repair_design -case_ports
global_connect

join_channel_fences

detailed_placement
check_placement -verbose

puts [format "Placement runtime  %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set faults {}
set macros [macro_instances]
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
}
puts "Macros  [llength $macros] inside the core, on grid, apart"

# ----------------------------------------------------------------------------
# Supply and constraint checks
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $build_dir/4_place_$net_name.rpt
}

check_setup -verbose -unconstrained_endpoints > $build_dir/4_place_check_setup.rpt
set file [open $build_dir/4_place_check_setup.rpt]
set unconstrained [string trim [read $file]]
close $file
puts "Unconstrained endpoints: [expr {$unconstrained eq "" ? "none" : "\n$unconstrained"}]"
if {$unconstrained ne ""} {
    error "unconstrained endpoints, see $build_dir/4_place_check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}

# Macro read paths
foreach cell $macro_cells {
    set outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $cell"] -filter "direction == output"]
    report_checks -path_delay max -from $outputs -format full_clock_expanded -fields {slew cap fanout}
}

save_stage 4_place
