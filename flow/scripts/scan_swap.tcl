# ----------------------------------------------------------------------------
# scan_swap.tcl
# Flip-flops swapped for their scan twins
# ----------------------------------------------------------------------------

source flow/scripts/load.tcl
load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $scan_twins $cell]} {
        if {[string match sg13g2_df* $cell]} {
            lappend left "[$inst getName] ($cell)"
        }
        continue
    }

    # The twin has two pins more, so the register is made anew under its name
    set twin [$db findMaster [dict get $scan_twins $cell]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    [$inst findITerm SCE] connect $enable_net

    # The scan input holds the register's own output until the stitch
    set output [$inst findITerm Q]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $output_net
    }
    [$inst findITerm SCD] connect $output_net
    incr swapped
}

puts "Scan swap  $swapped registers"
if {[llength $left] > 0} {
    error "registers without a scan twin: [join $left {, }]"
}

save_stage 2_scan_swap
