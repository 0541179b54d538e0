# ----------------------------------------------------------------------------
# htree.tcl
# Scripted H-tree, clock trees and timing repair
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/block_clock.tcl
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
read_db $build_dir/4_place.odb
read_sdc -mode func $::env(SDC)
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

proc cell_area {} {
    global dbu
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Ports that switch each get a buffer of their own, which placement left out
buffer_ports -inputs -outputs

set placed_area [cell_area]

# ----------------------------------------------------------------------------
# Sinks of the clock
# ----------------------------------------------------------------------------

set clock_port  [$block findBTerm $htree_clock]
set clock_net   [$clock_port getNet]
set tiles       {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $tile_cell} {
        lappend tiles $inst
    }
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Port registers through buffers
proc port_registers {net direction {depth 0}} {
    set found {}
    if {$depth > 4} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set pointing [expr {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {!$pointing} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
                    lappend found {*}[port_registers $other_net $direction [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# A register faces a tile when it drives or takes one of its ports. One
# that faces several tiles stays on the common tree.
set facing [dict create]
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} {
            continue
        }
        set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
        foreach register [port_registers $net $direction] {
            dict set facing $register [$tile getName] 1
        }
    }
}

# Face and common sinks
set face_sinks   [dict create]
set common_sinks {}
set macro_pins   {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_cell} {
        continue
    }
    if {[$master isBlock]} {
        lappend macro_pins $iterm
        continue
    }
    set owner ""
    if {[is_register $inst] && [dict exists $facing $inst] && [dict size [dict get $facing $inst]] == 1} {
        set owner [lindex [dict keys [dict get $facing $inst]] 0]
    } elseif {[is_gate $inst]} {
        # A gate follows the tile that more than half of its registers face
        set counts [dict create]
        set total 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || ![is_register $register]} {
                continue
            }
            incr total
            if {[dict exists $facing $register] && [dict size [dict get $facing $register]] == 1} {
                dict incr counts [lindex [dict keys [dict get $facing $register]] 0]
            }
        }
        dict for {name count} $counts {
            if {2 * $count > $total} {
                set owner $name
            }
        }
    }
    if {$owner eq ""} {
        lappend common_sinks $iterm
    } else {
        dict lappend face_sinks $owner $iterm
    }
}

foreach tile $tiles {
    set name [$tile getName]
    set count [expr {[dict exists $face_sinks $name] ? [llength [dict get $face_sinks $name]] : 0}]
    puts [format "Face sinks  %-8s %4d" $name $count]
}
puts [format "Common sinks  %4d   macro clock pins  %d" [llength $common_sinks] [llength $macro_pins]]

# ----------------------------------------------------------------------------
# H-tree geometry
# ----------------------------------------------------------------------------

set taps [dict create]
foreach tile $tiles {
    dict set taps [$tile getName] [pin_centre [$tile findITerm $htree_clock]]
}
set centre_x 0.0
set centre_y 0.0
dict for {name location} $taps {
    set centre_x [expr {$centre_x + [lindex $location 0] / [dict size $taps]}]
    set centre_y [expr {$centre_y + [lindex $location 1] / [dict size $taps]}]
}
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y
puts [format "H-tree centre  %.2f %.2f   %s pin  %.2f %.2f" $centre_x $centre_y $htree_clock $port_x $port_y]

# Legal place nearest a point
proc place_buffer {inst x y} {
    global block dbu site_width
    set width [[$inst getMaster] getWidth]
    set site  [expr {round($site_width * $dbu)}]
    set best  ""
    set reach 1e12
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set left  [expr {round($x * $dbu) - $width / 2}]
        set left  [expr {[$box xMin] + round(double($left - [$box xMin]) / $site) * $site}]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - round($y * $dbu))}]
        if {$left >= [$box xMin] && $left + $width <= [$box xMax] && $distance < $reach} {
            set reach $distance
            set best  [list $row $left [$box yMin]]
        }
    }
    if {$best eq ""} {
        error [format "no row holds %s at %.2f %.2f" [$inst getName] $x $y]
    }
    lassign $best row left bottom
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
}

proc new_buffer {name cell x y input output} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    place_buffer $inst $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# ----------------------------------------------------------------------------
# Trunk, split, arms and taps
# ----------------------------------------------------------------------------

# Port net to the root alone
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set tree_cells {}
set trunk_nets {}

