# ----------------------------------------------------------------------------
# block_diodes.tcl
# Antenna diodes on the nets across the tile edges
# ----------------------------------------------------------------------------

# The router judges the top's wires against the tile's abstract pins, while
# the merged GDS joins them to the tile's own wires and gates, so a net that
# crosses a tile edge can break the antenna rule unseen. A diode goes beside
# each tile input and beside each gate that a tile output drives.

set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_block  [ord::get_db_block]
set diode_units  [$diode_block getDefUnits]
set diode_count  0
set diode_gates  {}

# Nearest row position, legalized afterwards
proc add_block_diode {net x y} {
    global diode_master diode_block diode_units diode_count
    set inst [odb::dbInst_create $diode_block $diode_master "tile_antenna_$diode_count"]
    set target_x [expr {round($x * $diode_units)}]
    set target_y [expr {round($y * $diode_units)}]
    set best  ""
    set reach 1e12
    foreach row [$diode_block getRows] {
        set box  [$row getBBox]
        set left [expr {min(max($target_x, [$box xMin]), [$box xMax] - [$diode_master getWidth])}]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y) + abs($left - $target_x)}]
        if {$distance < $reach} {
            set reach $distance
            set best  [list $row $left [$box yMin]]
        }
    }
    lassign $best row left bottom
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diode_count
}

# ----------------------------------------------------------------------------
# Tile inputs and the gates behind tile outputs
# ----------------------------------------------------------------------------

foreach tile [macro_instances] {
    if {[[$tile getMaster] getName] ne $tile_cell} {
        continue
    }
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }

        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_block_diode $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $diode_units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $diode_units}]
            continue
        }

        # One diode for each gate pin, beside the gate's lower right corner
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set gate [list [$net getName] [$inst getName] [[$load getMTerm] getName]]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock] || $gate in $diode_gates} {
                continue
            }
            lappend diode_gates $gate
            set box [$inst getBBox]
            add_block_diode $net [expr {[$box xMax] / double($diode_units)}] [expr {[$box yMin] / double($diode_units)}]
        }
    }
}

puts "Tile pin antenna diodes  $diode_count"

global_connect
detailed_placement
check_placement -verbose
