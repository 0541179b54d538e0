# ----------------------------------------------------------------------------
# check_clock.tcl
# Clock tree figures of the top against their limits
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/block_clock.tcl
source $::env(CLOCK_LIMITS)

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "5_htree"}]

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

# The technology LEF's cut resistances, with which sign-off extracts: the
# stage databases hold the flow's tenth of them
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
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
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The tree stage is timed on wires estimated from placement. A routed stage
# is timed on parasitics extracted here from its own wires with the kit's
# rules, whose capacitance sign-off takes times 1.12 at the slow corner and
# 0.88 at the fast one. Estimates from placement depend on what the database
# carries besides its wires (a database written by the metal-only stage read
# 0.32 ns more insertion than its base with the same clock wires), so a
# routed stage whose clock nets have no wires fails.
if {$stage eq "5_htree"} {
    estimate_parasitics -placement
    puts "Parasitics estimated from placement ($stage)"
} else {
    set unrouted {}
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
            continue
        }
        incr clock_nets
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {$clock_nets == 0 || [llength $unrouted] > 0} {
        puts "Clock check FAILED: $stage has [llength $unrouted] of $clock_nets clock nets without wires,\
            such as [lrange $unrouted 0 4]"
        exit 1
    }
    dict for {name ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set spef $build_dir/clock_check.spef
    write_spef $spef.raw
    foreach corner {slow fast} scale {1.12 0.88} {
        set input  [open $spef.raw]
        set output [open $spef.$corner w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
                set line "*C_UNIT $scale PF"
                incr scaled
            }
            puts $output $line
        }
        close $input
        close $output
        if {$scaled != 1} {
            puts "Clock check FAILED: the extracted parasitics have no capacitance unit of 1 PF to scale"
            exit 1
        }
        read_spef -corner $corner $spef.$corner
    }
    file delete $spef.raw
    puts "Parasitics extracted from the wires of $stage: $clock_nets clock nets, all routed"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set tiles {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $tile_cell} {
        lappend tiles [$inst getName]
    }
}

# Registers of the top, by clock
set registers [dict create]
foreach clock {core_clk axil_clk sensor_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    dict set registers $clock $pins
}

set failed 0
proc verdict {name value limit unit} {
    global failed
    set pass [expr {$value <= $limit}]
    if {!$pass} {
        set failed 1
    }
    puts [format "%-34s %9.3f %-4s  limit %7.3f  %s" $name $value $unit $limit [expr {$pass ? "pass" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Tap arrivals
# ----------------------------------------------------------------------------

puts "Tap arrivals at the tile clock pins (ns, mean of early and late)"
foreach corner {slow fast} {
    set times {}
    foreach tile $tiles {
        set time [clock_arrival [get_pins $tile/$htree_clock] $corner]
        lappend times $time
        puts [format "  %-5s %-8s %7.3f" $corner $tile $time]
    }
    verdict "Tap spread, $corner" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        $tap_spread_limit ns
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

# Insertion is the latest arrival at any flop of the slow corner. Skew is
# taken between the mean arrivals at the flops of core_clk and axil_clk at
# each corner, the tiles' own registers included through their views at the
# slew of the clock pin (the slowest at the slow corner, the fastest at the
# fast one).
foreach corner {slow fast} side {max min} {
    set latest    -1e9
    set earliest   1e9
    set last_flop  ""
    set first_flop ""
    set insertion -1e9
    foreach clock {core_clk axil_clk sensor_clk} {
        foreach pin [dict get $registers $clock] {
            lassign [clock_arrivals $pin $corner] early late
            set insertion [expr {max($insertion, $late)}]
            if {$clock eq "sensor_clk"} {
                continue
            }
            set time [expr {($early + $late) / 2}]
            if {$time > $latest} {
                set latest    $time
                set last_flop [get_full_name $pin]
            }
            if {$time < $earliest} {
                set earliest   $time
                set first_flop [get_full_name $pin]
            }
        }
    }
    set view [block_liberty $tile_cell $corner]
    foreach tile $tiles {
        set pin  [get_pins $tile/$htree_clock]
        set slew [get_property $pin slew_${side}_rise]
        set inside_early [block_clock_path $view min_clock_tree_path $slew]
        set inside_late  [block_clock_path $view max_clock_tree_path $slew]
        lassign [clock_arrivals $pin $corner] early late
        set time [expr {($early + $late) / 2}]
        puts [format "Tile %-8s %s  pin %.3f  inside %.3f to %.3f ns at %.3f ns slew" \
            $tile $corner $time $inside_early $inside_late $slew]
        set insertion [expr {max($insertion, $late + $inside_late)}]
        if {$time + $inside_late > $latest} {
            set latest    [expr {$time + $inside_late}]
            set last_flop "$tile, latest inside"
        }
        if {$time + $inside_early < $earliest} {
            set earliest   [expr {$time + $inside_early}]
            set first_flop "$tile, earliest inside"
        }
    }
    puts [format "Earliest flop, %s  %.3f ns  %s" $corner $earliest $first_flop]
    puts [format "Latest flop, %s    %.3f ns  %s" $corner $latest $last_flop]
    if {$corner eq "slow"} {
        verdict "Insertion to any flop, slow" $insertion $insertion_limit ns
    }
    verdict "Skew across the hierarchy, $corner" [expr {$latest - $earliest}] $skew_limit ns
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Hold repair names its cells hold*; fill and diodes are not counted. The
# share is given with the spare cells in the cell area and without them.
set cell_area  0.0
set hold_area  0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "Hold cells  %.0f of %.0f um2, spare cells %.0f um2" $hold_area $cell_area $spare_area]
verdict "Hold cell area, spares counted" [expr {100.0 * $hold_area / $cell_area}] $hold_area_limit %
verdict "Hold cell area, spares left out" [expr {100.0 * $hold_area / ($cell_area - $spare_area)}] $hold_area_limit %

if {$failed} {
    puts "Clock check FAILED"
    exit 1
}
puts "Clock check passed"
