# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its routed tiles
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

# The tile's settings would overwrite the top's in this interpreter
set tile_settings [interp create]
$tile_settings eval {source flow/ofe_tile/settings.tcl}

# One mode and one corner per session: with several corners loaded, the
# latency of the generated axil_clk would mix them
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set report_file  $::env(FLAT_REPORT)
array set suffix $corner_suffix($corner)

set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef     $::env(FLAT_TOP_PARASITICS)/$suffix(stdcell).spef
set tile_spef    $::env(FLAT_TILE_PARASITICS)/$suffix(stdcell).spef
set sdc          constraints/yacuiba_ofe/$mode.sdc
set memories     [lsort -unique [concat $macro_cells [$tile_settings eval {set macro_cells}]]]

# Report lines and verdict
set failures {}
set report [open $report_file w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc fail {text} {
    global failures
    lappend failures $text
    note "FAIL  $text"
}

proc finish {} {
    global failures report mode corner
    if {[llength $failures]} {
        note "Flat timing FAILED  $mode $corner  [llength $failures] failed"
        close $report
        exit 1
    }
    note "Flat timing passed  $mode $corner"
    close $report
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

note "Flat timing of yacuiba_ofe with ofe_tile, mode $mode, corner $corner ($suffix(stdcell))"
note ""
note "Input                 sha256        File"
set inputs [list top_netlist $top_netlist top_parasitics $top_spef tile_netlist $tile_netlist \
    tile_parasitics $tile_spef constraints $sdc]
foreach {name file} $inputs {
    if {![file readable $file]} {
        fail "can't read $name $file"
        continue
    }
    note [format "%-21s %-12s  %s" $name [string range [lindex [exec sha256sum $file] 0] 0 11] [file normalize $file]]
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach cell $memories {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix(stdcell).lib
foreach cell $memories {
    read_liberty $kit/sg13g2_sram/lib/${cell}_$suffix(sram).lib
}

# The tile's routed netlist stands in each tile instance, so the tile's
# timing view is not read
read_verilog $top_netlist
read_verilog $tile_netlist
link_design yacuiba_ofe -hier

# Linking uniquifies the module of each instance after the first
set tiles {}
foreach cell [get_cells * -filter "is_hierarchical == 1"] {
    if {[string match $tile_cell* [get_property $cell ref_name]]} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 4} {
    fail "[llength $tiles] instances of $tile_cell in the top, 4 expected"
    finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the flat design
# takes over the tiles' registers as well as the top's
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers of nets without loads, such as the unread address bits and the
# FIFO's write-port outputs, have nothing to annotate
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
set drivers [regexp -all -inline {Found (\d+) } $text]
note ""
note "Parasitics  [lindex $drivers 1] drivers without and [lindex $drivers 3] with partial parasitics, [llength $unannotated] of them loaded"
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, first [join [lrange $unannotated 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# Endpoints with negative slack
foreach side {max min} {
    set violators($side) [llength [find_timing_paths -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
}

note ""
note "Check   WNS (ns)   TNS (ns)   Failing endpoints"
note [format "setup   %+8.3f   %8.3f   %d" $setup_wns $setup_tns $violators(max)]
note [format "hold    %+8.3f   %8.3f   %d" $hold_wns $hold_tns $violators(min)]
if {$setup_wns < 0} {
    fail [format "setup slack %.3f ns" $setup_wns]
}
if {$hold_wns < 0} {
    fail [format "hold slack %.3f ns" $hold_wns]
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

# Registers by level
set top_registers  {}
set tile_registers {}
foreach cell [all_registers -cells] {
    if {[lsearch -exact $tiles [lindex [split [get_full_name $cell] /] 0]] >= 0} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}

# Worst path of one side under the given options, as slack and ends
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [get_property $end endpoint]]
}

set paths {}
proc path_row {name side args} {
    global paths
    set worst [worst_path $side {*}$args]
    if {![llength $worst]} {
        note [format "%-26s %-5s  %8s  no path" $name $side -]
        return
    }
    lassign $worst slack start end endpoint
    note [format "%-26s %-5s  %+8.3f  %s -> %s" $name $side $slack $start $end]

    # The report names the endpoint, so that it shows this path alone
    set at [lsearch -exact $args -to]
    if {$at >= 0} {
        set args [lreplace $args $at [expr {$at + 1}]]
    }
    lappend paths "$name, $side" [list -path_delay $side {*}$args -to $endpoint]
}

# Tile pins, the clock aside
set tile_inputs  {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "core_clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}

note ""
note "Boundary                   Side   Slack (ns)  Start -> end"
foreach side {max min} {
    path_row "whole design" $side
    path_row "top to tile registers" $side -from $top_registers -through $tile_inputs -to $tile_registers
    path_row "tile to top registers" $side -from $tile_registers -through $tile_outputs -to $top_registers
}

# ----------------------------------------------------------------------------
# Statistics chain
# ----------------------------------------------------------------------------

# The chain runs from the top through tiles 0, 1, 3 and 2 back to the top.
# The top drives the head idle, so the first hop carries no path.
set chain {top u_tile0 u_tile1 u_tile3 u_tile2 top}

note ""
note "Hop                        Side   Slack (ns)  Start -> end"
foreach side {max min} {
    foreach source [lrange $chain 0 end-1] target [lrange $chain 1 end] {
        set constraints {}
        if {$source eq "top"} {
            lappend constraints -from $top_registers
        } else {
            lappend constraints -through [get_pins $source/stat_out_*]
        }
        if {$target eq "top"} {
            lappend constraints -to $top_registers
        } else {
            lappend constraints -through [get_pins $target/stat_in_*]
        }
        path_row "$source to $target" $side {*}$constraints
    }
}

# ----------------------------------------------------------------------------
# Tile ports
# ----------------------------------------------------------------------------

# Worst slack through each port over the four tiles. Constant ports (the
# strap, and the scan controls under case analysis) carry no path.
set ports [dict create]
foreach pin [concat $tile_inputs $tile_outputs] {
    set port [lindex [split [get_full_name $pin] /] end]
    dict lappend ports [regsub {\[\d+\]$} $port ""] $pin
}

note ""
note "Port                 Dir      Setup (ns)  Tile     Hold (ns)  Tile"
foreach port [lsort [dict keys $ports]] {
    set pins [dict get $ports $port]
    set direction [get_property [lindex $pins 0] direction]
    set row [format "%-20s %-7s" $port $direction]
    foreach side {max min} {
        set worst [worst_path $side -through $pins]
        if {![llength $worst]} {
            append row [format "  %10s  %-7s" - -]
            continue
        }
        lassign $worst slack start end
        set tile [lindex [split [expr {$direction eq "input" ? $end : $start}] /] 0]
        append row [format "  %+10.3f  %-7s" $slack $tile]
        if {$slack < 0} {
            fail [format "%s %s slack %.3f ns at %s" $port $side $slack $tile]
        }
    }
    note $row
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

puts $report ""
foreach {name constraints} $paths {
    puts $report [string repeat = 78]
    puts $report $name
    puts $report [string repeat = 78]
    with_output_to_variable text [list report_checks {*}$constraints -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3]
    puts $report $text
}

finish
