# ----------------------------------------------------------------------------
# htree.tcl
# Scripted H-tree, clock trees and timing repair
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/block_clock.tcl
source flow/scripts/modes.tcl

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
source flow/scripts/stage_rc.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock gates, bus holders and antenna diodes stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Cell kinds
proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Ports that switch each get a buffer of their own, which placement left
# out. Repair would take some of them out again and leave a port on logic,
# so every buffer on a port net is kept.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_repeater [$iterm getInst]]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# ----------------------------------------------------------------------------
# Sinks of the clock
# ----------------------------------------------------------------------------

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

set clock_port [$block findBTerm $htree_clock]
set clock_net  [$clock_port getNet]
set tiles      {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $tile_cell} {
        lappend tiles $inst
    }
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

# ----------------------------------------------------------------------------
# Tree cell placement
# ----------------------------------------------------------------------------

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc box_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Rows stop short of the macros and their halos, so only the tree cells
# placed so far are taken
set taken {}

# Nearest free site over all rows
proc free_site {master x y} {
    global block dbu taken
    set width  [$master getWidth]
    set goal_x [expr {round($x * $dbu)}]
    set goal_y [expr {round($y * $dbu)}]
    set obstacles [lsort -integer -index 0 $taken]
    set best  {}
    set reach 1e18
    foreach row [$block getRows] {
        set box    [$row getBBox]
        set origin [$box xMin]
        set bottom [$box yMin]
        set top    [$box yMax]
        set rise   [expr {abs(($bottom + $top) / 2 - $goal_y)}]
        if {$rise >= $reach} {
            continue
        }
        set site [[$row getSite] getWidth]

        # Free stretches of the row
        set start $origin
        set stretches {}
        foreach obstacle $obstacles {
            lassign $obstacle left lower right upper
            if {$upper <= $bottom || $lower >= $top || $right <= $start || $left >= [$box xMax]} {
                continue
            }
            lappend stretches [list $start $left]
            set start [expr {max($start, $right)}]
        }
        lappend stretches [list $start [$box xMax]]

        # Nearest site in each stretch
        foreach stretch $stretches {
            lassign $stretch low high
            set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
            set last  [expr {$origin + (($high - $origin - $width) / $site) * $site}]
            if {$last < $first} {
                continue
            }
            set left [expr {$origin + round(double($goal_x - $width / 2 - $origin) / $site) * $site}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {abs($left + $width / 2 - $goal_x) + $rise}]
            if {$distance < $reach} {
                set reach $distance
                set best  [list $row $left $bottom]
            }
        }
    }
    if {$best eq ""} {
        error [format "no free site for %s near %.2f %.2f" [$master getName] $x $y]
    }
    return $best
}

proc new_buffer {name cell x y input output} {
    global block db taken
    set master [$db findMaster $cell]
    lassign [free_site $master $x $y] row left bottom
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend taken [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]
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

# Each branch has a buffer for its registers and one for its clock gates, so
# that the gated registers, which come later, can be delayed apart
set branches [dict create]
proc add_branches {name input sinks x y} {
    global branches htree_branch_buffer
    set plain {}
    set gated {}
    foreach iterm $sinks {
        if {[is_gate [$iterm getInst]]} {
            lappend gated $iterm
        } else {
            lappend plain $iterm
        }
    }
    foreach kind {plain gated} {
        set members [set $kind]
        if {[llength $members] == 0} {
            continue
        }
        set label [expr {$kind eq "plain" ? $name : "${name}_gated"}]
        set net   [new_net htree_$label]
        set cell  [new_buffer clock_$label $htree_branch_buffer $x $y $input $net]
        foreach iterm $members {
            $iterm connect $net
        }
        dict set branches $label [list $net $cell]
    }
}

# ----------------------------------------------------------------------------
# H-tree geometry
# ----------------------------------------------------------------------------

# Taps at the tile clock pins, centre between them
set taps [dict create]
foreach tile $tiles {
    dict set taps [$tile getName] [box_centre [[$tile findITerm $htree_clock] getBBox]]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap {name location} $taps {lindex $location 0}]] / [dict size $taps]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap {name location} $taps {lindex $location 1}]] / [dict size $taps]}]

# Tap columns west and east of the centre
set columns [dict create]
foreach side {west east} sign {-1 1} {
    set column {}
    dict for {name location} $taps {
        if {$sign * ([lindex $location 0] - $centre_x) > 0} {
            lappend column [lindex $location 0]
        }
    }
    dict set columns $side [expr {[tcl::mathop::+ {*}$column] / [llength $column]}]
}