set root_x [expr {$port_x - $htree_root_inset}]
set trunk_net [new_net htree_trunk_0]
lappend tree_cells [new_buffer clock_root $htree_buffer $root_x $centre_y $clock_net $trunk_net]
lappend trunk_nets $trunk_net

# Trunk repeaters along the spine
set spans [expr {int(ceil(($root_x - $centre_x) / $htree_trunk_span))}]
for {set index 1} {$index < $spans} {incr index} {
    set x [expr {$root_x - $index * ($root_x - $centre_x) / $spans}]
    set next [new_net htree_trunk_$index]
    lappend tree_cells [new_buffer clock_trunk_$index $htree_buffer $x $centre_y $trunk_net $next]
    lappend trunk_nets $next
    set trunk_net $next
}

# Each branch has a buffer for its registers and one for its clock gates, so
# that the gated registers, which come later, can be delayed apart
set branches [dict create]
proc add_branches {name input sinks x y {step -1}} {
    global branches tree_cells htree_branch_buffer htree_branch_spacing
    set plain {}
    set gated {}
    foreach iterm $sinks {
        if {[is_gate [$iterm getInst]]} {
            lappend gated $iterm
        } else {
            lappend plain $iterm
        }
    }
    foreach kind {plain gated} offset {0 1} {
        set members [set $kind]
        if {[llength $members] == 0} {
            continue
        }
        set label [expr {$kind eq "plain" ? $name : "${name}_gated"}]
        set net   [new_net htree_$label]
        set cell  [new_buffer clock_$label $htree_branch_buffer [expr {$x + $step * $offset * $htree_branch_spacing}] $y $input $net]
        foreach iterm $members {
            $iterm connect $net
        }
        lappend tree_cells $cell
        dict set branches $label [list $net $cell]
    }
}

# Split and common branch
set split_net [new_net htree_split]
lappend tree_cells [new_buffer clock_split $htree_buffer $centre_x $centre_y $trunk_net $split_net]
lappend trunk_nets $split_net
add_branches common $split_net $common_sinks [expr {$centre_x + $htree_common_offset}] $centre_y

# Arms stand just outside the tap columns, mirrored about the centre, so
# that the west one clears the FIFO's halo
set arm_nets {}
foreach side {west east} sign {-1 1} {
    set column {}
    dict for {name location} $taps {
        if {$sign * ([lindex $location 0] - $centre_x) > 0} {
            lappend column [lindex $location 0]
        }
    }
    set reach [expr {abs([tcl::mathop::+ {*}$column] / [llength $column] - $centre_x)}]
    set x [expr {$centre_x + $sign * ($reach + $htree_arm_offset)}]
    set net [new_net htree_arm_$side]
    lappend tree_cells [new_buffer clock_arm_$side $htree_buffer $x $centre_y $split_net $net]
    dict set arm_nets $side $net
}

# Taps and face branches
set tap_nets {}
foreach tile $tiles {
    set name [$tile getName]
    lassign [dict get $taps $name] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set inward [expr {$y > $centre_y ? -1 : 1}]
    set row_y [expr {$y + $inward * $row_height / 2}]
    set index [string range $name end end]

    set tap_net [new_net htree_tap_$index]
    lappend tree_cells [new_buffer clock_tap_$index $htree_tap_buffer $x $row_y [dict get $arm_nets $side] $tap_net]
    [$tile findITerm $htree_clock] connect $tap_net
    lappend tap_nets $tap_net

    set tap_row_y [expr {[microns [lindex [[$block findInst clock_tap_$index] getLocation] 1]] + $row_height / 2}]
    add_branches face_$index $tap_net [expr {[dict exists $face_sinks $name] ? [dict get $face_sinks $name] : {}}] \
        $x [expr {$tap_row_y + $inward * $row_height}]
}

# Branches of the other clocks by their pins. The write clock is built to
# the same insertion too, because shift mode runs every clock together and
# times the crossings.
foreach port [list $synchronous_clock $write_clock] {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        $iterm disconnect
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            lappend sinks $iterm
        }
    }
    lassign [pin_centre [lindex [$bterm getBPins] 0]] x y
    set inward [expr {$x < $centre_x ? 1 : -1}]
    add_branches $port $net $sinks [expr {$x + $inward * $htree_root_inset}] $y $inward
}

