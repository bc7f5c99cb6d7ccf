name,figure,value
msel,bench_resolve_cycles,12289
msel,cell_area_um2,1.10858e+06
msel,core_area_um2,3.07441e+06
msel,die_area_um2,3.15059e+06
msel,excepted_endpoints,2902
msel,exceptions,8
msel,hold_slack_ns,0.09882
msel,max_delays_ns,7.2727
msel,period_ns,7.2727
msel,power_mw,82.3027
msel,setup_slack_ns,0.265518
msel,synth_cells,58432
msel,timed_endpoints,37820
msel,wire_length_um,4.12146e+06
msel-rate,bench_rate_start_ns,483413
msel-rate,bench_resolve_cycles,12289
msel-rate,cell_area_um2,1.15657e+06
msel-rate,cell_utilization_pct,51.9685
msel-rate,core_area_um2,3.07441e+06
msel-rate,die_area_um2,3.15059e+06
msel-rate,excepted_endpoints,3000
msel-rate,exceptions,8
msel-rate,hold_slack_ns,0.09312
msel-rate,max_delays_ns,7.2727
msel-rate,period_ns,7.2727
msel-rate,power_mw,84.1558
msel-rate,setup_slack_ns,0.248936
msel-rate,synth_cells,61981
msel-rate,timed_endpoints,38972
msel-rate,wire_length_um,4.21118e+06
