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

# A routed stage is timed on its extracted parasitics
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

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
