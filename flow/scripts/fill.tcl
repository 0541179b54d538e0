# ----------------------------------------------------------------------------
# fill.tcl
# Decap cells and metal fill on the routed level
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/$level/fill.tcl

read_libraries
read_db $build_dir/7_eco.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc units {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Routed shapes by layer, in bins
# ----------------------------------------------------------------------------

set bin_size [units 20.0]

proc bin_add {table_name layer box item} {
    upvar 1 $table_name table
    global bin_size
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            dict lappend table "$layer $bx $by" $item
        }
    }
}

proc bin_items {table layer box} {
    global bin_size
    lassign $box x1 y1 x2 y2
    set items {}
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            if {[dict exists $table "$layer $bx $by"]} {
                lappend items {*}[dict get $table "$layer $bx $by"]
            }
        }
    }
    return [lsort -unique $items]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grown {box distance} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $distance}] [expr {$y1 - $distance}] [expr {$x2 + $distance}] [expr {$y2 + $distance}]]
}

# Wires and vias of signal and clock nets; a via counts on both its metals
set wires {}
set clock_wires {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            bin_add wires $layer $box $box
            if {[$net getSigType] eq "CLOCK"} {
                lappend clock_wires [list $layer $box]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Decap cells in place of fill cells
# ----------------------------------------------------------------------------

# A decap cell brings the diffusion that the kit's density rules ask for,
# and ties its gate over the rails on Metal1. It takes the place of a fill
# cell only where no signal wire or via on Metal1 comes within the rule's
# spacing, so that the routed wires keep their room.
lassign $decap_swap fill_master decap_master spare_master
set fill_cell  [[ord::get_db] findMaster $fill_master]
set decap_cell [[ord::get_db] findMaster $decap_master]
set spare_cell [[ord::get_db] findMaster $spare_master]
if {[$fill_cell getWidth] != [$decap_cell getWidth] + [$spare_cell getWidth]} {
    error "$decap_master and $spare_master do not fill the place of $fill_master"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $fill_cell} {
        continue
    }
    set bbox [$inst getBBox]
    set box [grown [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] [units $decap_wire_space]]
    set clear 1
    foreach wire_box [bin_items $wires Metal1 $box] {
        if {[overlaps $box $wire_box]} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        incr kept
        continue
    }
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set decap [odb::dbInst_create $block $decap_cell ${name}_decap]
    set spare [odb::dbInst_create $block $spare_cell ${name}_spare]
    # A flipped row runs its cells from the other side
    set decap_x [expr {$orientation in {MY R180} ? $x + [$spare_cell getWidth] : $x}]
    set spare_x [expr {$orientation in {MY R180} ? $x : $x + [$decap_cell getWidth]}]
    foreach {cell cell_x} [list $decap $decap_x $spare $spare_x] {
        $cell setOrient $orientation
        $cell setLocation $cell_x $y
        $cell setPlacementStatus FIRM
    }
    incr swapped
}
global_connect
puts "Decap cells  $swapped in place of $fill_master, $kept fill cells kept beside Metal1 wires"

# ----------------------------------------------------------------------------
# Fill areas
# ----------------------------------------------------------------------------

# Rectangles of the die, less its edge band and the outlines of hardened
# blocks, which fill themselves, grown by the given space
proc fill_areas {block_space} {
    global die fill_edge_space block_views
    set edge [units $fill_edge_space]
    set blocked {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] in [dict keys $block_views]} {
            set bbox [$inst getBBox]
            lappend blocked [grown [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] [units $block_space]]
        }
    }
    set x_edges [list [expr {[$die xMin] + $edge}] [expr {[$die xMax] - $edge}]]
    foreach box $blocked {
        lappend x_edges [lindex $box 0] [lindex $box 2]
    }
    set x_edges [lsort -integer -unique $x_edges]
    set areas {}
    foreach left [lrange $x_edges 0 end-1] right [lrange $x_edges 1 end] {
        set bottom [expr {[$die yMin] + $edge}]
        set spans {}
        foreach box [lsort -integer -index 1 $blocked] {
            if {[lindex $box 0] < $right && [lindex $box 2] > $left} {
                lappend spans [lindex $box 1] [lindex $box 3]
            }
        }
        lappend spans [expr {[$die yMax] - $edge}] [expr {[$die yMax] - $edge}]
        foreach {span_bottom span_top} $spans {
            if {$span_bottom > $bottom} {
                lappend areas [list $left $bottom $right $span_bottom]
            }
            set bottom [expr {max($bottom, $span_top)}]
        }
    }
    return $areas
}
set edge  [units $fill_edge_space]
set areas [fill_areas $fill_block_space]

