# ----------------------------------------------------------------------------
# picture_clock.tcl
# Picture of the top's H-tree on the placed top
# ----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set image    $::env(PICTURE_FILE)
set image_width 1000

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach lef [split $::env(PICTURE_LEFS)] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each stage of the H-tree is drawn from its driver to its loads as a ruler,
# first along the spine and then across it. Rulers need the viewer's window,
# which runs here without a screen.
set shortest_segment 20.0
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(root|trunk_\d+|split|arm_\w+|tap_\d)$} [$inst getName]]} {
        continue
    }
    lassign [centre $inst] from_x from_y
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set to_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set to_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach {x1 y1 x2 y2} [list $from_x $from_y $to_x $from_y $to_x $from_y $to_x $to_y] {
            if {abs($x2 - $x1) + abs($y2 - $y1) >= $shortest_segment} {
                gui::add_ruler $x1 $y1 $x2 $y2 "" htree_[incr count]
            }
        }
    }
}
puts "H-tree segments  $count"

# The supply grid would hide the cells under it
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name clock_* -highlight 0

set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution [expr {[lindex $area 2] / $image_width}] $image
exit
