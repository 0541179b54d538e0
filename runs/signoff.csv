name,figure,value
ofe_tile,bench_candidate_columns,4
ofe_tile,bench_event_cycles,3
ofe_tile,bench_match_cycles,92
ofe_tile,cell_area_um2,349805
ofe_tile,core_area_um2,1.52745e+06
ofe_tile,die_area_um2,1.54866e+06
ofe_tile,excepted_endpoints,0
ofe_tile,exceptions,4
ofe_tile,hold_slack_ns,0.11245
ofe_tile,period_ns,8.51
ofe_tile,power_mw,12.5981
ofe_tile,setup_slack_ns,0.268084
ofe_tile,synth_cells,16327
ofe_tile,timed_endpoints,13000
ofe_tile,wire_length_um,1.12407e+06
yacuiba_ofe,bench_candidate_columns,4
yacuiba_ofe,bench_event_cycles,3
yacuiba_ofe,bench_match_cycles,92
yacuiba_ofe,cell_area_um2,273572
yacuiba_ofe,core_area_um2,1.03817e+06
yacuiba_ofe,die_area_um2,7.7307e+06
yacuiba_ofe,excepted_endpoints,54
yacuiba_ofe,exceptions,12
yacuiba_ofe,hold_slack_ns,0.144524
yacuiba_ofe,match_column_cycles,368
yacuiba_ofe,max_delays_ns,8.51
yacuiba_ofe,period_ns,8.51
yacuiba_ofe,power_mw,60.4514
yacuiba_ofe,setup_slack_ns,0.865058
yacuiba_ofe,synth_cells,7491
yacuiba_ofe,timed_endpoints,11247
yacuiba_ofe,wire_length_um,1.35153e+06
