# ----------------------------------------------------------------------------
# spare_report.tcl
# Spare cells of a routed level: mix, reach and reset points
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/netlist.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
foreach {block_cell lef} [block_lefs] {
    read_lef $lef
}
read_db $build_dir/$::env(SPARE_STAGE).odb

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $::env(SPARE_REPORT)
set points $::env(SPARE_RESET_POINTS)
set fanout_limit 8
set failed 0

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set output [open $report w]
proc say {text} {
    global output
    puts $text
    puts $output $text
}

# ----------------------------------------------------------------------------
# Mix, count and area
# ----------------------------------------------------------------------------

set cell_area   0.0
set spare_area  0.0
set hold_area   0.0
set hold_limit  10.0
set kinds       [dict create]
set by_clock    [dict create]
set clusters    [dict create]
set spare_flops {}
set registers   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [area_of $inst]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[string match hold* $name]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^spare_(.+)_(nand2|nor2|inv|ao21|oai21|mux2|xor2|buf|dly|flop|tielo|tiehi)([0-9]*)$} $name -> cluster kind number]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr kinds "$kind [$master getName]"
        dict lappend clusters $cluster $inst
        if {$kind eq "flop"} {
            set clock [clock_source [$inst findITerm CLK]]
            dict incr by_clock $clock
            lappend spare_flops [list $inst $clock $cluster]
        }
        continue
    }
    if {[$master findMTerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend registers [list $inst [clock_source [$inst findITerm CLK]]]
    }
}
if {[dict size $clusters] == 0} {
    puts "Spare report FAILED: no spare cells in $build_dir/$::env(SPARE_STAGE).odb"
    exit 1
}

say "Spare cells of $level ($::env(SPARE_STAGE))"
say ""
say [format "%-8s %-22s %6s" Kind Cell Count]
set total 0
foreach key [lsort [dict keys $kinds]] {
    lassign $key kind cell
    say [format "%-8s %-22s %6d" $kind $cell [dict get $kinds $key]]
    incr total [dict get $kinds $key]
}
say [format "%-31s %6d" "All, in [dict size $clusters] clusters" $total]
say ""
dict for {clock count} $by_clock {
    say [format "Spare flops on %-12s %3d" $clock $count]
}
say [format "Spare area  %.0f of %.0f um2 of standard cells, %.2f%%" $spare_area $cell_area \
    [expr {100.0 * $spare_area / $cell_area}]]

# Spares used by a metal revision and those left, by kind and by the clock
# of their cluster's flop. A gate is used once its output drives a pin, and
# a flop once its data input leaves its tie.
proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 1
        }
    }
    return 0
}

set cluster_clock [dict create]
foreach item $spare_flops {
    lassign $item inst clock cluster
    dict set cluster_clock $cluster $clock
}
set usage [dict create]
set used_names {}
dict for {cluster insts} $clusters {
    set clock [expr {[dict exists $cluster_clock $cluster] ? [dict get $cluster_clock $cluster] : "none"}]
    foreach inst $insts {
        regexp {^spare_.+_(nand2|nor2|inv|ao21|oai21|mux2|xor2|buf|dly|flop|tielo|tiehi)[0-9]*$} [$inst getName] -> kind
        if {$kind in {tielo tiehi}} {
            continue
        }
        if {$kind eq "flop"} {
            set used [expr {![tie_driven [$inst findITerm D]]}]
        } else {
            set used 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isInputSignal]} {
                            set used 1
                        }
                    }
                }
            }
        }
        set key [list $kind $clock]
        if {![dict exists $usage $key]} {
            dict set usage $key {0 0}
        }
        lassign [dict get $usage $key] taken free
        dict set usage $key [expr {$used ? [list [incr taken] $free] : [list $taken [incr free]]}]
        if {$used} {
            lappend used_names [$inst getName]
        }
    }
}
say ""
say [format "%-8s %-14s %6s %6s" Kind "Cluster clock" Used Left]
set all_used 0
set all_left 0
foreach key [lsort [dict keys $usage]] {
    lassign [dict get $usage $key] taken free
    say [format "%-8s %-14s %6d %6d" {*}$key $taken $free]
    incr all_used $taken
    incr all_left $free
}
say [format "%-23s %6d %6d" "All but ties" $all_used $all_left]
if {[llength $used_names]} {
    say "Used: [join [lsort $used_names] {, }]"
}

