# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, rows and tracks
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source flow/scripts/stage_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

proc snap_down {value step} {
    return [expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area  0.0
set cell_count 0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
puts [format "Synthesized standard cells  %8d cells  %10.0f um2" $cell_count $cell_area]
puts [format "Scan flip-flops add                     %10.0f um2" $scan_area]
puts [format "Macros                      %8d        %10.0f um2" [llength [macro_instances]] $macro_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $die_margin margin_x margin_y

if {$floorplan_style eq "partition"} {
    set final_area  [expr {($cell_area + $scan_area) * $growth_factor + $hold_cell_area}]
    set core_target [expr {($final_area + $macro_area) / $target_utilization}]
    set width  [expr {sqrt($core_target * $aspect_ratio)}]
    set height [expr {$width / $aspect_ratio}]
    puts [format "Core area  ((%.0f + %.0f) x %.2f + %.0f + %.0f) / %.2f = %.0f um2" \
        $cell_area $scan_area $growth_factor $hold_cell_area $macro_area $target_utilization $core_target]
    puts [format "Core at %.1f:1  %.1f x %.1f um" $aspect_ratio $width $height]

    # The macro column with its channels sets a floor on the height
    set column_height 0.0
    foreach inst [macro_instances] {
        set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + $macro_channel}]
    }
    if {$height < $column_height} {
        puts [format "Core height raised from %.1f to the macro column's %.1f um" $height $column_height]
        set height $column_height
        set width  [expr {$core_target / $height}]
        if {$width < $height * $aspect_ratio} {
            set width [expr {$height * $aspect_ratio}]
        }
    }
    set core_width  [snap $width $site_width]
    set core_height [snap $height $row_height]
} else {
    set tile_master [[ord::get_db] findMaster $tile_cell]
    set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
    set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
    set core_width  [snap [expr {2 * $tile_width + $tile_channel}] $site_width]
    set core_height [snap [expr {2 * $tile_height + $spine_height}] $row_height]
    puts [format "Tile outline  %.2f x %.2f um" $tile_width $tile_height]
    puts [format "Core  2 x %.2f + %.2f by 2 x %.2f + %.2f  =  %.2f x %.2f um" \
        $tile_width $tile_channel $tile_height $spine_height $core_width $core_height]
}

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Die  %.2f x %.2f um  (%.0f um2)  core  %.2f x %.2f um  (%.0f um2)" \
    $die_width $die_height [expr {$die_width * $die_height}] \
    $core_width $core_height [expr {$core_width * $core_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

make_tracks
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

if {$floorplan_style eq "partition"} {
    set top_edge $core_ury
    foreach inst [macro_instances] {
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set x $core_llx
        if {$macro_column_edge eq "east"} {
            set x [expr {$core_urx - [[$inst getMaster] getWidth] / double($dbu)}]
        }
        set y [snap_down [expr {$top_edge - $height}] 0.005]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
        set top_edge [expr {$y - $macro_channel}]
    }
} else {
    foreach inst [macro_instances] {
        set name [$inst getName]
        if {[dict exists $tile_sites $name]} {
            lassign [dict get $tile_sites $name] column row orientation
            set x [expr {$core_llx + $column * ($tile_width + $tile_channel)}]
            set y [expr {$core_lly + $row * ($tile_height + $spine_height)}]
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        } else {
            set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
            set x [snap_down [expr {$die_width / 2 - $fifo_offset - $width}] $site_width]
            set y [snap_down [expr {$core_lly + $tile_height + ($spine_height - $height) / 2}] $row_height]
            place_macro -macro_name $name -location [list $x $y] -orientation $fifo_orientation -exact
        }
    }
}

foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro  %-40s %-6s  %9.3f %9.3f  %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Each macro's own module (capture registers, write decode) is fenced into
# the channel under the macro's pin edge
if {$floorplan_style eq "partition"} {
    set index 0
    foreach inst [macro_instances] {
        set box    [$inst getBBox]
        set region [odb::dbRegion_create $block "channel_$index"]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($core_llx * $dbu)}] [expr {[$box yMin] - round($macro_channel * $dbu)}] \
            [$box xMax] [$box yMin]
        set group [odb::dbGroup_create $region "channel_$index"]
        set members [channel_members $inst]
        foreach member $members {
            $group addInst $member
        }
        puts "Channel $index  [llength $members] cells of [channel_prefix $inst]"
        incr index
    }
}

# The die margin beside the macro column is closed to signals, since every
# channel signal is meant to leave by its channel's east mouth, and the
# margin holds only 10 tracks past each macro
if {$floorplan_style eq "partition"} {
    set die           [$block getDieArea]
    set column_bottom [$die yMax]
    set column_west   [$die xMax]
    foreach inst [macro_instances] {
        set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
        set column_west   [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
    foreach layer $track_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] $column_bottom $column_west [$die yMax]
    }
}