foreach inst $tree_cells {
    puts [format "H-tree cell  %-22s %-14s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

# ----------------------------------------------------------------------------
# Trunk layers and rule
# ----------------------------------------------------------------------------

# The trunk, arms and taps keep to the upper layers at double width and
# spacing, and the two arms are held to equal lengths.
create_ndr -name htree_rule -width *2 -spacing *2
set htree_nets [concat $trunk_nets [dict values $arm_nets] $tap_nets]
foreach net $htree_nets {
    assign_ndr -ndr htree_rule -net [$net getName]
    set_net_routing -layers $htree_layers [get_nets [$net getName]]
}
set_net_routing -match_length $htree_match_length [get_nets [lmap net [dict values $arm_nets] {$net getName}]]

foreach inst $tree_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# The fixed tree cells stand on placed ones, which make way
detailed_placement

# ----------------------------------------------------------------------------
# Remaining trees
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers, so their clock pins were taken off the nets and join
# the register tree after it. Gated nets need their own entries, or they get
# no tree.
set tree_roots {}
dict for {label branch} $branches {
    lappend tree_roots [lindex $branch 0]
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}

clock_tree_synthesis \
    -clk_nets [lmap net [concat $tree_roots $gated_nets] {$net getName}] \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew \
    -apply_ndr none

# The builder leaves a root net that it was given with as many leaves as it
# made, so a net over the fanout limit gets one more level, loads taken in
# order along x
proc split_fanout {net} {
    global clock_fanout_limit htree_branch_buffer
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $iterm] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set count [llength $loads]
    if {$count <= $clock_fanout_limit} {
        return
    }
    set groups [expr {int(ceil(double($count) / $clock_fanout_limit))}]
    if {$groups > $clock_fanout_limit} {
        error "[$net getName] has $count loads, more than two levels hold"
    }
    set loads [lsort -real -index 0 $loads]
    set first 0
    for {set group 0} {$group < $groups} {incr group} {
        set last [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $loads $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
        insert_buffer -buffer_cell $htree_branch_buffer -load_pins [get_pins [lmap load $members {lindex $load 2}]] \
            -location [list $x $y] -buffer_name clock_fanout -net_name htree_fanout
        set first [expr {$last + 1}]
    }
    puts [format "Fanout  %-24s %3d loads in %d groups" [$net getName] $count $groups]
}

dict for {label branch} $branches {
    split_fanout [lindex $branch 0]
}

# Macro clock pins onto leaves
proc leaf_nets {net} {
    set registers 0
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            incr registers
        } elseif {![[$inst getMaster] isBlock] && ![is_gate $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend result {*}[leaf_nets [$output getNet]]
                }
            }
        }
    }
    if {$registers > 0} {
        lappend result [list $net $registers]
    }
    return $result
}

proc nearest_leaf {iterm root} {
    global clock_fanout_limit
    lassign [pin_centre $iterm] pin_x pin_y
    set best  ""
    set reach 1e12
    foreach leaf [leaf_nets $root] {
        lassign $leaf net sinks
        if {$sinks + 1 > $clock_fanout_limit} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [pin_centre $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $reach} {
                set reach $distance
                set best  $net
            }
        }
    }
    if {$best eq ""} {
        error "no leaf under [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "Macro clock  %-40s  on %s  %.1f um from its driver" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$best getName] $reach]
}

foreach iterm $macro_pins {
    if {[string match A_* [[$iterm getMTerm] getName]]} {
        nearest_leaf $iterm [lindex [dict get $branches $write_clock] 0]
    } else {
        nearest_leaf $iterm [lindex [dict get $branches common] 0]
    }
}

# ----------------------------------------------------------------------------
# Insertion to the tile registers
# ----------------------------------------------------------------------------

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Register clock pins behind a net
proc tree_registers {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend result [get_pins [$inst getName]/CLK]
        } elseif {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend result {*}[tree_registers [$output getNet]]
                }
            }
        }
    }
    return $result
}

proc load_pins {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $result
}

set tile_view [block_liberty $tile_cell slow]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates behind a net
proc tree_gates {net} {
    set result {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [is_register $inst]} {
            continue
        }
        if {[is_gate $inst]} {
            lappend result $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend result {*}[tree_gates [$output getNet]]
            }
        }
    }
    return $result
}

