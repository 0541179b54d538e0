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
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $abstract_dir/${level}_$corner.spef
    read_spef $abstract_dir/${level}_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
