# ----------------------------------------------------------------------------
# check_views.tcl
# Abstract and timing views against the routed level
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set corner    $::env(CORNER)
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/abstract"}]
set liberty   [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$view_dir/${level}_$corner.lib"}]
set spef      [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$view_dir/${level}_$corner.spef"}]
set lef       $view_dir/$level.lef
set view_sdc  $view_dir/${level}_$corner.sdc

# Ports whose worst slack is compared, one input and one output of each clock
set probes {
    yacuiba_ofe {
        m_axis_tready   core_clk
        m_axis_tdata[0] core_clk
        ev_data[0]      sensor_clk
        ev_ready        sensor_clk
        s_axil_wdata[0] axil_clk
        s_axil_rdata[0] axil_clk
    }
    ofe_tile {
        evt_data[0]     core_clk
        flow_data[0]    core_clk
        stat_in_data[0] core_clk
        stat_out_valid  core_clk
    }
}
set slack_tolerance 0.020
set supply_layer    [dict get {yacuiba_ofe TopMetal2 ofe_tile TopMetal1} $level]

# Shares by which the SPEF view's totals may differ from sign-off's. The
# view is a copy of sign-off's own file, so only rounding may part them.
set capacitance_tolerance 0.0001
set resistance_tolerance  0.0001

# The probed ports are timed from and to the bare clock edge, so that the
# layout and its view see the same budget. The comparison drops the mean
# clock arrival that the port budgets count from.
proc probe_slacks {} {
    global probes level
    set result {}
    foreach {name clock} [dict get $probes $level] {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
            set side -from
        } else {
            set_output_delay 0 -clock $clock $port
            set side -to
        }
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side $port -path_delay $delay] 0]
            dict set result "$name $delay" [expr {$path eq "" ? "none" : [get_property $path slack]}]
        }
    }
    return $result
}

# A LEF marks clocks as signals
proc pin_use {type} {
    return [expr {$type in {POWER GROUND} ? $type : "SIGNAL"}]
}

set failed 0
proc verdict {name pass text} {
    global failed
    if {!$pass} {
        set failed 1
    }
    puts [format "%-4s  %-30s %s" [expr {$pass ? "pass" : "FAIL"}] $name $text]
}

