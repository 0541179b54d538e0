# ----------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and one corner's timing view
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl

set corner       $::env(CORNER)
set stage        [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "4_place"}]
set routed       [expr {$stage ne "4_place"}]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# The clock port's driving cell would count into every arc of the view
set file [open $::env(SDC)]
set lines [split [read $file] "\n"]
close $file
set view_sdc $abstract_dir/${level}_$corner.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $file

# One corner in this session, so that every arc is its own corner's. Behind
# the tree the port budgets count from the registers' mean clock arrival.
read_libraries $corner

read_db $build_dir/$stage.odb
set ::clock_tree_built $routed
read_sdc $view_sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$routed} {
    set_propagated_clock [all_clocks]

    # The routed view is timed on the corner's parasitics of the level's last
    # whole sign-off run, which are also its SPEF view. Their names use the
    # file's own divider.
    set spef $::env(ABSTRACT_SPEF)
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    set_hierarchy_separator $divider
    read_spef $spef
    set_hierarchy_separator /
    set record "parasitics [file tail $spef] sha256 [lindex [exec sha256sum $spef] 0]"
} else {
    estimate_parasitics -placement
    set record "parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The library's comment records the parasitics that the view was
# characterised on, which the view check compares with the SPEF view
set liberty $abstract_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty.new

set input  [open $liberty.new]
set output [open $liberty w]
set recorded 0
while {[gets $input line] >= 0} {
    if {!$recorded && [regexp {^(\s*)comment\s*:} $line -> indent]} {
        set line "${indent}comment : \"$record\";"
        set recorded 1
    }
    puts $output $line
}
close $input
close $output
file delete $liberty.new
if {!$recorded} {
    file delete $liberty
    error "the timing model of $level has no library comment to hold the record"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The level above may run TopMetal2 over the level only between its strips
# of TopMetal2 fill. The abstract names the strips in comments ahead of the
# macro: as obstructions they would keep pdngen off TopMetal2 over the whole
# block, the top's straps included.
if {$corner eq "slow"} {
    set lef $abstract_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef.new
    set strips {}
    set strip_file $build_dir/fill/topmetal2_strips.txt
    if {$stage eq "8_fill" && [file exists $strip_file]} {
        set file [open $strip_file]
        set strips [split [string trim [read $file]] "\n"]
        close $file
    }

    # The writer counts fill as occupying its layer; the TopMetal2 that it
    # derives from the fill strips leaves the obstructions
    set input  [open $lef.new]
    set output [open $lef w]
    set written 0
    set in_obstruction 0
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> section]} {
        }
        if {$in_obstruction && $section eq "TopMetal2" && [llength $strips] > 0} {
            continue
        }
        if {!$written && [llength $strips] > 0 && [regexp {^MACRO\s} $line]} {
            puts $output "# TopMetal2 fill strips, in microns from the macro origin: the level above"
            puts $output "# keeps TopMetal2 at 3 um or more from each"
            foreach strip $strips {
                puts $output "#   TopMetal2 fill  $strip"
            }
            set written 1
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $lef.new
    if {[llength $strips] > 0 && !$written} {
        error "$lef has no macro to name the TopMetal2 fill strips for"
    }
}
