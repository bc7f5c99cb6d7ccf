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
msel-compact,bench_resolve_cycles,12289
msel-compact,cell_area_um2,1.11666e+06
msel-compact,core_area_um2,2.62187e+06
msel-compact,die_area_um2,2.69324e+06
msel-compact,excepted_endpoints,2910
msel-compact,exceptions,8
msel-compact,hold_slack_ns,0.095142
msel-compact,max_delays_ns,7.2727
msel-compact,period_ns,7.2727
msel-compact,power_mw,82.5833
msel-compact,setup_slack_ns,0.309206
msel-compact,synth_cells,58599
msel-compact,timed_endpoints,38020
msel-compact,wire_length_um,3.95315e+06
msel-compact-rate,bench_rate_start_ns,483413
msel-compact-rate,bench_resolve_cycles,12289
msel-compact-rate,cell_area_um2,1.16465e+06
msel-compact-rate,core_area_um2,2.62187e+06
msel-compact-rate,die_area_um2,2.69324e+06
msel-compact-rate,excepted_endpoints,3008
msel-compact-rate,exceptions,8
msel-compact-rate,hold_slack_ns,0.100062
msel-compact-rate,max_delays_ns,7.2727
msel-compact-rate,period_ns,7.2727
msel-compact-rate,power_mw,84.6203
msel-compact-rate,setup_slack_ns,0.054437
msel-compact-rate,synth_cells,61737
msel-compact-rate,timed_endpoints,39172
msel-compact-rate,wire_length_um,4.09392e+06
msel-linkflag,bench_resolve_cycles,12289
msel-linkflag,cell_area_um2,1.10858e+06
msel-linkflag,core_area_um2,3.07441e+06
msel-linkflag,die_area_um2,3.15059e+06
msel-linkflag,excepted_endpoints,2910
msel-linkflag,exceptions,8
msel-linkflag,hold_slack_ns,0.098866
msel-linkflag,max_delays_ns,7.2727
msel-linkflag,period_ns,7.2727
msel-linkflag,power_mw,82.3023
msel-linkflag,setup_slack_ns,0.265685
msel-linkflag,synth_cells,58831
msel-linkflag,timed_endpoints,37826
msel-linkflag,wire_length_um,4.13308e+06
msel-rate,bench_rate_start_ns,483413
msel-rate,bench_resolve_cycles,12289
msel-rate,cell_area_um2,1.15939e+06
msel-rate,cell_utilization_pct,52.0954
msel-rate,core_area_um2,3.07441e+06
msel-rate,die_area_um2,3.15059e+06
msel-rate,excepted_endpoints,3000
msel-rate,exceptions,8
msel-rate,hold_slack_ns,0.092239
msel-rate,max_delays_ns,7.2727
msel-rate,period_ns,7.2727
msel-rate,power_mw,84.6976
msel-rate,setup_slack_ns,0.268315
msel-rate,synth_cells,61981
msel-rate,timed_endpoints,38972
msel-rate,wire_length_um,4.20378e+06
msel-rate-linkflag,bench_rate_start_ns,483413
msel-rate-linkflag,bench_resolve_cycles,12289
msel-rate-linkflag,cell_area_um2,1.15939e+06
msel-rate-linkflag,cell_utilization_pct,52.0954
msel-rate-linkflag,core_area_um2,3.07441e+06
msel-rate-linkflag,die_area_um2,3.15059e+06
msel-rate-linkflag,excepted_endpoints,3008
msel-rate-linkflag,exceptions,8
msel-rate-linkflag,hold_slack_ns,0.092239
msel-rate-linkflag,max_delays_ns,7.2727
msel-rate-linkflag,period_ns,7.2727
msel-rate-linkflag,power_mw,84.7027
msel-rate-linkflag,setup_slack_ns,0.268315
msel-rate-linkflag,synth_cells,61770
msel-rate-linkflag,timed_endpoints,38978
msel-rate-linkflag,wire_length_um,4.22038e+06
