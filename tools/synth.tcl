# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set output_dir $env(SYNTH_OUTPUT)
set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first and set the time unit. Macros follow.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wire loads come from the layers, not the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $env(SYNTH_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops and delay cells enter only through the layout flow. Pads,
# antenna diodes, bus holders, latches and three-state drivers have no
# place in the logic.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_antennanp
    sg13g2_sighold
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
}

# ============================================================================
# Design
# ============================================================================

set read_options {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl -top $top {*}$read_options {*}$env(SYNTH_FILES)

# Kept modules are built alone, and the flat netlist names their cells by
# the instance path, so the floorplan can fence them
foreach module $env(SYNTH_KEPT_MODULES) {
    set_keep_hierarchy $module
}

# Constant, equal and complementary registers stay as written, so that the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $output_dir/stages

report_results                      > $output_dir/results.rpt
report_cell_usage                   > $output_dir/cells.rpt
report_estimate -path_count 4       > $output_dir/estimate.rpt
report_checks -path_count 20        > $output_dir/paths.rpt
write_register_record               $output_dir/registers.tsv
write_netlist -flat -paths           $output_dir/$top.v
