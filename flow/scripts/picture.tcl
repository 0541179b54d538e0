# ----------------------------------------------------------------------------
# picture.tcl
# Picture of a placed level
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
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

save_image -width $image_width $image
