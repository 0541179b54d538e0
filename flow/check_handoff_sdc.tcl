# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Hand-off constraints timed on the hand-off views
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set mode        $::env(CHECK_MODE)
set corner      $::env(CHECK_CORNER)
set views       $::env(CHECK_VIEWS)
set sdc         $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
array set suffix $corner_suffix($corner)
set signoff_corner $suffix(stdcell)

# Tolerance in ns. On release 1.0, with the sign-off run's parasitics as
# the hand-off SPEF, paths that end at a register or macro timed within
# 0.6 ps of sign-off at both levels, modes and corners. Outputs, whose
# delays now take the reference register's arrival as sign-off does, must
# agree as closely.
set tolerance 0.002

set failed 0
proc verdict {name pass text} {
    global failed
    if {!$pass} {
        set failed 1
    }
    puts [format "%-4s  %-22s %s" [expr {$pass ? "pass" : "FAIL"}] $name $text]
}

proc finish {} {
    global failed level mode corner
    if {$failed} {
        puts "Hand-off SDC check FAILED  $level $mode $corner"
        exit 1
    }
    puts "Hand-off SDC check passed  $level $mode $corner"
    exit
}

# ============================================================================
# Inputs
# ============================================================================

# The hand-off views and the kit's libraries, nothing of the layout flow.
# Sign-off times the cells by the flow platform's copy of the kit's
# Liberty, so this session does too.
set inputs [list \
    netlist     $views/$level/$level.v \
    parasitics  $views/$level/${level}_$corner.spef \
    constraints $sdc \
    tech_lef    $tech_lef \
    cell_lef    $cell_lef \
    cell_lib    $platform/lib/sg13g2_stdcell_$signoff_corner.lib \
    report      $report_file]
foreach cell $macro_cells {
    lappend inputs macro_lef $kit/sg13g2_sram/lef/$cell.lef macro_lib $kit/sg13g2_sram/lib/${cell}_$suffix(sram).lib
}
foreach block [dict keys $block_views] {
    lappend inputs block_lef $views/$block/$block.lef block_lib $views/$block/${block}_$corner.lib
}

puts "Hand-off SDC check of $level, mode $mode, corner $corner ($signoff_corner)"
foreach {name file} $inputs {
    if {![file readable $file]} {
        verdict $name 0 "can't read $file"
    } else {
        puts [format "read  %-22s %s  %s" $name [string range [lindex [exec sha256sum $file] 0] 0 11] $file]
    }
}
if {$failed} {
    finish
}

# Files that the constraints read
set file [open $sdc]
set text [read $file]
close $file
set line_number 0
set reads {}
foreach line [split $text \n] {
    incr line_number
    if {[regexp {^\s*(source|read_sdc|include)\s+(.*)$} $line -> command target]} {
        lappend reads "line $line_number: $command [string trim $target]"
    }
}
verdict "source" [expr {![llength $reads]}] \
    [expr {[llength $reads] ? [join $reads {, }] : "the file reads no other file"}]
if {$failed} {
    finish
}

# Sign-off figures and worst items of this mode and corner
set file [open $report_file]
set report [read $file]
close $file
foreach side {setup hold} {
    set key ${side}_slack_${mode}_${signoff_corner}_ns
    if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $report -> value]} {
        verdict $side 0 "no $key in $report_file"
        continue
    }
    set figure($side) $value
}
foreach kind {setup hold recovery removal output_setup output_hold} {
    set item $kind/$mode/$signoff_corner
    if {[regexp "\"name\":\\s*\"$item\",\\s*\"status\":\\s*\"\[^\"\]*\",\\s*\"text\":\\s*\"(\[-0-9.eE+\]+) ns" \
            $report -> value]} {
        set signoff($kind) $value
    }
}
foreach kind {setup hold output_setup output_hold} {
    if {![info exists signoff($kind)]} {
        verdict $kind 0 "no item $kind/$mode/$signoff_corner in $report_file"
    }
}
if {$failed} {
    finish
}

# ============================================================================
# Views
# ============================================================================

proc read_parasitics {file} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    set_hierarchy_separator $divider
    read_spef $file
    set_hierarchy_separator /
}

set steps {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach {name file} $inputs {
        if {$name in {macro_lef block_lef}} {
            read_lef $file
        }
    }
    foreach {name file} $inputs {
        if {$name in {cell_lib macro_lib block_lib}} {
            read_liberty $file
        }
    }
    read_verilog $views/$level/$level.v
    link_design $level
    read_parasitics $views/$level/${level}_$corner.spef
}
if {[catch $steps message]} {
    verdict "views" 0 $message
    finish
}

# The file must read without a message, since a name that matches nothing
# is only a warning and drops its constraint
set read_failed [with_output_to_variable messages [list catch [list read_sdc $sdc] ::sdc_error]]
if {$read_failed} {
    verdict "constraints" 0 $::sdc_error
    finish
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) }]
verdict "constraints" [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? [join [lrange $warnings 0 2] {, }] : "read without a message"}]
if {$failed} {
    finish
}

# As sign-off times a mode: propagated clocks, on-chip variation with
# recovery, removal and clock gating checks, and the parasitics once more
# after the loads
set steps {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_parasitics $views/$level/${level}_$corner.spef
}
if {[catch $steps message]} {
    verdict "timing" 0 $message
    finish
}
puts "Clocks  [join [lmap clock [all_clocks] {get_full_name $clock}] {, }]"

# ============================================================================
# Slack against sign-off
# ============================================================================

proc compare {name slack reference lower upper} {
    set difference [expr {$slack - $reference}]
    verdict $name [expr {$difference >= -$lower && $difference <= $upper}] \
        [format "hand-off %9.4f  sign-off %9.4f  difference %+8.4f ns" $slack $reference $difference]
}

# Worst slack of the ends at outputs and of all others
set outputs {}
foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
}

proc worst_ends {delay} {
    global outputs
    set worst [dict create output {} inside {}]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set place [expr {[dict exists $outputs [get_full_name [get_property $end endpoint]]] ? "output" : "inside"}]
        if {[dict get $worst $place] eq ""} {
            dict set worst $place [get_property $end slack]
        }
    }
    return $worst
}

foreach {side delay inside_kinds} {setup max {setup recovery} hold min {hold removal}} {
    set worst [worst_ends $delay]
    if {[dict get $worst inside] eq "" || [dict get $worst output] eq ""} {
        verdict $side 0 "no timed path to an output or to a register"
        continue
    }
    set reference [tcl::mathfunc::min {*}[lmap kind $inside_kinds {
        expr {[info exists signoff($kind)] ? $signoff($kind) : "Inf"}
    }]]
    compare "$side inside" [dict get $worst inside] $reference $tolerance $tolerance
    compare "$side outputs" [dict get $worst output] $signoff(output_$side) $tolerance $tolerance
    compare "$side" [worst_slack -$delay] $figure($side) $tolerance $tolerance
}

finish
