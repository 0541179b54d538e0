# ----------------------------------------------------------------------------
# eco_metal.tcl
# Metal-only change of a released level on its spare cells
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set step      $::env(ECO_STEP)
set eco_dir   $::env(ECO_DIR)
set start_dir $::env(ECO_START)

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------

proc cell_record {inst} {
    lassign [$inst getLocation] x y
    return [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc write_cells {file_name} {
    set file [open $file_name w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $file [cell_record $inst]
    }
    close $file
}

# Every instance must keep its name, cell, place and orientation
proc compare_cells {file_name} {
    set block [ord::get_db_block]
    set file [open $file_name]
    set known [dict create]
    set faults {}
    while {[gets $file line] >= 0} {
        set name [lindex $line 0]
        dict set known $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "removed $name"
        } elseif {[cell_record $inst] ne $line} {
            lappend faults "changed $name: was [lrange $line 1 end], is [lrange [cell_record $inst] 1 end]"
        }
    }
    close $file
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend faults "added [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    return $faults
}

proc read_changes {{file_name changes.txt}} {
    global eco_dir
    set changes [dict create route {} trim {} layers {}]
    set file [open $eco_dir/$file_name]
    while {[gets $file line] >= 0} {
        switch [lindex $line 0] {
            route { dict lappend changes route [lindex $line 1] }
            trim  { dict lappend changes trim [lindex $line 1] }
            layers { dict set changes layers [lindex $line 1] [lindex $line 2] }
        }
    }
    close $file
    return $changes
}

proc read_layout {def_file} {
    read_libraries
    read_def $def_file
}

# Names without the escapes of the DEF writer, as the change lists hold them
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Each metal shape of an instance pin, in the layout's coordinates
proc pin_shapes {iterm} {
    set result {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend result "[$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
    return $result
}

if {$step eq "patch"} {

    # ------------------------------------------------------------------------
    # Start database, every cell fixed
    # ------------------------------------------------------------------------

    read_libraries
    read_db $start_dir/8_fill.odb
    set block [ord::get_db_block]

    write_cells $eco_dir/cells_start.txt
    set cell_count 0
    foreach inst [$block getInsts] {
        $inst setPlacementStatus FIRM
        incr cell_count
    }
    puts "ECO start  $cell_count cells fixed, from $start_dir/8_fill.odb"

    # ------------------------------------------------------------------------
    # Connections of the patch
    # ------------------------------------------------------------------------

    # Spare gates and their tie nets are dont_touch, which refuses new
    # connections; the flags are set again once the pins are moved.
    set touched_cells {}
    set touched_nets  {}
    proc release_touch {object list_name} {
        upvar 1 $list_name touched
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend touched $object
        }
    }

    set added   [dict create]
    set removed [dict create]
    set file [open $::env(ECO_EDITS)]
    while {[gets $file line] >= 0} {
        lassign $line verb name pin net_name
        if {$verb eq "net"} {
            if {[$block findNet $name] ne "NULL"} {
                error "ECO net $name exists already"
            }
            odb::dbNet_create $block $name
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO no instance $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO no pin $name/$pin"
        }
        release_touch $inst touched_cells
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            release_touch $old touched_nets
            dict lappend removed [plain_name [$old getName]] [list $name $pin [pin_shapes $iterm]]
            $iterm disconnect
        }
        if {$verb eq "connect"} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "ECO no net $net_name"
            }
            release_touch $net touched_nets
            $iterm connect $net
            dict lappend added $net_name [list $name $pin]
        }
    }
    close $file
    foreach object [concat $touched_cells $touched_nets] {
        $object setDoNotTouch 1
    }

    # ------------------------------------------------------------------------
    # Changed nets
    # ------------------------------------------------------------------------

    # Each net keeps its wire but for the branches to the pins that it lost,
    # which are cut. A net that gains a pin is routed from what is left.
    set file [open $eco_dir/changes_patch.txt w]
    set route_count 0
    set trim_count  0
    foreach name [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
        set net [$block findNet $name]
        if {[dict exists $added $name]} {
            puts $file "route $name"
            incr route_count

            # The revision ties' nets keep to the metals that carry them
            set tie_net_layers Metal1-Metal2
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isOutputSignal] && [$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
                    puts $file "layers $name $tie_net_layers"
                }
            }
        } else {
            puts $file "trim $name"
            incr trim_count
        }
        if {![dict exists $removed $name]} {
            continue
        }
        foreach item [dict get $removed $name] {
            foreach shape [lindex $item 2] {
                puts $file "cut $name $shape"
            }
        }
        foreach iterm [$net getITerms] {
            foreach shape [pin_shapes $iterm] {
                puts $file "keep $name $shape"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $file "keep $name [[$box getTechLayer] getName] [box_text $box]"
                }
            }
        }
    }
    close $file
    puts "ECO nets  $route_count to route, $trim_count only to cut"

    write_db  $eco_dir/patched.odb
    write_def $eco_dir/patched.def
}

