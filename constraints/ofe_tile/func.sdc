# ----------------------------------------------------------------------------
# func.sdc
# Tile partition constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 8.51 [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# scan shift and reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Ports against the mean register clock
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set tile_inputs [get_ports {core_rst_n tile_id[*] evt_valid evt_data[*] rot_pulse flow_credit
                            cfg_match_enable cfg_min_set[*] cfg_max_set[*] cfg_max_distance[*]
                            stat_in_valid stat_in_data[*] scan_in[*]}]
set tile_outputs [get_ports {evt_credit rot_ready flow_valid flow_data[*]
                             stat_out_valid stat_out_data[*] scan_out[*]}]

# tile_id is a strap that the top ties per instance. It is registered at its
# pin like every other input, so it takes the normal budget and keeps its
# bound and hold check instead of a false path.
set_input_delay  {*}$outside -max  6.00 $tile_inputs
set_input_delay  {*}$outside -min -0.20 $tile_inputs
set_output_delay {*}$outside -max  6.00 $tile_outputs
set_output_delay {*}$outside -min -0.35 $tile_outputs
