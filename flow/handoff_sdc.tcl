# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Hand-off constraints with clock arrivals as numbers
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set mode       $::env(HANDOFF_MODE)
set corner     $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE)
set origin     $::env(HANDOFF_ORIGIN)
set database   $::env(HANDOFF_DB)
set run        $::env(HANDOFF_RUN)
set output     $::env(HANDOFF_OUTPUT)
array set suffix $corner_suffix($corner)
set parasitics $run/parasitics/$suffix(stdcell).spef

# Sign-off times the cells by the flow platform's copy of the kit's Liberty,
# whose tables differ from the kit's own release, so this session does too.
set cell_liberty $platform/lib/sg13g2_stdcell_$suffix(stdcell).lib

foreach file [list $source_sdc $database $parasitics $cell_liberty $run/report.json] {
    if {![file readable $file]} {
        error "can't read $file"
    }
}

# ============================================================================
# Layout and parasitics
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
foreach {block lef} [block_lefs] {
    read_lef $lef
}
read_liberty $cell_liberty
foreach cell $macro_cells {
    read_liberty $kit/sg13g2_sram/lib/${cell}_$suffix(sram).lib
}
foreach block [dict keys $block_views] {
    read_liberty [block_liberty $block $corner]
}
read_db $database

# The names in the parasitics use the file's own divider
proc read_parasitics {file} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    set_hierarchy_separator $divider
    read_spef $file
    set_hierarchy_separator /
}

read_parasitics $parasitics

# ============================================================================
# Constraints in their sign-off form
# ============================================================================

# Each port delay that counts from a reference pin is noted by the line of
# the file that set it, and then set as written.
set referenced {}

proc note_delay {command frame arguments} {
    global referenced
    if {[lsearch -exact $arguments -reference_pin] < 0} {
        return
    }
    if {[dict get $frame type] ne "source"} {
        error "$command with a reference pin outside the constraints file"
    }

    set values {}
    set flags {}
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock - -reference_pin {
                dict set values $word [lindex $arguments [incr index]]
            }
            -max - -min - -add_delay {
                lappend flags $word
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "$command with a reference pin and $word, which this script does not convert"
                }
                lappend words $word
            }
        }
    }
    set sides [lsearch -all -inline -regexp $flags {^-m(ax|in)$}]
    if {$sides eq ""} {
        set sides {-max -min}
    }
    dict set referenced [dict get $frame line] [list $command [dict get $values -clock] \
        [dict get $values -reference_pin] $sides [lindex $words 0]]
}

foreach command {set_input_delay set_output_delay} {
    rename $command real_$command
    proc $command {args} [format {
        note_delay %1$s [info frame -1] $args
        uplevel 1 [list real_%1$s {*}$args]
    } $command]
}

# The clock tree is built, so the helper that the file sources measures it
set ::clock_tree_built 1
set sdc_file [file normalize $source_sdc]
source $sdc_file

# As sign-off times the level once the file is read
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $parasitics

# ============================================================================
# Reference arrivals
# ============================================================================

# Early and late arrival of the clock's rising edge at a register clock
# pin, after the edge
proc rising_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

set arrivals {}
dict for {line call} $referenced {
    lassign $call command clock pin
    dict set arrivals $clock [list [get_full_name $pin] {*}[rising_arrival $clock $pin]]
}

# Sign-off times the reference register's arrival as part of the port
# delay, late with -max and early with -min, for inputs and outputs alike.
# An output taken from the early edge for setup and the late one for hold
# timed lower than sign-off by the whole spread of the reference
# register's clock path, 0.2515 ns on the top of release 1.2.
proc converted_delay {command side delay early late} {
    if {$command eq "set_input_delay"} {
        return [expr {$side eq "-max" ? $delay + $late : $delay + $early}]
    }
    return [expr {$side eq "-max" ? $delay - $late : $delay - $early}]
}

# ============================================================================
# Hand-off file
# ============================================================================

set file [open $sdc_file]
set text [read $file]
close $file

