# ----------------------------------------------------------------------------
# check_sdc.tcl
# Reads one mode's constraints on a netlist
# ----------------------------------------------------------------------------

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Libraries and netlist
# ============================================================================

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(CHECK_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach library $env(CHECK_LIBERTY) {
    read_liberty $library
}
foreach netlist $env(CHECK_NETLIST) {
    read_verilog $netlist
}
link_design $env(CHECK_TOP)

# ============================================================================
# Constraints
# ============================================================================

# Asynchronous inputs are bounded by set_max_delay and have no input delay,
# so only outputs are checked for a missing delay.
read_sdc $env(CHECK_SDC)
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -format end -group_path_count 5