# Delay groups. A tile pin takes its stages after the tap, so that the face
# branch keeps its time. Gated subtrees differ by up to 0.6 ns with their
# size, so each gate is a group of its own.
set groups [dict create]
dict set groups tiles [list [lmap tile $tiles {get_pins [$tile getName]/$htree_clock}] \
    [lmap tile $tiles {list [list "[$tile getName]/$htree_clock"] clock_tap_[string range [$tile getName] end end]}]]
dict for {label branch} $branches {
    lassign $branch net cell
    if {![string match *_gated $label]} {
        dict set groups $label [list [tree_registers $net] [list [list [list [$cell getName]/A] [$cell getName]]]]
        continue
    }
    foreach gate [tree_gates $net] {
        set name [$gate getName]
        dict set groups $name [list [tree_registers [[$gate findITerm GCLK] getNet]] [list [list [list $name/CLK] $name]]]
    }
}

# A tile adds the clock path inside, from its view at the pin's slew
proc group_arrival {group} {
    global groups tile_view
    set pins [lindex [dict get $groups $group] 0]
    if {[llength $pins] == 0} {
        return ""
    }
    if {$group ne "tiles"} {
        return [mean_arrival $pins slow]
    }
    set total 0.0
    foreach pin $pins {
        set slew   [get_property $pin slew_max_rise]
        set inside [expr {([block_clock_path $tile_view min_clock_tree_path $slew] \
                         + [block_clock_path $tile_view max_clock_tree_path $slew]) / 2}]
        set total  [expr {$total + [clock_arrival $pin slow] + $inside}]
    }
    return [expr {$total / [llength $pins]}]
}

proc report_groups {} {
    global groups
    set result {}
    foreach group [dict keys $groups] {
        set mean [group_arrival $group]
        if {$mean ne ""} {
            dict set result $group $mean
            puts [format "Insertion  %4d sinks  %.3f ns  %s" [llength [lindex [dict get $groups $group] 0]] $mean $group]
        }
    }
    return $result
}

# Every group is brought up to the latest one by whole delay stages. A tile
# pin's stages unload its tap and so speed up the face branch, so the groups
# are measured afresh and the round is repeated.
foreach inst $tree_cells {
    unset_dont_touch [get_cells [$inst getName]]
}
set delay_count 0
set target [tcl::mathfunc::max {*}[dict values [report_groups]]]
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach group [dict keys $groups] {
        set roots [lindex [dict get $groups $group] 1]
        set now   [group_arrival $group]
        if {$now eq ""} {
            continue
        }
        set first $now
        for {set stage 0} {$stage < $htree_delay_limit && $target - $now >= $htree_delay_tolerance} {incr stage} {
            foreach root $roots {
                lassign $root pins beside
                lassign [[$block findInst $beside] getLocation] x y
                set cell [expr {$group eq "tiles" ? $htree_tap_buffer : $htree_delay_cell}]
                insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
                    -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name htree_delay
                incr delay_count
                incr added
            }
            estimate_parasitics -placement
            set now [group_arrival $group]
        }
        puts [format "Delay stages  %2d  %.3f -> %.3f ns against %.3f  %s" $stage $first $now $target $group]
    }
    if {$added == 0} {
        break
    }
    report_groups
}
puts "Delay cells  $delay_count"

# Delay stages stand together, so their nets need not climb to the trunk's layers
foreach net [$block getNets] {
    if {[string match htree_delay* [$net getName]]} {
        set_net_routing -reset [get_nets [$net getName]]
    }
}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}


# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again once the
# register arrivals are known
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
add_shift_mode $shift_sdc

estimate_parasitics -placement
report_clock_latency
set tree_area [cell_area]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

set setup_area [cell_area]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set hold_area [cell_area]
repair_timing -setup -setup_margin $setup_margin
set repaired_area [cell_area]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

puts [format "Clock tree runtime  %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_groups

puts [format "Cell area  placed %.0f  tree %+.0f  setup %+.0f  hold %+.0f  setup again %+.0f um2" \
    $placed_area [expr {$tree_area - $placed_area}] [expr {$setup_area - $tree_area}] \
    [expr {$hold_area - $setup_area}] [expr {$repaired_area - $hold_area}]]
puts [format "Hold cells  %.0f um2, %.1f%% of the cell area" [expr {$hold_area - $setup_area}] \
    [expr {100.0 * ($hold_area - $setup_area) / $repaired_area}]]

report_scenes
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}

save_stage 5_htree