# The whole rules fill every area. Where a level keeps lanes of TopMetal2
# free for the level above, that layer is filled only between them. Where
# its TopMetal fill keeps further off the blocks than its other fill, Metal1
# to Metal5 and the two TopMetals fill areas of their own.
set fill_dir $build_dir/fill
set topmetal_areas {}
if {[llength $topmetal2_lanes] > 0} {
    set area_rules $fill_dir/rules_below_topmetal2.json
    set lane_rules $fill_dir/rules_topmetal2.json
} elseif {$fill_topmetal_block_space != $fill_block_space} {
    set area_rules $fill_dir/rules_metal.json
    set topmetal_areas [fill_areas $fill_topmetal_block_space]
} else {
    set area_rules $fill_dir/rules.json
}

foreach area $areas {
    density_fill -rules $area_rules -area [lmap value $area {microns $value}]
}
foreach area $topmetal_areas {
    density_fill -rules $fill_dir/rules_topmetal.json -area [lmap value $area {microns $value}]
}

set lane_strips {}
if {[llength $topmetal2_lanes] > 0} {
    set pitch  [dict get $topmetal2_lanes pitch]
    set centre [dict get $topmetal2_lanes centre]
    set half   [expr {[dict get $topmetal2_lanes width] / 2.0}]
    set top    [microns [expr {[$die yMax] - $edge}]]
    set bottom [microns [expr {[$die yMin] + $edge}]]
    set first  [expr {$centre - ceil(($centre - $bottom) / $pitch) * $pitch}]
    for {set lane $first} {$lane - $half < $top} {set lane [expr {$lane + $pitch}]} {
        set strip_bottom [expr {max($bottom, $lane + $half)}]
        set strip_top    [expr {min($top, $lane + $pitch - $half)}]
        if {$strip_top - $strip_bottom >= [dict get $topmetal2_lanes least_strip]} {
            lappend lane_strips [list [microns [expr {[$die xMin] + $edge}]] $strip_bottom \
                [microns [expr {[$die xMax] - $edge}]] $strip_top]
            density_fill -rules $lane_rules -area [lindex $lane_strips end]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Fill by layer, in bins
set fills {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    bin_add fills [[$fill getTechLayer] getName] \
        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $fill
}

set layer_names [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
proc neighbours {name} {
    global layer_names
    set index [lsearch $layer_names $name]
    return [lrange $layer_names [expr {max(0, $index - 1)}] [expr {$index + 1}]]
}

# Signal pins keep room on their own metal and the metals beside it for the
# level above, whose wires and vias end on them from beyond the edge
set keepouts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_box [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [units $fill_pin_space]]
            foreach layer [neighbours [[$box getTechLayer] getName]] {
                lappend keepouts [list $layer $pin_box]
            }
        }
    }
}

# Clock wires keep fill further off than other wires: sign-off's extraction
# does not see fill, and the tree's balance stays as it was measured
foreach item $clock_wires {
    lassign $item layer box
    lappend keepouts [list $layer [grown $box [units $fill_clock_space]]]
}

set removed {}
foreach item $keepouts {
    lassign $item layer box
    foreach fill [bin_items $fills $layer $box] {
        if {[dict exists $removed $fill]} {
            continue
        }
        set rect [$fill getRect]
        if {[overlaps $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
            odb::dbFill_destroy $fill
            dict set removed $fill 1
        }
    }
}

set counts {}
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
puts "Fill areas  [llength $areas], TopMetal areas [llength $topmetal_areas], TopMetal2 strips [llength $lane_strips], fill removed at keep-outs [dict size $removed]"
dict for {layer count} $counts {
    puts [format "Fill  %-10s %7d" $layer $count]
}
if {[dict size $counts] == 0} {
    error "no fill was placed"
}

# The strips of TopMetal2 fill, which the level's abstract marks as
# obstructions for the level above
set file [open $fill_dir/topmetal2_strips.txt w]
foreach strip $lane_strips {
    puts $file [join [lmap value $strip {format %.3f $value}]]
}
close $file

save_stage 8_fill
