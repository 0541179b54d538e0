# --------------------------------------------------------------
# yacuiba_ofe.limits.toml
# Specification limits of the Yacuiba-OFE top level
# --------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 8.51

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["ev_valid", "ev_data"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["m_axis_tvalid", "m_axis_tdata"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_event_cycles"
max = 6.0

[[goal]]
figure = "match_column_cycles"
value = "bench_match_cycles * bench_candidate_columns"
max = 700.0

[[goal]]
figure = "bench_candidate_columns"
min = 4.0
max = 7.0

[[goal]]
figure = "die_area_um2"
max = 8000000.0
