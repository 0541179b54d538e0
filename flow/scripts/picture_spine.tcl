# ----------------------------------------------------------------------------
# picture_spine.tcl
# Spine cells of the top by module
# ----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set image    $::env(PICTURE_FILE)
set image_width 2400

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

# ----------------------------------------------------------------------------
# Modules by highlight group
# ----------------------------------------------------------------------------

# The viewer has eight fixed highlight colours, which the legend repeats.
# Its last three are too dark to read as text, so five groups serve.
set modules {
    u_event_link        0 #00ff00 "event link and FIFO"
    u_event_fifo        0 #00ff00 ""
    u_dispatcher        1 #ffff00 dispatcher
    u_merge             2 #00ffff merge
    u_rotation_control  3 #ff00ff "rotation control"
    u_axil_regs         4 #ff0000 "registers and status counters"
    u_status_counters   4 #ff0000 ""
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true

foreach {module group colour name} $modules {
    set count [select -type Inst -name "$module.*" -highlight $group]
    puts [format "%-20s %6d cells  group %d" $module $count $group]
}

# ----------------------------------------------------------------------------
# Tile edges
# ----------------------------------------------------------------------------

# The spine is the band between the two rows of tiles, whose port edges
# face it. The picture keeps a strip of each row for its pins and name.
set tiles {}
set spine_bottom 1e12
set spine_top    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ofe_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R180"} {
        set spine_bottom [expr {min($spine_bottom, [$box yMax] / double($dbu))}]
    } else {
        set spine_top [expr {max($spine_top, [$box yMin] / double($dbu))}]
    }
    lappend tiles $inst
}
set tile_strip 80.0
set bottom [expr {$spine_bottom - $tile_strip}]
set top    [expr {$spine_top + $tile_strip}]

# Each group of tile ports on the spine is drawn as a ruler along the
# edge, a little inside the tile. The viewer adds the ruler's length to
# its name. The statistics ring stays off the picture, since its ports
# stand on the side edges, where the rulers of two tiles would meet.
set port_groups {evt evt_ flow flow_ cfg cfg_}
set ruler_inset 8.0
set count 0
foreach inst $tiles {
    set north [expr {[$inst getOrient] eq "R180"}]
    set edge  [expr {$north ? $spine_bottom - $ruler_inset : $spine_top + $ruler_inset}]
    foreach {name prefix} $port_groups {
        set low  1e12
        set high -1e12
        foreach iterm [$inst getITerms] {
            if {[string first $prefix [[$iterm getMTerm] getName]] != 0} {
                continue
            }
            set box [$iterm getBBox]
            set low  [expr {min($low, [$box xMin] / double($dbu))}]
            set high [expr {max($high, [$box xMax] / double($dbu))}]
        }
        if {$high < $low} {
            continue
        }
        gui::add_ruler $low $edge $high $edge $name port_[incr count]
    }
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu) + 200.0}]
    set y [expr {$north ? $spine_bottom - $tile_strip / 2 : $spine_top + $tile_strip / 2}]
    add_label -position [list $x $y] -anchor "left center" -color white -size 14 [$inst getName]
}
puts "Port rulers  $count"

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set legend_x 1000.0
foreach {module group colour name} $modules {
    if {$name ne ""} {
        add_label -position [list $legend_x [expr {$bottom + 14.0}]] -anchor "left center" -color $colour -size 14 $name
        set legend_x [expr {$legend_x + 12.0 * [string length $name] + 60.0}]
    }
}

save_image -area [list 0 $bottom $width $top] -resolution [expr {$width / $image_width}] $image
exit
