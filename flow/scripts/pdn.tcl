# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid and supply connections
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

if {$grid_style eq "partition"} {
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# A TopMetal1 pair in the channel between the tile columns joins the spine's
# grid to the TopMetal2 straps over the tiles. pdngen drops, without a
# message, a TopMetal1 strap that stands a few microns from one laid before it
# (2.5 um was too near), so the pair is laid first, at the channel centre, and
# a regular strap that falls next to it gives way. Straps within about 4 um of
# a tile edge are cut back to the spine.
if {$grid_style eq "top"} {
    set core          [$block getCoreArea]
    set tile_width    [expr {[[[ord::get_db] findMaster $tile_cell] getWidth] / double($dbu)}]
    set channel_left  [expr {[$core xMin] / double($dbu) + $tile_width}]
    set channel_right [expr {$channel_left + $tile_channel}]
    set pair_width    [expr {2 * [dict get $channel_strap width] + [dict get $channel_strap spacing]}]
    set grid          [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
    set pair_left     [expr {round(($channel_left + $channel_right - $pair_width) / 2 / $grid) * $grid}]
    if {$pair_left < $channel_left + [dict get $channel_strap edge_spacing]} {
        error "no room for the supply pair in the channel"
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $channel_strap width] \
        -spacing [dict get $channel_strap spacing] -pitch [expr {[$core dx] / double($dbu)}] \
        -offset [expr {$pair_left + [dict get $channel_strap width] / 2 - [$core xMin] / double($dbu)}] \
        -number_of_straps 1
}

add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $topmetal1_strap width] \
    -pitch [dict get $topmetal1_strap pitch] -offset [dict get $topmetal1_strap offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 runs along the rails, so it joins them only through TopMetal1
if {[llength $metal5_strap] > 0} {
    add_pdn_stripe -grid core -layer Metal5 -width [dict get $metal5_strap width] \
        -pitch [dict get $metal5_strap pitch] -offset [dict get $metal5_strap offset]
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

if {$grid_style eq "top"} {
    add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $topmetal2_strap width] \
        -pitch [dict get $topmetal2_strap pitch] -offset [dict get $topmetal2_strap offset] \
        -extend_to_boundary
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins run upright on Metal4: Metal5 straps cross them
foreach cell $macro_cells {
    define_pdn_grid -name $cell -macro -cells $cell -grid_over_boundary -halo $macro_grid_halo
    add_pdn_stripe -grid $cell -layer Metal5 -width [dict get $macro_metal5_strap width] \
        -pitch [dict get $macro_metal5_strap pitch] -offset [dict get $macro_metal5_strap offset]
    add_pdn_connect -grid $cell -layers {Metal4 Metal5}
    add_pdn_connect -grid $cell -layers {Metal5 TopMetal1}
}

# Hardened blocks bring TopMetal1 supply pins, joined from TopMetal2
foreach block_cell [dict keys $block_views] {
    define_pdn_grid -name $block_cell -macro -cells $block_cell -grid_over_boundary
    add_pdn_connect -grid $block_cell -layers {TopMetal1 TopMetal2}
}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The top is fed only at the TopMetal2 strap ends on the west and east edges
if {$grid_style eq "top"} {
    set feed_length [expr {round($feed_pin_length * $dbu)}]
    set die [$block getDieArea]
    foreach net_name {VDD VSS} {
        set net   [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
        set feeds 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $feed_length}] \
                                      [expr {[$die xMax] - $feed_length}] [$die xMax]] {
                    if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
                        set pin [odb::dbBPin_create $bterm]
                        odb::dbBox_create $pin [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax]
                        $pin setPlacementStatus FIRM
                        incr feeds
                    }
                }
            }
        }
        puts "Feed points  $net_name  $feeds"
        if {$feeds == 0} {
            error "$net_name has no TopMetal2 strap end at the die edge"
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    error "supply pins without a net: [lrange $open_pins 0 19]"
}

# A dropped channel strap shows in check_power_grid only as a cut net
if {$grid_style eq "top"} {
    set spine_low  [expr {[$core yMin] + [[[ord::get_db] findMaster $tile_cell] getHeight]}]
    set spine_high [expr {$spine_low + round($spine_height * $dbu)}]
    foreach net_name {VDD VSS} {
        set through 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
                    && [$box xMin] >= round($channel_left * $dbu) && [$box xMax] <= round($channel_right * $dbu)
                    && [$box yMin] < $spine_low && [$box yMax] > $spine_high} {
                    incr through
                }
            }
        }
        if {$through == 0} {
            error "no $net_name strap runs through the channel between the tile columns"
        }
    }
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $build_dir/3_pdn_$net_name.rpt
}

save_stage 3_pdn
