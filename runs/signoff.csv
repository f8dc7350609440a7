name,figure,value
scorpius_ce,bench_cycles,34020
scorpius_ce,bench_latency_cycles,32
scorpius_ce,bench_output_rate_pct,100
scorpius_ce,bench_window_full_load_end_ns,118455
scorpius_ce,bench_window_full_load_start_ns,1289
scorpius_ce,bench_window_idle_end_ns,286681
scorpius_ce,bench_window_idle_start_ns,235621
scorpius_ce,bench_window_one_branch_end_ns,235621
scorpius_ce,bench_window_one_branch_start_ns,118455
scorpius_ce,cell_area_um2,1.1592e+06
scorpius_ce,core_area_um2,3.75132e+06
scorpius_ce,die_area_um2,3.81805e+06
scorpius_ce,excepted_endpoints,6273
scorpius_ce,exceptions,16
scorpius_ce,hold_slack_ns,0.035732
scorpius_ce,max_delays_ns,46.02
scorpius_ce,period_ns,8.51
scorpius_ce,power_mw,49.5578
scorpius_ce,setup_slack_ns,0.113264
scorpius_ce,synth_cells,65257
scorpius_ce,timed_endpoints,29536
scorpius_ce,wire_length_um,4.24844e+06
