# ----------------------------------------------------------------------------
# func.sdc
# Top-level constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk   -period 8.51 [get_ports core_clk]
create_clock -name sensor_clk -period 12.5 [get_ports sensor_clk]

# axil_clk is core_clk divided by two outside the engine, rising edges aligned
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two pins of the divided pair may arrive 200 ps apart at every corner,
# so paths between them carry that on top of the usual uncertainty.
set_clock_uncertainty -setup 0.45 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.45 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks axil_clk] -to [get_clocks core_clk]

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

source /opt/signoff/sdc.tcl

# ============================================================================
# sensor_clk interface
# ============================================================================

# sensor_rst_n enters its synchronizer's first stage at the pin, so it
# takes the event link's budget.
set sensor_outside [at_mean_arrival sensor_clk]
set sensor_inputs  [get_ports {sensor_rst_n ev_valid ev_data[*] scan_in[18]}]
set sensor_outputs [get_ports {ev_ready scan_out[18]}]

set_input_delay  {*}$sensor_outside -max 5.0 $sensor_inputs
set_input_delay  {*}$sensor_outside -min 0.0 $sensor_inputs
set_output_delay {*}$sensor_outside -max 5.0 $sensor_outputs
set_output_delay {*}$sensor_outside -min 0.0 $sensor_outputs

# ============================================================================
# core_clk interface
# ============================================================================

# core_rst_n enters its synchronizer's first stage at the pin, and the
# chain ports of the tiles and of the top's core chains carry core_clk data
# while scan is off, so all of them take the stream budget.
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                             scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                             scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                             scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]

set_input_delay  {*}$core_outside -max 4.3 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.3 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ============================================================================
# axil_clk interface
# ============================================================================

set axil_outside [at_mean_arrival axil_clk]
set axil_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                             s_axil_rready scan_in[19]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
                             scan_out[19]}]

set_input_delay  {*}$axil_outside -max 7.7 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.7 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# ============================================================================
# Asynchronous reset
# ============================================================================

# The register block's reset is asynchronous. It reaches only the clear
# pins of its synchronizer, so its delay is bounded to one core period and
# its hold check dropped.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# ============================================================================
# sensor_clk and core_clk crossing
# ============================================================================

# The FIFO pointers and the reset handshake cross in Gray code or as single
# bits into two-stage synchronizers, the only paths between these clocks.
# Each bound keeps a pointer's bits within one core period of each other,
# and hold has no meaning across the two clocks.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]
