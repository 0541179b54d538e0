# ----------------------------------------------------------------------------
# budget.sdc
# Tile port budgets by group, both modes
# ----------------------------------------------------------------------------

# Each mode sets port_budget_max before it sources this file, 6.00 ns in func
# against 8.51 ns and 10.00 ns in shift against 40 ns. The minimum figures
# are the same in both modes.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ============================================================================
# Derivation
# ============================================================================

# Every group is registered at the tile pin and on the far side, so each
# budget covers one wire. An input minimum of -0.20 ns lets data change
# 0.20 ns before the mean edge, which is the 0.25 ns of clock variation
# below the H-tree split and the 0.08 ns tap spread, less the 0.13 ns of the
# fastest top register and wire. An output minimum of -0.35 ns holds data
# 0.35 ns past the mean edge, which covers the far register's hold time and
# the same clock allowances. The maximum of 6.00 ns is far above the 2.33 ns
# that a 1.2 mm wire needs, because the tile registers each port at its pin.
#
# The reasons below give the far end's Manhattan distance from the tile pin
# in the routed top of run 011 and the least slack of the group in the flat
# timing of run 011, setup at the slow corner and hold at the fast corner,
# func unless shift is named.

# ============================================================================
# Port groups
# ============================================================================

# event input
# max  dispatch registers up to 826 um away, setup +4.80 ns, shift +36.29 ns
# min  hold +0.56 ns
set event_input [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$outside -max $port_budget_max $event_input
set_input_delay  {*}$outside -min -0.20            $event_input

# credit output
# max  dispatch credit registers up to 780 um away, setup +5.11 ns, shift +36.60 ns
# min  hold +0.82 ns
set credit_output [get_ports evt_credit]
set_output_delay {*}$outside -max $port_budget_max $credit_output
set_output_delay {*}$outside -min -0.35            $credit_output

# rotation handshake
# max  pulse registers up to 49 um away, setup +5.87 ns, shift +37.36 ns
# min  hold +0.58 ns
# max  ready registers up to 963 um away, setup +4.45 ns, shift +35.94 ns
# min  hold +0.86 ns
set rotation_input  [get_ports rot_pulse]
set rotation_output [get_ports rot_ready]
set_input_delay  {*}$outside -max $port_budget_max $rotation_input
set_input_delay  {*}$outside -min -0.20            $rotation_input
set_output_delay {*}$outside -max $port_budget_max $rotation_output
set_output_delay {*}$outside -min -0.35            $rotation_output

# flow output
# max  merge queue registers up to 1,055 um away, setup +4.33 ns, shift +35.82 ns
# min  hold +0.69 ns
# max  merge credit registers up to 1,513 um away, setup +3.54 ns, shift +35.03 ns
# min  hold +0.66 ns
set flow_output [get_ports {flow_valid flow_data[*]}]
set flow_input  [get_ports flow_credit]
set_output_delay {*}$outside -max $port_budget_max $flow_output
set_output_delay {*}$outside -min -0.35            $flow_output
set_input_delay  {*}$outside -max $port_budget_max $flow_input
set_input_delay  {*}$outside -min -0.20            $flow_input

# configuration
# max  per-tile copies up to 140 um away, setup +5.78 ns, shift +37.27 ns
# min  hold +0.54 ns
set configuration_input [get_ports {cfg_match_enable cfg_min_set[*] cfg_max_set[*] cfg_max_distance[*]}]
set_input_delay  {*}$outside -max $port_budget_max $configuration_input
set_input_delay  {*}$outside -min -0.20            $configuration_input

# statistics chain in
# max  previous tile's pins 41 to 373 um away, setup +4.03 ns, shift +35.52 ns
# min  hold +1.05 ns
set statistics_input [get_ports {stat_in_valid stat_in_data[*]}]
set_input_delay  {*}$outside -max $port_budget_max $statistics_input
set_input_delay  {*}$outside -min -0.20            $statistics_input

# statistics chain out
# max  next tile's pins 41 to 373 um away, or the chain end's registers in the
#      rotation controller up to 1,742 um away, setup +4.03 ns, shift +35.52 ns
# min  hold +0.79 ns
set statistics_output [get_ports {stat_out_valid stat_out_data[*]}]
set_output_delay {*}$outside -max $port_budget_max $statistics_output
set_output_delay {*}$outside -min -0.35            $statistics_output

# reset
# max  per-tile reset registers up to 28 um away, setup +5.73 ns, shift +37.22 ns
# min  hold +0.54 ns
set reset_input [get_ports core_rst_n]
set_input_delay  {*}$outside -max $port_budget_max $reset_input
set_input_delay  {*}$outside -min -0.20            $reset_input

# tile_id strap
# max  tied per instance at the top, so flat timing has no path, but the pin
#      register keeps its bound and hold check instead of a false path
# min  as every input
set strap_input [get_ports {tile_id[*]}]
set_input_delay  {*}$outside -max $port_budget_max $strap_input
set_input_delay  {*}$outside -min -0.20            $strap_input

# scan in and out
# max  top scan pins up to 1,130 um away through repeaters, setup +1.62 ns in
#      and +1.15 ns out on the top's 4.3 ns pin budgets, shift +26.94 ns
# min  hold +0.39 ns in and +0.65 ns out
set scan_input  [get_ports {scan_in[*]}]
set scan_output [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $port_budget_max $scan_input
set_input_delay  {*}$outside -min -0.20            $scan_input
set_output_delay {*}$outside -max $port_budget_max $scan_output
set_output_delay {*}$outside -min -0.35            $scan_output
