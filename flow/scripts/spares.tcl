# ----------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters and revision ties, placed by region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc database_units {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [$bterm getNet]
}

proc name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Registers of a region, by name and clock
proc region_registers {patterns clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $clock_pin eq "NULL"} {
            continue
        }
        if {[name_matches [$inst getName] $patterns] && [clock_source $clock_pin] eq $clock} {
            lappend found [instance_centre $inst]
        }
    }
    return $found
}

# Centres of count parts of a point set, halved along its longer side
proc split_centres {points count} {
    if {$count <= 1} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        return [list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set first  [expr {$count / 2}]
    set cut    [expr {[llength $sorted] * $first / $count}]
    return [concat [split_centres [lrange $sorted 0 $cut-1] $first] \
                   [split_centres [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Cells in two rows about a centre, for legalization to settle
proc place_near {cells x y} {
    global row_height
    set widths [lmap inst $cells {microns [[$inst getMaster] getWidth]}]
    set span   [expr {[tcl::mathop::+ {*}$widths] / 2.0}]
    set left   [expr {$x - $span / 2.0}]
    set row    0
    set offset 0.0
    foreach inst $cells width $widths {
        if {$offset + $width > $span + 0.01 && $row == 0} {
            set row 1
            set offset 0.0
        }
        $inst setLocation [database_units [expr {$left + $offset}]] [database_units [expr {$y + ($row - 1) * $row_height}]]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
    }
}

proc new_cell {master_name name} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

set spare_masters {
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    inv    sg13g2_inv_1
    ao21   sg13g2_a21o_1
    oai21  sg13g2_o21ai_1
    mux2   sg13g2_mux2_1
    xor2   sg13g2_xor2_1
    buf    sg13g2_buf_2
    dly    sg13g2_dlygate4sd3_1
    flop   sg13g2_sdfrbpq_1
}
set spare_mixes {
    main    {nand2 2 nor2 2 inv 2 ao21 1 oai21 1 mux2 2 xor2 1 buf 1 dly 2 flop 1}
    channel {nand2 1 nor2 1 inv 1 mux2 1 dly 2 flop 1}
}
set tie_loads   7
set enable_net  [port_net_of $scan_enable_port]
set spare_count 0
set spare_area  0.0
set manifest    {}

foreach {region clock patterns clusters mix fence} $spare_clusters {
    set points [region_registers $patterns $clock]
    if {[llength $points] < $clusters} {
        error "spare region $region: [llength $points] registers on $clock for $clusters clusters"
    }
    set clock_net [port_net_of $clock]
    set index 0
    foreach centre [split_centres $points $clusters] {
        set cluster "$region$index"
        set prefix  "spare_$cluster"
        set cells   {}
        set inputs  {}

        # Gates and the flop
        dict for {kind count} [dict get $spare_mixes $mix] {
            for {set n 0} {$n < $count} {incr n} {
                set inst [new_cell [dict get $spare_masters $kind] "${prefix}_$kind$n"]
                lappend cells $inst
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {$kind ne "flop" || $pin eq "D"} {
                        lappend inputs $iterm
                    }
                }
                if {$kind eq "flop"} {
                    set flop $inst
                }
            }
        }

        # Ties, each on a few inputs, and the flop's reset held inactive
        set tie_count [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
        for {set k 0} {$k < $tie_count} {incr k} {
            set tie [new_cell sg13g2_tielo "${prefix}_tielo$k"]
            set net [new_net "${prefix}_low$k"]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs [expr {$k * $tie_loads}] [expr {($k + 1) * $tie_loads - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $tie
        }
        set tie [new_cell sg13g2_tiehi "${prefix}_tiehi"]
        set high [new_net "${prefix}_high"]
        [$tie findITerm L_HI] connect $high
        [$flop findITerm RESET_B] connect $high
        $high setDoNotTouch 1
        lappend cells $tie

        # The flop joins its clock's tree and scan chain
        set output [new_net "${prefix}_flop_q"]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $enable_net
        [$flop findITerm Q] connect $output
        [$flop findITerm SCD] connect $output

        lassign $centre x y
        place_near $cells $x $y
        if {$fence ne ""} {
            set group [$block findGroup $fence]
            if {$group eq "NULL"} {
                error "no fence $fence for $cluster"
            }
            foreach inst $cells {
                $group addInst $inst
            }
        }

        # Gates and ties stay as they are; the flop is left to the tree builder
        set area 0.0
        foreach inst $cells {
            if {$inst ne $flop} {
                $inst setDoNotTouch 1
            }
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set spare_area [expr {$spare_area + $area}]
        incr spare_count [llength $cells]
        lappend manifest [list $cluster $region $clock [format %.1f $x] [format %.1f $y] $fence \
            [lmap inst $cells {list [$inst getName] [[$inst getMaster] getName]}]]
        puts [format "Spare cluster  %-12s %-10s %3d cells  %6.1f um2  at %7.1f %7.1f %s" \
            $cluster $clock [llength $cells] $area $x $y $fence]
        incr index
    }
}
puts [format "Spare cells  %d in %d clusters, %.1f um2" $spare_count [llength $manifest] $spare_area]

# Manifest for the reports and the metal-only ECO stage
set file [open $build_dir/spares.json w]
puts $file "\{\"clusters\": \["
set separator ""
foreach entry $manifest {
    lassign $entry cluster region clock x y fence cells
    set names [join [lmap cell $cells {format {{"name": "%s", "master": "%s"}} {*}$cell}] ", "]
    puts -nonewline $file [format {%s  {"name": "%s", "region": "%s", "clock": "%s", "x": %s, "y": %s, "fence": "%s", "cells": [%s]}} \
        $separator $cluster $region $clock $x $y $fence $names]
    set separator ",\n"
}
puts $file "\n\]\}"
close $file

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Each metal revision bit is a tie pair beside the read multiplexer of the
# register block, so that a change of the lower metals alone flips it
if {[info exists revision_ties]} {
    lassign $revision_ties tie_pattern mux_patterns
    set ties [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match $tie_pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $ties] == 0} {
        error "no revision ties match $tie_pattern"
    }
    set points {}
    foreach inst [$block getInsts] {
        if {[name_matches [$inst getName] $mux_patterns]} {
            set input [$inst findITerm D]
            lassign [net_driver [$input getNet]] kind driver
            if {$kind eq "pin"} {
                lappend points [instance_centre [$driver getInst]]
            }
        }
    }
    if {[llength $points] == 0} {
        error "no read multiplexer found by $mux_patterns"
    }
    lassign [lindex [split_centres $points 1] 0] x y
    set cells [lmap name $ties {$block findInst $name}]
    place_near $cells $x $y
    foreach inst $cells {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set_net_routing -layers Metal1-Metal2 [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    puts [format "Revision ties  %d beside the read multiplexer at %7.1f %7.1f" [llength $cells] $x $y]
}