# Nets, total capacitance in pF and total resistance in ohms of a SPEF
# file. Nets that reach no instance pin are listed apart, since sign-off's
# extraction leaves out such bare ports.
proc spef_summary {path} {
    set file [open $path]
    set names {}
    set nets {}
    set bare_ports {}
    set units {}
    set total_capacitance 0.0
    set total_resistance  0.0
    set section header
    while {[gets $file line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        set key [lindex $fields 0]
        switch -exact -- $key {
            *C_UNIT - *R_UNIT {
                dict set units $key [lrange $fields 1 2]
            }
            *NAME_MAP {
                set section names
            }
            *PORTS - *POWER_NETS - *GROUND_NETS - *DEFINE - *PDEFINE {
                set section other
            }
            *D_NET {
                set index [lindex $fields 1]
                set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
                dict set nets $net 1
                set total_capacitance [expr {$total_capacitance + [lindex $fields 2]}]
                set instance_pin 0
                set section net
            }
            *CONN - *CAP - *RES {
                set section [string tolower [string range $key 1 end]]
            }
            *END {
                if {!$instance_pin} {
                    dict set bare_ports $net 1
                }
                set section other
            }
            default {
                if {$section eq "names" && [llength $fields] == 2} {
                    dict set names $key [lindex $fields 1]
                } elseif {$section eq "conn" && $key eq "*I"} {
                    set instance_pin 1
                } elseif {$section eq "res" && [llength $fields] == 4} {
                    set total_resistance [expr {$total_resistance + [lindex $fields 3]}]
                }
            }
        }
    }
    close $file

    foreach key {*C_UNIT *R_UNIT} {
        if {![dict exists $units $key]} {
            error "$path has no $key line"
        }
    }
    lassign [dict get $units *C_UNIT] scale unit
    set total_capacitance [expr {$total_capacitance * $scale * [dict get {PF 1.0 FF 0.001} [string toupper $unit]]}]
    lassign [dict get $units *R_UNIT] scale unit
    set total_resistance [expr {$total_resistance * $scale * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
    foreach net [dict keys $bare_ports] {
        dict unset nets $net
    }
    return [dict create capacitance_unit [dict get $units *C_UNIT] nets $nets bare_ports [dict size $bare_ports] \
        capacitance $total_capacitance resistance $total_resistance]
}

# Record that the timing view keeps of its parasitics, from the comment of
# its library group
proc liberty_record {path} {
    set file [open $path]
    set in_library 0
    set record ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*library\s*\(} $line]} {
            set in_library 1
        } elseif {$in_library && [regexp {^\s*cell\s*\(} $line]} {
            break
        } elseif {$in_library && [regexp {^\s*comment\s*:\s*"(.*)"\s*;} $line -> record]} {
            break
        }
    }
    close $file
    if {!$in_library} {
        error "$path holds no library group"
    }
    return $record
}

if {$::env(VIEW_CHECK_STEP) eq "extraction"} {
    # ------------------------------------------------------------------------
    # Extraction of the views
    # ------------------------------------------------------------------------

    puts "Extraction of $level at $corner: [file tail $liberty], [file tail $spef]"

    # The timing view must have been characterised on this very SPEF view
    if {[catch {liberty_record $liberty} record]} {
        verdict "Liberty record" 0 "unreadable: $record"
    } elseif {![regexp {sha256 ([0-9a-f]{64})} $record -> recorded]} {
        verdict "Liberty record" 0 "no record of the parasitics in the library comment \"$record\""
    } elseif {[catch {lindex [exec sha256sum $spef] 0} digest]} {
        verdict "Liberty record" 0 "SPEF view unreadable: [lindex [split $digest "\n"] 0]"
    } else {
        verdict "Liberty record" [expr {$recorded eq $digest}] \
            "recorded [string range $recorded 0 11], SPEF view [string range $digest 0 11]"
    }

    # The SPEF view against sign-off's parasitics of the same corner
    if {[info exists ::env(VIEW_SIGNOFF_SPEF)]} {
        set signoff_spef $::env(VIEW_SIGNOFF_SPEF)
        if {[catch {spef_summary $spef} view]} {
            verdict "SPEF view" 0 "unreadable: $view"
        } elseif {[catch {spef_summary $signoff_spef} signoff]} {
            verdict "Sign-off SPEF" 0 "unreadable: $signoff"
        } else {
            puts "Sign-off parasitics  $signoff_spef"

            set view_unit    [dict get $view capacitance_unit]
            set signoff_unit [dict get $signoff capacitance_unit]
            verdict "C_UNIT" [expr {$view_unit eq $signoff_unit}] "view $view_unit, sign-off $signoff_unit"

            set view_nets    [dict get $view nets]
            set signoff_nets [dict get $signoff nets]
            set only_view    [lmap net [dict keys $view_nets] {if {[dict exists $signoff_nets $net]} continue; set net}]
            set only_signoff [lmap net [dict keys $signoff_nets] {if {[dict exists $view_nets $net]} continue; set net}]
            set text [format "%d in the view, %d in sign-off's, bare ports %d and %d" [dict size $view_nets] \
                [dict size $signoff_nets] [dict get $view bare_ports] [dict get $signoff bare_ports]]
            if {$only_view ne "" || $only_signoff ne ""} {
                append text ", only in the view: [lrange $only_view 0 4], only in sign-off's: [lrange $only_signoff 0 4]"
            }
            verdict "Nets" [expr {$only_view eq "" && $only_signoff eq ""}] $text

            foreach {quantity unit tolerance} [list capacitance pF $capacitance_tolerance resistance ohm $resistance_tolerance] {
                set view_total    [dict get $view $quantity]
                set signoff_total [dict get $signoff $quantity]
                set share [expr {$signoff_total > 0 ? $view_total / $signoff_total - 1 : "inf"}]
                verdict "Total $quantity" [expr {$share ne "inf" && abs($share) <= $tolerance}] \
                    [format "view %.4g %s, sign-off %.4g %s, difference %+.2f%%, limit %.0f%%" $view_total $unit \
                        $signoff_total $unit [expr {$share eq "inf" ? 100.0 : 100.0 * $share}] [expr {100.0 * $tolerance}]]
            }
        }
    }

    if {$failed} {
        puts "View check FAILED  $level $corner extraction"
        exit 1
    }
    puts "View check passed  $level $corner extraction"
    exit
}

set stage  $::env(VIEW_STAGE)
set routed $::env(VIEW_ROUTED_TIMES)

if {$::env(VIEW_CHECK_STEP) eq "routed"} {
    # ------------------------------------------------------------------------
    # Routed level
    # ------------------------------------------------------------------------

    # Timed as the views were written, at one corner, on their extraction
    # and their SDC
    read_libraries $corner
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_sdc $view_sdc
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    set_hierarchy_separator $divider
    read_spef $spef
    set_hierarchy_separator /

    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set pins [$bterm getName] [list [pin_use [$bterm getSigType]] [$bterm getIoType]]
    }

    set file [open $routed w]
    puts $file [list set routed_pins $pins]
    puts $file [list set routed_slacks [probe_slacks]]
    close $file
    puts "Routed $level at $corner: [dict size $pins] pins, written to $routed"
    exit
}

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------

