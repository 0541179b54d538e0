# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Removes cells left driving nothing, back to the tie cells
proc remove_dead_drivers {net} {
    global block
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}

dict for {clock registers} $domains {
    puts [format "Scan registers  %-24s %6d" $clock [llength $registers]]
    if {![dict exists $scan_chains $clock]} {
        error "registers on $clock, which has no scan chain"
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set stitch_band [expr {$scan_band_rows * $row_height}]
set chain_count 0

dict for {clock chains} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no register on $clock for chains $chains"
    }

    # Serpentine through bands of rows, west to east, then back
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lassign [location $inst] x y
        set band [expr {int($y / $stitch_band)}]
        set sweep [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $sweep $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    set total [llength $ordered]
    set count [llength $chains]
    set first 0
    foreach index $chains {
        set last [expr {$first + ($total - $first) / $count - 1}]
        incr count -1
        set chain {}
        foreach entry [lrange $ordered $first $last] {
            lappend chain [lindex $entry 2]
        }
        set first [expr {$last + 1}]

        # A synchronizer's first stage may not drive the scan output
        set tail [llength $chain]
        while {$tail > 0 && [string match $synchronizer_first_stage [[lindex $chain $tail-1] getName]]} {
            incr tail -1
        }
        if {$tail == 0} {
            error "chain $index holds only synchronizer first stages"
        }
        if {$tail < [llength $chain]} {
            set moved [lindex $chain $tail-1]
            set chain [concat [lreplace $chain $tail-1 $tail-1] [list $moved]]
        }

        set previous [port_net "scan_in\[$index\]"]
        set length 0.0
        set previous_location {}
        foreach inst $chain {
            set input [$inst findITerm SCD]
            $input disconnect
            $input connect $previous
            set previous [[$inst findITerm Q] getNet]
            set here [location $inst]
            if {$previous_location ne {}} {
                set length [expr {$length + abs([lindex $here 0] - [lindex $previous_location 0]) \
                                          + abs([lindex $here 1] - [lindex $previous_location 1])}]
            }
            set previous_location $here
        }

        # The last register drives the scan output in place of the tie
        set output [$block findBTerm "scan_out\[$index\]"]
        if {$output eq "NULL"} {
            error "no port scan_out\[$index\]"
        }
        set old_net [$output getNet]
        $output disconnect
        $output connect $previous
        if {$old_net ne "NULL"} {
            remove_dead_drivers $old_net
        }

        puts [format "Scan chain %2d  %-12s %6d registers  %8.0f um  %s .. %s" $index $clock \
            [llength $chain] $length [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr chain_count
    }
}

puts "Scan chains  $chain_count"
