# ----------------------------------------------------------------------------
# rc_compare.tcl
# Stage parasitics against sign-off's, endpoint by endpoint
# ----------------------------------------------------------------------------

# Each kind of parasitics is timed in a session of its own, because an
# extraction leaves its rules set and later estimates then follow them.
# The step "slacks" writes every endpoint's slack on one kind, and the step
# "compare" puts the estimates beside sign-off's on its worst endpoints.

source flow/scripts/load.tcl

set step $::env(RC_COMPARE_STEP)

# ============================================================================
# Endpoint slacks
# ============================================================================

if {$step eq "slacks"} {
    set corner      $::env(RC_COMPARE_CORNER)
    set parasitics  $::env(RC_COMPARE_PARASITICS)
    set signoff_out $::env(RC_COMPARE_SIGNOFF)
    set slack_file  $::env(RC_COMPARE_SLACKS)
    array set suffix $corner_suffix($corner)

    set timing_dir  $signoff_out/timing/func/$suffix(stdcell)
    set spef        $signoff_out/parasitics/$suffix(stdcell).spef
    set signoff_sdc $timing_dir/effective.sdc
    set stage_rc    $platform/setRC.tcl
    if {[info exists ::env(RC_COMPARE_RC)] && $::env(RC_COMPARE_RC) ne ""} {
        set stage_rc $::env(RC_COMPARE_RC)
    }

    # Inputs
    foreach file [list $spef $timing_dir/sta.tcl $signoff_sdc $build_dir/8_fill.odb $stage_rc] {
        if {![file readable $file]} {
            error "can't read $file"
        }
    }
    if {$parasitics ni {signoff global_route extraction}} {
        error "unknown parasitics $parasitics, expected signoff, global_route or extraction"
    }

    # Libraries and constraints of the sign-off session at this corner. The
    # constraints are those that its timer held, port budgets resolved to
    # their reference pins, so every session times against the same ones.
    set libraries {}
    set file [open $timing_dir/sta.tcl]
    while {[gets $file line] >= 0} {
        if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> libraries]} {
            break
        }
    }
    close $file
    if {![llength $libraries]} {
        error "no libraries in $timing_dir/sta.tcl"
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_db $build_dir/8_fill.odb

    # The timer wrote them with loads in fF, and the RC files give pF
    set ::clock_tree_built 1
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $signoff_sdc
    set_cmd_units -capacitance pF
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # Parasitics
    switch $parasitics {
        signoff {
            set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
            set_hierarchy_separator $divider
            read_spef $spef
            set_hierarchy_separator /
        }
        global_route {
            source $stage_rc
            estimate_parasitics -global_routing
        }
        extraction {
            source $stage_rc
            set stage_spef [file rootname $slack_file].spef
            extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
            write_spef $stage_spef

            # A corner's capacitance scale goes into the file's unit, as
            # sign-off scales its own extraction
            if {[info exists ::env(RC_COMPARE_CAPACITANCE_SCALE)] && $::env(RC_COMPARE_CAPACITANCE_SCALE) ne ""} {
                set scale $::env(RC_COMPARE_CAPACITANCE_SCALE)
                set file  [open $stage_spef]
                set text  [read $file]
                close $file
                if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text line value unit]} {
                    error "no C_UNIT in $stage_spef"
                }
                regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
                set file [open $stage_spef w]
                puts -nonewline $file $text
                close $file
                puts "Extraction  capacitance scaled by $scale"
            }
            read_spef $stage_spef
        }
    }

    # Loaded nets without parasitics would be timed as ideal wires
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $text "\n"] {
        if {![string match " *" $line]} {
            continue
        }
        set name   [string trim $line]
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
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded nets without $parasitics parasitics, first [join [lrange $unannotated 0 4] {, }]"
    }

    # Worst slack of every endpoint, in ns
    set file [open $slack_file w]
    set count 0
    foreach side {max min} {
        set worst [dict create]
        foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            set name  [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        dict for {name slack} $worst {
            puts $file [list $side [format %.6f $slack] $name]
        }
        incr count [dict size $worst]
    }
    close $file
    puts [format "Endpoint slacks  %s %s %s: %d written to %s" $level $corner $parasitics $count $slack_file]
    exit
}

# ============================================================================
# Comparison
# ============================================================================

if {$step ne "compare"} {
    error "unknown step $step, expected slacks or compare"
}

set label      $::env(RC_COMPARE_LABEL)
set table_file $::env(RC_COMPARE_TABLE)
set endpoints  $::env(RC_COMPARE_ENDPOINTS)

# {side {endpoint slack}} of one slack file
proc read_slacks {file_name} {
    if {![file readable $file_name]} {
        error "can't read $file_name"
    }
    set slacks [dict create max {} min {}]
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        lassign $line side slack name
        dict set slacks $side $name $slack
    }
    close $file
    return $slacks
}

set signoff [read_slacks $::env(RC_COMPARE_SIGNOFF_SLACKS)]
set estimates {}
foreach {name file_name} $::env(RC_COMPARE_ESTIMATES) {
    lappend estimates $name [read_slacks $file_name]
}
if {![llength $estimates]} {
    error "no estimates to compare in $label"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc deviation {values} {
    if {[llength $values] < 2} {
        return 0.0
    }
    set average [mean $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + ($value - $average) ** 2}]
    }
    return [expr {sqrt($sum / ([llength $values] - 1))}]
}

set table [open $table_file w]
set summaries {}
foreach {side check} {max setup min hold} {
    set ranked [lsort -real -stride 2 -index 1 [dict get $signoff $side]]
    set chosen [lrange $ranked 0 [expr {2 * $endpoints - 1}]]
    if {![llength $chosen]} {
        close $table
        error "no $check endpoints in sign-off's slacks of $label"
    }

    set columns [format "%-64s %9s" Endpoint Sign-off]
    foreach {name slacks} $estimates {
        append columns [format " %12s %10s" $name Difference]
    }
    puts $table "$label $check, worst [expr {[llength $chosen] / 2}] endpoints by sign-off's slack (ns)"
    puts $table ""
    puts $table $columns
    puts $table [string repeat - [string length $columns]]

    array unset differences
    foreach {endpoint reference} $chosen {
        set row [format "%-64s %+9.3f" $endpoint $reference]
        foreach {name slacks} $estimates {
            if {![dict exists $slacks $side $endpoint]} {
                close $table
                error "$name has no $check slack at $endpoint in $label"
            }
            set estimate [dict get $slacks $side $endpoint]
            lappend differences($name) [expr {$estimate - $reference}]
            append row [format " %+12.3f %+10.3f" $estimate [expr {$estimate - $reference}]]
        }
        puts $table $row
    }
    puts $table ""

    foreach {name slacks} $estimates {
        set values  $differences($name)
        set bias    [mean $values]
        set spread  [deviation $values]
        set lowest  [tcl::mathfunc::min {*}$values]
        set highest [tcl::mathfunc::max {*}$values]
        set summary [format "Summary  %-22s %-5s %-14s endpoints %3d  bias %+.3f ns  spread %.3f ns  range %+.3f to %+.3f ns  %s" \
            $label $check $name [llength $values] $bias $spread $lowest $highest \
            [expr {abs($bias) > $spread ? "bias over spread" : "bias within spread"}]]
        puts $table $summary
        lappend summaries $summary
    }
    puts $table ""
}
close $table

foreach summary $summaries {
    puts $summary
}
