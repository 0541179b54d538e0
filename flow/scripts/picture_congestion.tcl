# ----------------------------------------------------------------------------
# picture_congestion.tcl
# Global-route congestion of the clocked tile
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set image    $::env(PICTURE_FILE)
set image_width 1000

source flow/$level/settings.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_def $def_file

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The same layers and adjustments as the routing stage, so that the map
# shows the congestion that the router met
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Heat map
# ----------------------------------------------------------------------------

# Cells and wires would hide the map: the outline, rows and macros remain
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

# Tiles below half their capacity are left clear
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowLegend 1

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution [expr {[lindex $area 2] / $image_width}] $image
exit
