# ----------------------------------------------------------------------------
# revision_report.tcl
# Metal revision ties of the routed top and their wiring
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

read_lef $tech_lef
read_lef $cell_lef
read_db $build_dir/$::env(REVISION_STAGE).odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set prefix u_axil_regs.u_revision.g_bit
set lower_metals {Metal1 Metal2}
set pair_reach 10.0
set failed 0

proc fail {text} {
    global failed
    puts "FAIL  $text"
    set failed 1
}

# Each bit is joined to one tie of its pair, on the lower metals only, so
# that a change of those layers can move it to the other
puts [format "%-4s %-6s %-34s %-22s %-14s %s" Bit Value Net Tie Layers Reader]
set code 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "$prefix\\\[$bit\\\].u_high"]
    set low  [$block findInst "$prefix\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        fail "bit $bit has no tie pair"
        continue
    }
    lassign [$high getLocation] high_x high_y
    lassign [$low getLocation] low_x low_y
    set apart [expr {(abs($high_x - $low_x) + abs($high_y - $low_y)) / double($dbu)}]
    if {$apart > $pair_reach} {
        fail [format "bit %d: its ties stand %.1f um apart" $bit $apart]
    }

    set joined {}
    foreach {tie pin value} [list $high L_HI 1 $low L_LO 0] {
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend joined [list $tie $value $net]
                break
            }
        }
    }
    if {[llength $joined] != 1} {
        fail "bit $bit is joined to [llength $joined] ties"
        continue
    }
    lassign [lindex $joined 0] tie value net

    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "bit $bit: [$net getName] is not routed"
        continue
    }
    set shape    [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    foreach layer $layers {
        if {$layer ni $lower_metals} {
            fail "bit $bit: [$net getName] runs on $layer"
        }
    }
    set readers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend readers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set code [expr {$code | ($value << $bit)}]
    puts [format "%-4d %-6d %-34s %-22s %-14s %s" $bit $value [$net getName] \
        [string range [$tie getName] [string length $prefix] end] [join $layers ,] [join $readers]]
}

# The layout's code must be the one that the RTL states
puts [format "Metal revision of the ties: 0x%02X" $code]
if {[info exists ::env(REVISION_EXPECTED)]} {
    if {$code != $::env(REVISION_EXPECTED)} {
        fail [format "the ties read 0x%02X, and the RTL states 0x%02X" $code $::env(REVISION_EXPECTED)]
    }
}

if {$failed} {
    puts "Revision report FAILED"
    exit 1
}
puts "Revision report passed"