lassign [box_centre [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
puts [format "H-tree centre  %.2f %.2f   %s pin  %.2f %.2f" $centre_x $centre_y $htree_clock $port_x $port_y]

# Arm buffers stand at the tap columns, and the one that must clear a halo
# sets the reach of both, so that the arms stay mirrored about the centre
set arm_master [$db findMaster $htree_buffer]
set arm_reach  0.0
foreach side {west east} {
    lassign [free_site $arm_master [dict get $columns $side] $centre_y] row left bottom
    set x [microns [expr {$left + [$arm_master getWidth] / 2}]]
    set arm_reach [expr {max($arm_reach, abs($x - $centre_x))}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Port net to the root alone
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}

# Root at the clock pin
set trunk_net [new_net htree_trunk_0]
set trunk_nets [list $trunk_net]
set root [new_buffer clock_root $htree_buffer $port_x $port_y $clock_net $trunk_net]
set root_x [lindex [box_centre [$root getBBox]] 0]

# Trunk repeaters along the spine. A trunk stage drives no more wire than
# an arm, so that the stages load their buffers alike.
set spans [expr {max(1, int(ceil(abs($root_x - $centre_x) / $arm_reach)))}]
for {set index 1} {$index < $spans} {incr index} {
    set x [expr {$root_x - $index * ($root_x - $centre_x) / $spans}]
    set next [new_net htree_trunk_$index]
    new_buffer clock_trunk_$index $htree_buffer $x $centre_y $trunk_net $next
    lappend trunk_nets $next
    set trunk_net $next
}

# Split at the centre
set split_net [new_net htree_split]
new_buffer clock_split $htree_buffer $centre_x $centre_y $trunk_net $split_net
lappend trunk_nets $split_net

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Arms
set arm_nets [dict create]
foreach side {west east} sign {-1 1} {
    set net [new_net htree_arm_$side]
    new_buffer clock_arm_$side $htree_buffer [expr {$centre_x + $sign * $arm_reach}] $centre_y $split_net $net
    dict set arm_nets $side $net
}

# Common branches beside the split
add_branches common $split_net $common_sinks $centre_x $centre_y

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_nets {}
foreach tile $tiles {
    set name  [$tile getName]
    set index [string range $name end end]
    lassign [dict get $taps $name] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]

    # Tap buffer at the tile pin
    set tap_net [new_net htree_tap_$index]
    new_buffer clock_tap_$index $htree_tap_buffer $x $y [dict get $arm_nets $side] $tap_net
    [$tile findITerm $htree_clock] connect $tap_net
    lappend tap_nets $tap_net

    # Face branches beside the tap
    set sinks [expr {[dict exists $face_sinks $name] ? [dict get $face_sinks $name] : {}}]
    add_branches face_$index $tap_net $sinks $x $y
}

# ----------------------------------------------------------------------------
# Branches of the other clocks
# ----------------------------------------------------------------------------

# Both are built to the insertion of the tile registers, the write clock
# too because shift mode runs every clock together and times the crossings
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
    lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    add_branches $port $net $sinks $x $y
}

# ----------------------------------------------------------------------------
# Trunk layers and rule
# ----------------------------------------------------------------------------

# Upper layers, double width and spacing
create_ndr -name htree_rule -width *2 -spacing *2
foreach net [concat $trunk_nets [dict values $arm_nets] $tap_nets] {
    assign_ndr -ndr htree_rule -net [$net getName]
    set_net_routing -layers $htree_layers [get_nets [$net getName]]
}

# Arms of equal length
set_net_routing -match_length $htree_match_length [get_nets [lmap net [dict values $arm_nets] {$net getName}]]

# Placed cells make way
set_dont_touch [get_cells clock_*]
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers, so their clock pins were taken off the nets and join
# the register tree after it. Gated nets need their own entries, or they get
# no tree.
set tree_roots [lmap {label branch} $branches {lindex $branch 0}]
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend tree_roots [[$inst findITerm GCLK] getNet]
    }
}

# Trees under every branch and gate
clock_tree_synthesis \
    -clk_nets [lmap net $tree_roots {$net getName}] \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew \
    -apply_ndr none

# Loads behind a clock net through its repeaters, one kind of registers,
# gates or leaves. Registers are followed through gates too.
proc tree_loads {net kind} {
    set result {}
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_register $inst]} {
            incr registers
            if {$kind eq "registers"} {
                lappend result [get_pins [$inst getName]/CLK]
            }
            continue
        }
        if {[is_gate $inst] && $kind ne "registers"} {
            if {$kind eq "gates"} {
                lappend result $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend result {*}[tree_loads [$output getNet] $kind]
            }
        }
    }
    if {$kind eq "leaves" && $registers > 0} {
        lappend result [list $net $registers]
    }
    return $result
}

