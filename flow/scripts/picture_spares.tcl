# ----------------------------------------------------------------------------
# picture_spares.tcl
# Map of a level's spare cells over its layout
# ----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set image    $::env(PICTURE_FILE)
set image_width 1000

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob -nocomplain $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                               $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef] {
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Wires would hide the cells; spare flops and gates in two colours
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name spare_*_flop* -highlight 0
select -type Inst -name spare_* -highlight 1

# Each cluster is named beside it
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_flop[0-9]+$} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict set clusters $cluster [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
dict for {cluster place} $clusters {
    lassign $place x y
    gui::add_ruler $x $y [expr {$x + 1}] $y $cluster spare_$cluster
}
puts "Spare clusters drawn  [dict size $clusters]"

set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution [expr {[lindex $area 2] / $image_width}] $image
exit