proc lookup {values key} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : ""}]
}

source $routed
read_lef $tech_lef
read_lef $lef
read_liberty $liberty

set master [[ord::get_db] findMaster $level]
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set type [pin_use [$mterm getSigType]]
    dict set lef_pins [$mterm getName] [list $type [$mterm getIoType]]
    if {$type in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
            }
        }
    }
}

set cell [get_lib_cells */$level]
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {![string match {*\[*} $name] && [llength [get_lib_pins -quiet */$level/$name\[*\]]] > 0} {
        continue
    }
    dict set lib_pins $name [get_property $pin direction]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

puts "Views of $level at $corner: [file tail $lef], [file tail $liberty]"

set missing {}
foreach name [dict keys $routed_pins] {
    if {[dict get $routed_pins $name] ne [lookup $lef_pins $name]} {
        lappend missing $name
    }
}
verdict "LEF pins" [expr {[dict size $lef_pins] == [dict size $routed_pins] && $missing eq ""}] \
    "[dict size $lef_pins] in the view, [dict size $routed_pins] in the layout[expr {$missing eq "" ? "" : ", unlike: [lrange $missing 0 4]"}]"

set signal_pins [dict filter $lef_pins script {name type} {expr {[lindex $type 0] ni {POWER GROUND}}}]
set unlike {}
dict for {name type} $signal_pins {
    set direction [string tolower [lindex $type 1]]
    if {[lookup $lib_pins $name] ne $direction} {
        lappend unlike $name
    }
}
verdict "Liberty pins" [expr {[dict size $lib_pins] == [dict size $signal_pins] && $unlike eq ""}] \
    "[dict size $lib_pins] in the view, [dict size $signal_pins] signal pins in the LEF[expr {$unlike eq "" ? "" : ", unlike: [lrange $unlike 0 4]"}]"

foreach supply {VDD VSS} {
    set layers [dict keys [lookup $supply_layers $supply]]
    verdict "$supply layers" [expr {$layers eq $supply_layer}] "[expr {$layers eq "" ? "none" : $layers}]"
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

set roles {}
set probe_arcs {}
set probe_names [dict keys [dict get $probes $level]]
foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    set from [[$arc_set from] name]
    set to   [[$arc_set to] name]
    set arc  [format "Arc  %-12s -> %-16s %s" $from $to [$arc_set role]]
    if {$to in $probe_names && $from ne $to && $arc ni $probe_arcs} {
        lappend probe_arcs $arc
        puts $arc
    }
}
puts "Timing arc sets in the view  [tcl::mathop::+ {*}[dict values $roles]]"
dict for {role count} $roles {
    puts [format "  %-22s %5d" $role $count]
}

# One instance of the view, its pins on ports of the same names
set wrapper [file dirname $routed]/${level}_${corner}_view_check.v
set buses {}
dict for {name direction} $signal_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    } else {
        dict set buses $name {}
    }
}
set file [open $wrapper w]
puts $file "module ${level}_view_check ("
puts $file "    [join [dict keys $buses] ",\n    "]\n);"
dict for {bus bits} $buses {
    set name [expr {$bits eq "" ? $bus : "$bus\[[lindex $bits 0]\]"}]
    set direction [string tolower [lindex [dict get $signal_pins $name] 1]]
    set range [expr {$bits eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    puts $file "    $direction $range$bus;"
}
puts $file "    $level u_view ("
puts $file "        [join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] ",\n        "]\n    );"
puts $file "endmodule"
close $file

# The view is timed under the SDC's derates, as the level that places it
# would be. Its clock-to-output arcs hold bare delays and its checks derated
# ones, so without the derates the outputs came out 5% early.
read_verilog $wrapper
link_design ${level}_view_check
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set view_slacks [probe_slacks]
dict for {probe routed_slack} $routed_slacks {
    set view_slack [dict get $view_slacks $probe]
    if {$routed_slack eq "none" || $view_slack eq "none"} {
        verdict $probe 0 "no path: routed $routed_slack, view $view_slack"
        continue
    }
    set difference [expr {$view_slack - $routed_slack}]
    verdict $probe [expr {abs($difference) <= $slack_tolerance}] \
        [format "slack routed %7.3f  view %7.3f  difference %6.3f ns" $routed_slack $view_slack $difference]
}

if {$failed} {
    puts "View check FAILED  $level $corner"
    exit 1
}
puts "View check passed  $level $corner"