# The builder leaves a root net that it was given with as many leaves as it
# made, so a net over the fanout limit gets one more level, loads taken in
# order along x
dict for {label branch} $branches {
    set net   [lindex $branch 0]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [box_centre [$iterm getBBox]] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set count [llength $loads]
    if {$count <= $clock_fanout_limit} {
        continue
    }
    set groups [expr {int(ceil(double($count) / $clock_fanout_limit))}]
    if {$groups > $clock_fanout_limit} {
        error "[$net getName] has $count loads, more than two levels hold"
    }
    set loads [lsort -real -index 0 $loads]
    set first 0
    for {set group 0} {$group < $groups} {incr group} {
        set last    [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $loads $first $last]
        set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
        insert_buffer -buffer_cell $htree_branch_buffer -load_pins [get_pins [lmap load $members {lindex $load 2}]] \
            -location [list $x $y] -buffer_name clock_fanout -net_name htree_fanout
        set first [expr {$last + 1}]
    }
}

# Macro clock pins onto the nearest leaf with room
foreach iterm $macro_pins {
    set tree [expr {[string match A_* [[$iterm getMTerm] getName]] ? $write_clock : "common"}]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set best  ""
    set reach 1e12
    foreach leaf [tree_loads [lindex [dict get $branches $tree] 0] leaves] {
        lassign $leaf net registers
        if {$registers + 1 > $clock_fanout_limit} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [box_centre [$driver getBBox]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $reach} {
                    set reach $distance
                    set best  $net
                }
            }
        }
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
        error "no leaf of $tree has room for $pin"
    }
    $iterm connect $best
    puts [format "Macro clock  %s  on %s" $pin [$best getName]]
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

set tile_view [block_liberty $tile_cell slow]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay groups, each with its register pins and the places where its stages
# go in. A tile pin takes its stages after the tap, so that the face branch
# keeps its time. Gated subtrees differ in delay with their size, so each
# gate is a group of its own.
set groups [dict create]
dict set groups tiles [list [lmap tile $tiles {get_pins [$tile getName]/$htree_clock}] \
    [lmap tile $tiles {list [list "[$tile getName]/$htree_clock"] clock_tap_[string range [$tile getName] end end]}]]
dict for {label branch} $branches {
    lassign $branch net cell
    if {![string match *_gated $label]} {
        dict set groups $label [list [tree_loads $net registers] [list [list [list [$cell getName]/A] [$cell getName]]]]
        continue
    }
    foreach gate [tree_loads $net gates] {
        set name [$gate getName]
        dict set groups $name [list [tree_loads [[$gate findITerm GCLK] getNet] registers] [list [list [list $name/CLK] $name]]]
    }
}

# Mean arrival of a group at the slow corner. A tile adds the clock path
# inside, from its view at the pin's slew.
proc group_arrival {group} {
    global groups tile_view
    set pins [lindex [dict get $groups $group] 0]
    if {[llength $pins] == 0} {
        return ""
    }
    set total 0.0
    foreach pin $pins {
        set inside 0.0
        if {$group eq "tiles"} {
            set slew   [get_property $pin slew_max_rise]
            set inside [expr {([block_clock_path $tile_view min_clock_tree_path $slew] \
                             + [block_clock_path $tile_view max_clock_tree_path $slew]) / 2}]
        }
        set total [expr {$total + [clock_arrival $pin slow] + $inside}]
    }
    return [expr {$total / [llength $pins]}]
}

# Target from the latest group
set arrivals {}
foreach group [dict keys $groups] {
    lappend arrivals {*}[group_arrival $group]
}
set target [tcl::mathfunc::max {*}$arrivals]
puts [format "Balancing target  %.3f ns" $target]

# Every group is brought up to the target by whole delay stages. A tile
# pin's stages unload its tap and so speed up the face branch, so the groups
# are measured afresh and the round is repeated.
unset_dont_touch [get_cells clock_*]
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach group [dict keys $groups] {
        set now [group_arrival $group]
        if {$now eq ""} {
            continue
        }
        set first $now
        set cell  [expr {$group eq "tiles" ? $htree_tap_buffer : $htree_delay_cell}]
        for {set stage 0} {$stage < $htree_delay_limit && $target - $now >= $htree_delay_tolerance} {incr stage} {
            foreach root [lindex [dict get $groups $group] 1] {
                lassign $root pins beside
                lassign [[$block findInst $beside] getLocation] x y
                insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
                    -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name htree_delay
                incr added
            }
            estimate_parasitics -placement
            set now [group_arrival $group]
        }
        if {$stage > 0} {
            puts [format "Delay stages  %2d  %.3f -> %.3f ns  %s" $stage $first $now $group]
        }
    }
    if {$added == 0} {
        break
    }
}

# Delay stages stand together, so their nets need neither the trunk's layers
# nor its wide rule, which at the split took the tracks that the supply
# pair's vias leave
foreach net [$block getNets] {
    if {[string match htree_delay* [$net getName]]} {
        set_net_routing -reset [get_nets [$net getName]]
        $net setNonDefaultRule NULL
    }
}
set_dont_touch [get_cells clock_*]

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

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# Hold, then setup again
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes

# Slack and worst paths
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}

save_stage 5_htree