if {$step eq "route"} {

    # ------------------------------------------------------------------------
    # Scratch session with every other net held
    # ------------------------------------------------------------------------

    # The router moves wires of neighbouring nets, dont_touch or not, so
    # every net but the changed ones becomes special wiring here. Only the
    # changed nets' wires are taken from this session.
    read_layout $eco_dir/trimmed.def
    set block [ord::get_db_block]
    set changes [read_changes]

    # The metal fill is left out of this session, since the finish step
    # redoes it about the new wires. Held as obstructions, fill shapes beside
    # the spare cells left the router no access to some of their pins.
    set fill_count 0
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
        incr fill_count
    }
    puts "ECO fill  $fill_count shapes left out of the route"

    set routed [dict create]
    foreach name [dict get $changes route] {
        dict set routed $name 1
    }

    set shape [odb::dbShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [plain_name [$net getName]]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                    set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                    foreach box [$via getBoxes] {
                        odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
                    }
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "ECO held  $held nets as special wiring, [dict size $routed] to route"

    # ------------------------------------------------------------------------
    # Route of the changed nets
    # ------------------------------------------------------------------------

    set cells_before [llength [$block getInsts]]
    # The routes are held to counts of iterations, not to times: a time limit
    # ended the first route at the 21st to the 26th iteration as the machine's
    # load went, and so gave other wires from the same inputs
    set eco_route_iterations 10
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    dict for {name layers} [dict get $changes layers] {
        set_net_routing -layers $layers [get_nets $name]
    }
    global_route -verbose

    # Each routed net before detailed routing: the global route's length by
    # layer, and the antenna ratio that a wire of that length on one layer
    # would give against the gate area of the net's inputs, so that a long
    # net into a small spare input is seen before it is drawn
    set dbu  [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set file [open $eco_dir/nets_planned.txt w]
    puts $file [format "%-40s %8s %8s  %-44s %s" Net "HPWL um" "Route um" "Layers (um)" "Antenna ratio"]
    foreach name [lsort [dict keys $routed]] {
        set net [$block findNet $name]
        set lengths [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer 0.0
            }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
        set gate_area 0.0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set point [$iterm getAvgXY]
            if {[lindex $point 0]} {
                lappend xs [lindex $point 1]
                lappend ys [lindex $point 2]
            }
            set mterm [$iterm getMTerm]
            if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
                foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                    set gate_area [expr {$gate_area + [lindex $pair 0]}]
                }
            }
        }
        set hpwl [expr {[llength $xs] ? (([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
            + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu) : 0}]
        set total 0.0
        set worst 0.0
        set text {}
        dict for {layer length} $lengths {
            set total [expr {$total + $length}]
            set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
            if {$gate_area > 0} {
                set worst [expr {max($worst, $length * $width / $gate_area)}]
            }
            lappend text "$layer [format %.0f $length]"
        }
        set ratio [expr {$gate_area > 0 ? [format %.1f $worst] : "no gate"}]
        if {![dict size $lengths]} {
            lappend text "no guides"
        }
        puts $file [format "%-40s %8.1f %8.1f  %-44s %s" $name $hpwl $total [join $text {, }] $ratio]
    }
    close $file
    puts "ECO planned nets, before detailed routing:"
    puts [string trimright [read [set planned [open $eco_dir/nets_planned.txt]]]]
    close $planned

    if {[info exists route_threads]} {
        set_thread_count $route_threads
    }
    detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations

    # A net that only lost pins may still lie in the way of a new pin, named
    # in a violation or within a micron of one; it is routed again too.
    # Violations left after that stop the stage.
    set promoted {}
    set file [open $eco_dir/route_drc.rpt]
    set report [read $file]
    close $file
    foreach {match first second} [regexp -all -inline {srcs: net:(\S+) net:(\S+)} $report] {
        foreach name [list $first $second] {
            set name [plain_name $name]
            if {[dict exists $routed $name] || $name in $promoted} {
                continue
            }
            if {$name in [dict get $changes trim]} {
                lappend promoted $name
            }
        }
    }
    set reach [expr {round(1.0 * [$block getDefUnits])}]
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report] {
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDefUnits])}}]
        foreach name [dict get $changes trim] {
            if {$name in $promoted} {
                continue
            }
            foreach special [[$block findNet $name] getSWires] {
                foreach sbox [$special getWires] {
                    if {[$sbox xMin] < [lindex $box 2] + $reach && [$sbox xMax] > [lindex $box 0] - $reach
                            && [$sbox yMin] < [lindex $box 3] + $reach && [$sbox yMax] > [lindex $box 1] - $reach} {
                        lappend promoted $name
                        break
                    }
                }
                if {$name in $promoted} {
                    break
                }
            }
        }
    }
    if {[llength $promoted] > 0} {
        puts "ECO nets routed again as well: [join $promoted {, }]"
        foreach name $promoted {
            set net [$block findNet $name]
            foreach special [$net getSWires] {
                odb::dbSWire_destroy $special
            }
            $net clearSpecial
            dict set routed $name 1
        }
        global_route -verbose
        detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
    }
    set file [open $eco_dir/changes_routed.txt w]
    foreach name [dict keys $routed] {
        puts $file "route $name"
    }
    foreach name [dict get $changes trim] {
        if {![dict exists $routed $name]} {
            puts $file "trim $name"
        }
    }
    close $file

    # Antennas are mended by layer changes on these nets alone
    set violations [check_antennas -report_file $eco_dir/antenna_first.rpt]
    puts "ECO antennas  $violations after the first route"
    if {$violations > 0} {
        repair_antennas $antenna_diode -jumper_only
        detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
        set violations [check_antennas -report_file $eco_dir/antenna.rpt]
        puts "ECO antennas  $violations after bridges"
    }
    set file [open $eco_dir/route_drc.rpt]
    set report [read $file]
    close $file
    set left [regexp -all {violation type} $report]

    # A spare whose pin the router cannot reach beside a held net is named,
    # so that the patch can take another spare of its kind
    set unreachable {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report] {
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * [$block getDefUnits])}}] bx1 by1 bx2 by2
        foreach name [dict keys $routed] {
            foreach iterm [[$block findNet $name] getITerms] {
                set inst [$iterm getInst]
                set bbox [$inst getBBox]
                if {[string match spare_* [$inst getName]] && [$inst getName] ni $unreachable
                        && [$bbox xMin] < $bx2 + $reach && [$bbox xMax] > $bx1 - $reach
                        && [$bbox yMin] < $by2 + $reach && [$bbox yMax] > $by1 - $reach} {
                    lappend unreachable [$inst getName]
                }
            }
        }
    }
    set file [open $eco_dir/unreachable.txt w]
    foreach name $unreachable {
        puts $file $name
    }
    close $file
    if {$left > 0} {
        error "ECO $left routing violations are left, see $eco_dir/route_drc.rpt; spares beside them: [join $unreachable {, }]"
    }
    if {[llength [$block getInsts]] != $cells_before} {
        error "ECO the route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
    }
    if {$violations > 0} {
        error "ECO $violations antenna violations are left on the changed nets"
    }

    # Only the changed nets' wires leave this session
    foreach net [$block getNets] {
        if {[$net isSpecial] && ![dict exists $routed [plain_name [$net getName]]] && [$net getSigType] ni {POWER GROUND}} {
            foreach special [$net getSWires] {
                odb::dbSWire_destroy $special
            }
        }
    }
    write_def $eco_dir/routed.def
}

