# ----------------------------------------------------------------------------
# check_views.tcl
# Abstract and timing views against the routed level
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set corner    $::env(CORNER)
set stage     $::env(VIEW_STAGE)
set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/abstract"}]
set liberty   [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$view_dir/${level}_$corner.lib"}]
set lef       $view_dir/$level.lef
set view_sdc  $view_dir/${level}_$corner.sdc
set routed    $::env(VIEW_ROUTED_TIMES)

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
    read_spef $view_dir/${level}_$corner.spef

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

set failed 0
proc verdict {name pass text} {
    global failed
    if {!$pass} {
        set failed 1
    }
    puts [format "%-4s  %-30s %s" [expr {$pass ? "pass" : "FAIL"}] $name $text]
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
