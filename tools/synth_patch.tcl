# ----------------------------------------------------------------------------
# synth_patch.tcl
# Synthesis of a changed level in spare-cell functions
# ----------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set output_dir $env(SYNTH_OUTPUT)
set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $env(SYNTH_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Logic is built only from the functions that the spare clusters hold, so
# that each gate of a changed cone has a spare to map to. Registers take the
# plain flop of the scan flop that the clusters hold, and constants the ties.
set_dont_use -quiet {sg13g2_*}
unset_dont_use $env(SYNTH_CELLS)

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

foreach module $env(SYNTH_KEPT_MODULES) {
    set_keep_hierarchy $module
}

# Registers keep their names and polarity, as in the release synthesis, so
# that the patch pairs them with the release layout by name. No clock gate
# is inferred: a changed register keeps its enable as a multiplexer, because
# a spare flop cannot join a gated leaf of the clock tree in metal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================

synthesize

report_results                      > $output_dir/results.rpt
report_cell_usage                   > $output_dir/cells.rpt
write_register_record               $output_dir/registers.tsv
write_netlist -flat -paths           $output_dir/$top.v