if {$step eq "finish"} {

    # ------------------------------------------------------------------------
    # Spliced layout
    # ------------------------------------------------------------------------

    read_layout $eco_dir/spliced.def
    source flow/$level/fill.tcl
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDefUnits]
    set changes [read_changes changes_routed.txt]

    set faults [compare_cells $eco_dir/cells_start.txt]
    if {[llength $faults] > 0} {
        puts "ECO cells changed: [join [lrange $faults 0 19] {; }]"
        error "ECO [llength $faults] cells were added, removed or moved"
    }

    set violations [check_antennas -report_file $eco_dir/antenna_final.rpt]
    if {$violations > 0} {
        error "ECO $violations antenna violations in the spliced layout"
    }

    # ------------------------------------------------------------------------
    # Metal fill about the new wires
    # ------------------------------------------------------------------------

    set rules [dict create]
    set file [open $eco_dir/fill/spaces.txt]
    while {[gets $file line] >= 0} {
        lassign $line layer space
        dict set rules $layer [expr {round($space * $dbu)}]
    }
    close $file

    proc overlaps {a b} {
        lassign $a ax1 ay1 ax2 ay2
        lassign $b bx1 by1 bx2 by2
        return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
    }

    proc grown {box distance} {
        lassign $box x1 y1 x2 y2
        return [list [expr {$x1 - $distance}] [expr {$y1 - $distance}] [expr {$x2 + $distance}] [expr {$y2 + $distance}]]
    }

    # Wires of the routed nets, by layer; a via counts on its metals
    proc wire_boxes {net} {
        set result {}
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return $result
        }
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                lappend result [list [[$via getBottomLayer] getName] $box] [list [[$via getTopLayer] getName] $box]
            } else {
                lappend result [list [[$shape getTechLayer] getName] $box]
            }
        }
        return $result
    }

    set new_wires {}
    foreach name [dict get $changes route] {
        lappend new_wires {*}[wire_boxes [$block findNet $name]]
    }

    # Fill within its space of a new wire goes, and its place is filled anew
    set spaced [dict create]
    set bounds [dict create]
    foreach item $new_wires {
        lassign $item layer box
        if {![dict exists $rules $layer]} {
            continue
        }
        set box [grown $box [dict get $rules $layer]]
        dict lappend spaced $layer $box
        if {[dict exists $bounds $layer]} {
            lassign [dict get $bounds $layer] x1 y1 x2 y2
            set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                         [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
        }
        dict set bounds $layer $box
    }

    set areas {}
    set removed 0
    foreach fill [$block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {![dict exists $spaced $layer]} {
            continue
        }
        set rect [$fill getRect]
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {![overlaps $box [dict get $bounds $layer]]} {
            continue
        }
        foreach wire_box [dict get $spaced $layer] {
            if {[overlaps $box $wire_box]} {
                lappend areas [list $layer $box]
                odb::dbFill_destroy $fill
                incr removed
                break
            }
        }
    }

    set old_fills [dict create]
    foreach fill [$block getFills] {
        dict set old_fills $fill 1
    }
    # Each layer is filled anew by its own rules alone, so that the other
    # layers keep their fill in the same place
    foreach item $areas {
        lassign $item layer box
        density_fill -rules $eco_dir/fill/$layer.json -area [lmap value $box {expr {$value / double($dbu)}}]
    }

    # The new fill keeps the keep-outs of the fill stage: clock wires, signal
    # pins, the edge band and the outlines of hardened blocks
    set keepouts {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            foreach item [wire_boxes $net] {
                lassign $item layer box
                lappend keepouts [list $layer [grown $box [expr {round($fill_clock_space * $dbu)}]]]
            }
        }
    }
    set layer_names [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set index [lsearch $layer_names [[$box getTechLayer] getName]]
                foreach layer [lrange $layer_names [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
                    lappend keepouts [list $layer [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                        [expr {round($fill_pin_space * $dbu)}]]]
                }
            }
        }
    }
    set die [$block getDieArea]
    set edge [expr {round($fill_edge_space * $dbu)}]
    set inside [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]]
    # The TopMetals keep the fill stage's wider space to the blocks
    set blocks {}
    set topmetal_blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict keys $block_views]} {
            set bbox [$inst getBBox]
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            lappend blocks [grown $box [expr {round($fill_block_space * $dbu)}]]
            lappend topmetal_blocks [grown $box [expr {round(max($fill_block_space, $fill_topmetal_block_space) * $dbu)}]]
        }
    }

    set added 0
    set dropped 0
    foreach fill [$block getFills] {
        if {[dict exists $old_fills $fill]} {
            continue
        }
        set rect [$fill getRect]
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        set layer [[$fill getTechLayer] getName]
        set drop [expr {![overlaps $box $inside] || [lindex $box 0] < [lindex $inside 0] || [lindex $box 1] < [lindex $inside 1]
                        || [lindex $box 2] > [lindex $inside 2] || [lindex $box 3] > [lindex $inside 3]}]
        foreach other [expr {$layer in {TopMetal1 TopMetal2} ? $topmetal_blocks : $blocks}] {
            if {!$drop && [overlaps $box $other]} {
                set drop 1
            }
        }
        foreach item $keepouts {
            if {!$drop && [lindex $item 0] eq $layer && [overlaps $box [lindex $item 1]]} {
                set drop 1
            }
        }
        if {$drop} {
            odb::dbFill_destroy $fill
            incr dropped
        } else {
            incr added
        }
    }
    puts "ECO fill  $removed shapes removed beside new wires, $added added, $dropped new ones dropped at keep-outs"

    # ------------------------------------------------------------------------
    # Checks and the result
    # ------------------------------------------------------------------------

    detailed_route -check_only -output_drc $eco_dir/8_fill_drc.rpt
    set file [open $eco_dir/8_fill_drc.rpt]
    set left [regexp -all {violation type} [read $file]]
    close $file
    if {$left > 0} {
        error "ECO $left routing violations in the filled layout, see $eco_dir/8_fill_drc.rpt"
    }
    set faults [compare_cells $eco_dir/cells_start.txt]
    if {[llength $faults] > 0} {
        error "ECO [llength $faults] cells changed in the fill step"
    }
    puts "ECO cells  every cell of the start has its name, cell, place and orientation"

    write_db  $eco_dir/8_fill.odb
    write_def $eco_dir/8_fill.def
}