# Keep-outs around the macros, for pin access and the channels' hold cells
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# The top's own cells stand in the spine only
if {$floorplan_style eq "top"} {
    set spine_low  [expr {round(($core_lly + $tile_height) * $dbu)}]
    set spine_high [expr {round(($core_lly + $tile_height + $spine_height) * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            odb::dbRow_destroy $row
        }
    }
    puts "Rows in the spine  [llength [$block getRows]]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lines of a pin-order file: port, edge, order, layer, offset in um
proc read_pin_order {path} {
    set file [open $path]
    set entries {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 5 || [lindex $line 1] ni {south north west east}} {
            error "$path: not a pin entry: $line"
        }
        lappend entries $line
    }
    close $file

    # Orders count from each edge's start without a gap, offsets rising with them
    foreach edge {south north west east} {
        set along [lsort -integer -index 2 [lsearch -all -inline -index 1 $entries $edge]]
        set previous -1.0
        set expected 1
        foreach entry $along {
            lassign $entry port - order - offset
            if {$order != $expected || $offset <= $previous} {
                error "$path: $port is out of order on the $edge edge"
            }
            set previous $offset
            incr expected
        }
    }
    return $entries
}

# Pin centre of an entry on an outline of the given size
proc edge_point {entry width height} {
    lassign $entry - edge - - offset
    switch $edge {
        south {return [list $offset 0.0]}
        north {return [list $offset $height]}
        west  {return [list 0.0 $offset]}
        east  {return [list $width $offset]}
    }
}

set pin_entries [read_pin_order $pin_order_file]
set pin_ports   [lmap entry $pin_entries {lindex $entry 0}]
foreach port [lsort $pin_ports] next [lrange [lsort $pin_ports] 1 end] {
    if {$port eq $next} {
        error "$pin_order_file: $port is listed twice"
    }
}

foreach entry $pin_entries {
    lassign $entry port edge order layer offset
    if {[$block findBTerm $port] eq "NULL"} {
        error "$pin_order_file: no port $port in $level"
    }
    set length [expr {$edge in {south north} ? $die_width : $die_height}]
    if {$offset <= 0 || $offset >= $length} {
        error "$pin_order_file: $port at $offset um lies off the $edge edge of $length um"
    }
    place_pin -pin_name $port -layer $layer -location [edge_point $entry $die_width $die_height] -force_to_die_boundary
}
foreach edge {south north west east} {
    set along [lsearch -all -inline -index 1 $pin_entries $edge]
    if {[llength $along] > 0} {
        puts [format "Pins on the %-5s edge  %3d  from %.2f to %.2f um" $edge [llength $along] \
            [lindex [lsort -real -index 4 $along] 0 4] [lindex [lsort -real -index 4 $along] end 4]]
    }
}

# The top holds each tile's abstract to the tile's pin order, in R0 and R180
if {$floorplan_style eq "top"} {
    set tile_entries [read_pin_order $tile_pin_order_file]
    set mismatches {}
    set checked 0
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ne $tile_cell} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set orientation [$inst getOrient]
        foreach entry $tile_entries {
            lassign [edge_point $entry $tile_width $tile_height] local_x local_y
            switch $orientation {
                R0   {set point [list [expr {$x + $local_x}] [expr {$y + $local_y}]]}
                R180 {set point [list [expr {$x + $tile_width - $local_x}] [expr {$y + $tile_height - $local_y}]]}
                default {error "tile [$inst getName] in $orientation, only R0 and R180 are placed"}
            }
            set iterm [$inst findITerm [lindex $entry 0]]
            if {$iterm eq "NULL"} {
                lappend mismatches "[$inst getName]/[lindex $entry 0] missing"
                continue
            }
            set pin_box [$iterm getBBox]
            set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
            set along  [expr {[lindex $entry 1] in {south north} ? abs($centre_x - [lindex $point 0]) : abs($centre_y - [lindex $point 1])}]
            set across [expr {[lindex $entry 1] in {south north} ? abs($centre_y - [lindex $point 1]) : abs($centre_x - [lindex $point 0])}]
            if {$along > 0.005 || $across > 1.0} {
                lappend mismatches [format "%s/%s at %.3f %.3f, %.3f %.3f expected" [$inst getName] [lindex $entry 0] \
                    $centre_x $centre_y {*}$point]
            }
            incr checked
        }
    }
    if {[llength $mismatches] > 0} {
        error "tile pins differ from $tile_pin_order_file: [join [lrange $mismatches 0 9] {; }]"
    }
    puts "Tile pins  $checked as in $tile_pin_order_file"
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

save_stage 1_floorplan
