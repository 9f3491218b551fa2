name,figure,value
singida_dc,bench_cycles_per_symbol,8
singida_dc,bench_error_to_write_cycles,7
singida_dc,bench_latency_cycles,20
singida_dc,bench_latency_spread_cycles,0
singida_dc,bench_lost_symbols,0
singida_dc,bench_profile_switches,12
singida_dc,bench_repeated_symbols,0
singida_dc,bench_tag_errors,0
singida_dc,bench_workload_cycles,43660
singida_dc,cell_area_um2,708391
singida_dc,core_area_um2,2.47975e+06
singida_dc,die_area_um2,2.55077e+06
singida_dc,excepted_endpoints,17715
singida_dc,exceptions,31
singida_dc,hold_slack_ns,0.068482
singida_dc,max_delays_ns,7.27
singida_dc,period_ns,7.2727
singida_dc,power_mw,82.0879
singida_dc,setup_slack_ns,0.777897
singida_dc,synth_cells,34611
singida_dc,timed_endpoints,42409
singida_dc,wire_length_um,2.23191e+06
singida_dc_eco1,bench_cycles_per_symbol,8
singida_dc_eco1,bench_error_to_write_cycles,7
singida_dc_eco1,bench_latency_cycles,20
singida_dc_eco1,bench_latency_spread_cycles,0
singida_dc_eco1,bench_lost_symbols,0
singida_dc_eco1,bench_profile_switches,12
singida_dc_eco1,bench_repeated_symbols,0
singida_dc_eco1,bench_tag_errors,0
singida_dc_eco1,bench_workload_cycles,43660
singida_dc_eco1,cell_area_um2,686818
singida_dc_eco1,core_area_um2,2.43236e+06
singida_dc_eco1,die_area_um2,2.50383e+06
singida_dc_eco1,excepted_endpoints,17784
singida_dc_eco1,exceptions,31
singida_dc_eco1,hold_slack_ns,0.09756
singida_dc_eco1,max_delays_ns,7.27
singida_dc_eco1,period_ns,7.2727
singida_dc_eco1,power_mw,80.1541
singida_dc_eco1,setup_slack_ns,0.143473
singida_dc_eco1,synth_cells,33680
singida_dc_eco1,timed_endpoints,42499
singida_dc_eco1,wire_length_um,2.38462e+06
singida_dc_eco2,bench_cycles_per_symbol,8
singida_dc_eco2,bench_error_to_write_cycles,7
singida_dc_eco2,bench_latency_cycles,20
singida_dc_eco2,bench_latency_spread_cycles,0
singida_dc_eco2,bench_lost_symbols,0
singida_dc_eco2,bench_profile_switches,12
singida_dc_eco2,bench_repeated_symbols,0
singida_dc_eco2,bench_tag_errors,0
singida_dc_eco2,bench_workload_cycles,43660
singida_dc_eco2,cell_area_um2,708558
singida_dc_eco2,core_area_um2,2.47975e+06
singida_dc_eco2,die_area_um2,2.55077e+06
singida_dc_eco2,excepted_endpoints,17713
singida_dc_eco2,exceptions,31
singida_dc_eco2,hold_slack_ns,0.062552
singida_dc_eco2,max_delays_ns,7.27
singida_dc_eco2,period_ns,7.2727
singida_dc_eco2,power_mw,81.9852
singida_dc_eco2,setup_slack_ns,0.835046
singida_dc_eco2,synth_cells,34611
singida_dc_eco2,timed_endpoints,42403
singida_dc_eco2,wire_length_um,2.20865e+06
singida_dc_fast,bench_cycles_per_symbol,8
singida_dc_fast,bench_error_to_write_cycles,7
singida_dc_fast,bench_latency_cycles,20
singida_dc_fast,bench_latency_spread_cycles,0
singida_dc_fast,bench_lost_symbols,0
singida_dc_fast,bench_profile_switches,12
singida_dc_fast,bench_repeated_symbols,0
singida_dc_fast,bench_tag_errors,0
singida_dc_fast,bench_workload_cycles,43700
singida_dc_fast,cell_area_um2,708391
singida_dc_fast,core_area_um2,2.47975e+06
singida_dc_fast,die_area_um2,2.55077e+06
singida_dc_fast,excepted_endpoints,17715
singida_dc_fast,exceptions,31
singida_dc_fast,hold_slack_ns,0.068482
singida_dc_fast,max_delays_ns,6.61
singida_dc_fast,period_ns,6.6115
singida_dc_fast,power_mw,90.1235
singida_dc_fast,setup_slack_ns,0.116697
singida_dc_fast,synth_cells,34611
singida_dc_fast,timed_endpoints,42409
singida_dc_fast,wire_length_um,2.23191e+06
