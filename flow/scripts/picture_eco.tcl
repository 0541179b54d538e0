# ----------------------------------------------------------------------------
# picture_eco.tcl
# Nets and spares of a metal-only change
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

# The nets that the stage routed, from its record of changes
set nets {}
set file [open $::env(PICTURE_CHANGES)]
foreach line [split [read $file] \n] {
    if {[regexp {^route (\S+)$} $line -> name] && [$block findNet $name] ne "NULL"} {
        lappend nets $name
    }
}
close $file
if {![llength $nets]} {
    puts "picture_eco: no routed net in $::env(PICTURE_CHANGES)"
    exit 1
}

# Other wires, the standard cells and the fill would hide the change
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
foreach control {"Shape Types/Fill" "Shape Types/Routing/Fill" "Misc/Fill"} {
    catch {gui::set_display_controls $control visible false}
}
foreach name $nets {
    select -type Net -name $name -highlight 0
}

# The spares that the change took, named by cluster beside the cluster
set used 0
set taken_by_cluster [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set taken [expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"}]
        if {$taken && [$iterm getNet] ne "NULL" && [lsearch -exact $nets [[$iterm getNet] getName]] >= 0} {
            select -type Inst -name [$inst getName] -highlight 1
            regexp {^spare_(.+)_([a-z0-9]+?[0-9]*)$} [$inst getName] -> cluster kind
            set box [$inst getBBox]
            dict lappend taken_by_cluster $cluster [list $kind [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            incr used
            break
        }
    }
}
dict for {cluster items} $taken_by_cluster {
    lassign [lindex $items 0] kind x y
    gui::add_ruler $x [expr {$y + 4}] [expr {$x + 1}] [expr {$y + 4}] "$cluster: [join [lmap item $items {lindex $item 0}] {, }]" $cluster
}
puts "Changed nets drawn  [llength $nets], spares $used in [dict size $taken_by_cluster] clusters"

# The picture frames the pins of the new nets and of the revision bit with
# 150 um about them
set xs {}
set ys {}
foreach name [lsearch -all -inline -regexp $nets {^eco_net|metal_revision}] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set die [$block getDieArea]
set margin [expr {150 * $dbu}]
set area [lmap value [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
                           [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
                           [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
                           [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / $image_width}] $image
exit
