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
# Port budgets
# ============================================================================

set port_budget_max 6.00
source constraints/ofe_tile/budget.sdc