# Hold cells against the cell area with the spares and without them
foreach {label area} [list "spares counted" $cell_area "spares left out" [expr {$cell_area - $spare_area}]] {
    set share [expr {100.0 * $hold_area / $area}]
    say [format "Hold cells, %-16s %6.2f%% of %.0f um2  limit %.0f%%  %s" $label $share $area $hold_limit \
        [expr {$share < $hold_limit ? "pass" : "FAIL"}]]
    if {$share >= $hold_limit} {
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Reach of the spare flops
# ----------------------------------------------------------------------------

# Every register has a spare flop of its own clock within reach
say ""
set reach [dict create]
set farthest [dict create]
foreach entry $registers {
    lassign $entry inst clock
    set here [centre $inst]
    set best 1e12
    foreach spare $spare_flops {
        lassign $spare flop flop_clock
        if {$flop_clock eq $clock} {
            set best [expr {min($best, [distance $here [centre $flop]])}]
        }
    }
    if {$best >= 1e12} {
        say "FAIL  register [$inst getName] on $clock has no spare flop of its clock"
        set failed 1
        continue
    }
    if {![dict exists $reach $clock] || $best > [dict get $reach $clock]} {
        dict set reach $clock $best
        dict set farthest $clock [$inst getName]
    }
}
dict for {clock distance} $reach {
    say [format "Farthest register from a spare flop of %-10s %7.1f um  %s" $clock $distance [dict get $farthest $clock]]
}

# Each macro pin has the spares of its own channel fence close by
set channel_index 0
foreach inst [macro_instances] {
    set group [$block findGroup "channel_$channel_index"]
    incr channel_index
    if {$group eq "NULL"} {
        continue
    }
    set spares {}
    foreach member [$group getInsts] {
        if {[string match spare_* [$member getName]]} {
            lappend spares $member
        }
    }
    if {[llength $spares] == 0} {
        say "FAIL  no spare cells in the channel of [$inst getName]"
        set failed 1
        continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set best 1e12
        foreach spare $spares {
            set best [expr {min($best, [distance $pin [centre $spare]])}]
        }
        if {$best > $worst} {
            set worst $best
            set worst_pin [[$iterm getMTerm] getName]
        }
    }
    say [format "Farthest pin of %s from its channel's %d spares  %6.1f um  %s" [$inst getName] [llength $spares] $worst $worst_pin]
}

# ----------------------------------------------------------------------------
# Reset points
# ----------------------------------------------------------------------------

# A spare flop taken by a change joins the reset tree of the registers
# around it, at a net whose loads leave room under the fanout limit
set candidates {}
foreach net [$block getNets] {
    set resets 0
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {[$iterm isInputSignal]} {
            incr loads
            if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
                incr resets
            }
        }
    }
    if {$resets > 0 && $driver ne "" && $loads < $fanout_limit} {
        lappend candidates [list $net $driver $loads]
    }
}
set taken [dict create]
set file [open $points w]
puts $file [format "%-28s %-10s %-34s %-30s %5s %8s" "Spare flop" Clock "Reset net" Driver Loads Distance]
foreach spare $spare_flops {
    lassign $spare flop clock cluster
    set here [centre $flop]
    set best ""
    set reach_best 1e12
    foreach candidate $candidates {
        lassign $candidate net driver loads
        set used [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
        if {$loads + $used + 1 > $fanout_limit} {
            continue
        }
        set reset_clock ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                set reset_clock [clock_source [[$iterm getInst] findITerm CLK]]
                break
            }
        }
        if {$reset_clock ne $clock} {
            continue
        }
        set length [distance $here [centre $driver]]
        if {$length < $reach_best} {
            set reach_best $length
            set best $candidate
        }
    }
    if {$best eq ""} {
        say "FAIL  spare flop [$flop getName] has no reset point of $clock with room"
        set failed 1
        continue
    }
    lassign $best net driver loads
    dict incr taken [$net getName]
    puts $file [format "%-28s %-10s %-34s %-30s %5d %8.1f" [$flop getName] $clock [$net getName] [$driver getName] \
        $loads $reach_best]
}
close $file
say ""
say "Reset points of [llength $spare_flops] spare flops listed in $points"

close $output
if {$failed} {
    puts "Spare report FAILED"
    exit 1
}
puts "Spare report passed"
