# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, rows and tracks
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform/setRC.tcl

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

proc port_bits {names} {
    set result {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name || [string match "$name\\\[*\\\]" $port]} {
                lappend bits $port
            }
        }
        if {[llength $bits] == 0} {
            error "no port matches $name"
        }
        lappend result {*}[lsort -command compare_bits $bits]
    }
    return $result
}

proc compare_bits {a b} {
    set index_a 0
    set index_b 0
    regexp {\[(\d+)\]$} $a -> index_a
    regexp {\[(\d+)\]$} $b -> index_b
    return [expr {$index_a - $index_b}]
}

proc place_edge_pins {edge pins start pitch} {
    global die_width pin_layer_vertical pin_layer_horizontal
    set position $start
    foreach pin $pins {
        switch $edge {
            south {set layer $pin_layer_vertical;   set location [list $position 0]}
            west  {set layer $pin_layer_horizontal; set location [list 0 $position]}
            east  {set layer $pin_layer_horizontal; set location [list $die_width $position]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

if {$floorplan_style eq "partition"} {
    set pins_west  [port_bits $south_pins_west]
    set pins_east  [port_bits $south_pins_east]
    set side_count [expr {max([llength $pins_west], [llength $pins_east])}]
    set pitch      [snap_down [expr {$south_pin_span / 2 / ($side_count + 1)}] $pitch_x]
    set centre     [snap_down [expr {$die_width / 2}] $pitch_x]
    puts [format "South pins  %d west, %d east of %s at %.2f um, pitch %.2f um" \
        [llength $pins_west] [llength $pins_east] $south_pin_centre $centre $pitch]

    place_edge_pins south $pins_west [expr {$centre - [llength $pins_west] * $pitch}] $pitch
    place_edge_pins south [port_bits $south_pin_centre] $centre $pitch
    place_edge_pins south $pins_east [expr {$centre + $pitch}] $pitch

    set start [snap [expr {$core_lly + $side_pin_pitch}] $pitch_y]
    place_edge_pins west [port_bits $west_pins] $start $side_pin_pitch
    place_edge_pins east [port_bits $east_pins] $start $side_pin_pitch
} else {
    set spine_centre [expr {$core_lly + $tile_height + $spine_height / 2}]
    foreach edge {west east} {
        set pins  [port_bits [set ${edge}_pins]]
        set start [snap [expr {$spine_centre - [llength $pins] * $side_pin_pitch / 2}] $pitch_y]
        place_edge_pins $edge $pins $start $side_pin_pitch
    }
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