if {$step eq "timing"} {

    # ------------------------------------------------------------------------
    # Worst slacks on sign-off's or extracted parasitics
    # ------------------------------------------------------------------------

    # The flow's setRC gives vias a tenth of the technology LEF's resistance,
    # so the extraction here takes the LEF's values, as sign-off does.
    set corner $::env(ECO_CORNER)
    set scale  [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    read_libraries $corner
    set cut_resistance {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set cut_resistance [$layer getName] [$layer getResistance]
        }
    }
    read_db $::env(ECO_DB)
    dict for {name ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    set spef $::env(ECO_SPEF)
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        write_spef $spef.raw
        set input  [open $spef.raw]
        set output [open $spef w]
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $output $line
        }
        close $input
        close $output
        file delete $spef.raw
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
    # The worst paths of the level, and those through the spare cells that
    # the patch takes
    set spares {}
    set file [open $eco_dir/edits.txt]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "connect" && [string match spare_* [lindex $line 1]]} {
            lappend spares [lindex $line 1]
        }
    }
    close $file
    set spare_pins [get_pins -quiet [lmap name [lsort -unique $spares] {expr {"$name/*"}}]]
    set file [open $::env(ECO_REPORT) w]
    foreach delay {max min} name {setup hold} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
        set endpoint [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
        puts $file [format "%-6s %s %s" $name $slack $endpoint]
    }
    foreach delay {max min} name {spare_setup spare_hold} {
        set path ""
        if {[llength $spare_pins] > 0} {
            set path [lindex [find_timing_paths -through $spare_pins -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        }
        set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
        set endpoint [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
        puts $file [format "%-6s %s %s" $name $slack $endpoint]
    }
    close $file
}
