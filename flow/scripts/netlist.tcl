# ----------------------------------------------------------------------------
# netlist.tcl
# Drivers and clock sources of nets
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

# Clock port behind a register, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [expr {$inverted ? "$driver inverted" : $driver}]
        }
        if {$kind ne "pin"} {
            break
        }
        set inst   [$driver getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set inputs [list $clock_input]
        }
        if {[llength $inputs] != 1} {
            return "logic [$inst getName]"
        }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}