# Whole commands with the line that each starts on, comments and blank
# lines as they stand
set commands {}
set pending ""
set line_number 0
foreach line [split [string trimright $text \n] \n] {
    incr line_number
    if {$pending eq ""} {
        set first_line $line_number
        if {[regexp {^\s*(#.*)?$} $line]} {
            lappend commands $first_line $line
            continue
        }
        set pending $line
    } else {
        append pending \n $line
    }
    if {[info complete $pending\n]} {
        lappend commands $first_line $pending
        set pending ""
    }
}
if {$pending ne ""} {
    error "$source_sdc ends inside a command"
}

# Names of the variables that hold the helper's words
set reference_variables {}
foreach {first_line command} $commands {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
        dict set reference_variables $name $clock
    }
}

proc number {value} {
    return [format %.3f $value]
}

# A rewritten port delay: the clock for the helper's words and the delay as
# a number, in the column of the value it replaces
proc rewrite_delay {command call} {
    global arrivals reference_variables
    lassign $call name clock pin sides delay
    lassign [dict get $arrivals $clock] reference early late
    set variable ""
    dict for {candidate bound} $reference_variables {
        if {[string first "\{*\}\$$candidate" $command] >= 0} {
            set variable $candidate
        }
    }
    if {$variable eq ""} {
        error "can't find the reference words in: $command"
    }
    set command [string map [list "\{*\}\$$variable" "-clock $clock"] $command]

    set result {}
    foreach side $sides {
        set value [format %-7s [number [converted_delay $name $side $delay $early $late]]]
        if {![regexp -indices -- "$side\\s+(\\S+\[ \t\]*)" $command -> span]} {
            regexp -indices -- "-clock $clock\\s+(\\S+\[ \t\]*)" $command -> span
            set value "$side $value"
        }
        lappend result [string replace $command {*}$span "$value "]
    }
    return $result
}

# Comment lines of a paragraph, filled to 76 columns
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 76} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

proc arrival_comment {clock} {
    global arrivals corner
    lassign [dict get $arrivals $clock] reference early late
    return [comment "$clock reaches the reference register $reference at [number $early] ns early\
        and [number $late] ns late at the $corner corner. The delays below count from the edge at the\
        clock pin, so an input's maximum adds the late arrival and its minimum the early one,\
        and an output's maximum takes off the late arrival and its minimum the early one, as\
        sign-off times the reference register's arrival."]
}

set kept {}
foreach {first_line command} $commands {
    if {[regexp {^\s*source\s} $command]} {
        if {![regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $command]} {
            error "$source_sdc:$first_line sources a file that the hand-off lacks: $command"
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
        if {![dict exists $arrivals $clock]} {
            error "$source_sdc:$first_line: no port delay counts from $clock's reference"
        }
        if {[string match #* [lindex $kept end]]} {
            lappend kept "#"
        }
        lappend kept {*}[arrival_comment $clock]
        continue
    }
    if {[dict exists $referenced $first_line]} {
        lappend kept {*}[rewrite_delay $command [dict get $referenced $first_line]]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $command]} {
        error "$source_sdc:$first_line uses the helper in a way that this script does not convert: $command"
    }
    lappend kept $command
}

# Settings of variables that nothing reads any more go, and so do the
# comment paragraphs that speak of them, which the numbers have replaced
set dropped {}
set settled {}
foreach command $kept {
    if {[regexp {^\s*set\s+(\w+)\s+[^\[]\S*\s*$} $command -> name]} {
        set used 0
        foreach other $kept {
            if {$other ne $command && [regexp "\\\$(\\{$name\\}|$name\\M)" $other]} {
                set used 1
            }
        }
        if {!$used} {
            lappend dropped $name
            continue
        }
    }
    lappend settled $command
}

# A paragraph is a run of comment lines other than banner rules and bare
# comment marks, which stand between paragraphs
proc comment_line {command} {
    return [expr {[regexp {^\s*#} $command] && ![regexp {^\s*#( [-=]+)?\s*$} $command]}]
}
set body {}
set paragraph {}
foreach command [concat $settled [list ""]] {
    if {[comment_line $command]} {
        lappend paragraph $command
        continue
    }
    set stale 0
    foreach name $dropped {
        if {[regexp "\\m$name\\M" [join $paragraph \n]]} {
            set stale 1
        }
    }
    if {!$stale} {
        lappend body {*}$paragraph
    }
    set paragraph {}
    # A bare mark after a dropped paragraph would stand alone
    if {$stale && [regexp {^\s*#\s*$} $command]} {
        continue
    }
    # The second of two blank lines that a dropped line leaves goes too
    if {$command eq "" && [lindex $body end] eq ""} {
        continue
    }
    lappend body $command
}
if {[regexp {\{\*\}|at_mean_arrival|mean_clock_arrival|/opt/signoff} [join $body \n]]} {
    error "the hand-off file still needs the sign-off helper"
}

# ============================================================================
# Header and file
# ============================================================================

proc short_hash {file} {
    return [string range [lindex [exec sha256sum $file] 0] 0 15]
}

# The run's report names the layout that it signed off
set report_file [open $run/report.json]
set report [read $report_file]
close $report_file
regexp {"verdict":\s*"([^"]*)"} $report -> verdict
set signed_def ""
set signed_hash ""
regexp {"(build/[^"]*\.def)":\s*"([0-9a-f]{64})"} $report -> signed_def signed_hash

# The file's banner names it and its corner
set lines [split [string trimright [join $body \n] \n] \n]
set name [file tail $output]
if {[regexp {^# -+$} [lindex $lines 0]] && [regexp {^# -+$} [lindex $lines 3]]} {
    set description [string trim [string range [lindex $lines 2] 1 end]]
    set lines [lreplace $lines 1 2 "# $name" "# $description, $corner corner"]
}

set header [concat [list ""] \
    [comment "Generated by flow/handoff_sdc.tcl from $origin and the project files that it\
        sources, on the routed database $database (sha256 [short_hash $database]...) with the\
        $suffix(stdcell) parasitics of the sign-off run $run (verdict $verdict, layout\
        $signed_def sha256 [string range $signed_hash 0 15]...). Make it again rather than edit it."] \
    [list "#"] \
    [comment "Sign-off counts the port budgets from the clock arrival at a register near the\
        mean of this layout's tree. Here they count from the edge at the clock pin, with that\
        arrival added as a number, so the file sources nothing. The arrival differs by corner\
        and SDC has no corner of its own, so each corner has a file of its own, which a timing\
        view of that corner reads."]]

set footer [list \
    "" \
    "# ============================================================================" \
    "# Clock tree" \
    "# ============================================================================" \
    "" \
    "# The delays above hold this layout's clock arrivals, which only a" \
    "# propagated clock reproduces" \
    "set_propagated_clock \[all_clocks\]"]

set lines [concat [lrange $lines 0 3] $header [lrange $lines 4 end] $footer]

file mkdir [file dirname $output]
set file [open $output.new w]
puts $file [join $lines \n]
close $file
file rename -force $output.new $output

dict for {clock values} $arrivals {
    lassign $values reference early late
    puts [format "Hand-off SDC  %-12s %-6s %-5s %-11s early %7.3f  late %7.3f ns  %s" \
        $level $mode $corner $clock $early $late $reference]
}
puts "Hand-off SDC written  $output"
