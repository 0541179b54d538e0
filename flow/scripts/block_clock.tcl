# ----------------------------------------------------------------------------
# block_clock.tcl
# Clock arrivals and hardened block clock paths
# ----------------------------------------------------------------------------

# Early and late arrival of a rising clock edge at a pin, at one corner
proc clock_arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc clock_arrival {pin corner} {
    lassign [clock_arrivals $pin $corner] early late
    return [expr {($early + $late) / 2}]
}

# The clock path inside a block from its Liberty view, min_clock_tree_path
# or max_clock_tree_path, at the slew of its clock pin
proc block_clock_path {lib_file kind slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        error "$lib_file has no $kind"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    if {![regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "$lib_file has no template $template"
    }
    set index [split [string map {" " ""} $index] ,]
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $slew > [lindex $index $at+1]} {incr at} {}
    set low  [lindex $index $at]
    set high [lindex $index $at+1]
    set share [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
}
