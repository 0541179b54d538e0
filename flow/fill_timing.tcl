# ----------------------------------------------------------------------------
# fill_timing.tcl
# Worst slacks with the metal fill taken as ground
# ----------------------------------------------------------------------------

# Sign-off's extraction does not read fill. Here each fill shape becomes a
# wire of a grounded net, which the extraction does read: a grounded shape
# draws more capacitance than a floating one, so the slacks bound the fill's
# effect. The same session without the fill gives the reference.

source flow/scripts/load.tcl

set corner     $::env(FILL_CORNER)
set mode       $::env(FILL_MODE)
set with_fill  $::env(FILL_AS_GROUND)
set report     $::env(FILL_REPORT)
set scale      [dict get {slow 1.12 typ 1 fast 0.88} $corner]

# The via resistances of the technology LEF, as sign-off extracts with them
read_libraries $corner
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}
read_db $build_dir/8_fill.odb
dict for {name ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Fill as a grounded net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "the database holds no fill"
}
if {$with_fill} {
    set net [odb::dbNet_create $block FILL_AS_GROUND]
    $net setSigType GROUND
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    }
}
puts "Fill shapes  [llength $fills], taken as ground: [expr {$with_fill ? "yes" : "no"}]"

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

set spef [file rootname $report].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef.raw
set input  [open $spef.raw]
set output [open $spef w]
while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s} $line]} {
        set line "*C_UNIT $scale PF"
    }
    puts $output $line
}
close $input
close $output
file delete $spef.raw

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Total capacitance of the extracted nets, in the file's unit
set total 0.0
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set total [expr {$total + [lindex $line 2]}]
    }
}
close $file

set file [open $report w]
foreach delay {max min} name {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
    set endpoint [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
    puts $file [format "%-6s %s %s" $name $slack $endpoint]
}
puts $file [format "net_capacitance_pf %.3f" [expr {$total * $scale}]]
close $file
puts "Fill timing  $level $mode $corner fill=$with_fill written $report"
