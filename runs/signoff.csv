name,figure,value
ssr_tile,bench_cycles,8016
ssr_tile,bench_pass2_from_ns,3690.5
ssr_tile,bench_pass2_to_ns,5734.5
ssr_tile,bench_throughput_pct,100
ssr_tile,cell_area_um2,2920.46
ssr_tile,core_area_um2,4477.46
ssr_tile,die_area_um2,4629.62
ssr_tile,excepted_endpoints,0
ssr_tile,exceptions,2
ssr_tile,hold_slack_ns,0.010088
ssr_tile,period_ns,1
ssr_tile,power_mw,7.81469
ssr_tile,setup_slack_ns,0.027714
ssr_tile,synth_cells,17740
ssr_tile,timed_endpoints,19359
ssr_tile,wire_length_um,83750
ssr_tile_2_3,bench_cycles,8016
ssr_tile_2_3,bench_pass2_from_ns,3690.5
ssr_tile_2_3,bench_pass2_to_ns,5734.5
ssr_tile_2_3,bench_throughput_pct,100
ssr_tile_2_3,cell_area_um2,2938.48
ssr_tile_2_3,core_area_um2,4477.46
ssr_tile_2_3,die_area_um2,4629.62
ssr_tile_2_3,excepted_endpoints,0
ssr_tile_2_3,exceptions,2
ssr_tile_2_3,hold_slack_ns,0.009638
ssr_tile_2_3,period_ns,1
ssr_tile_2_3,power_mw,5.94103
ssr_tile_2_3,setup_slack_ns,0.021717
ssr_tile_2_3,synth_cells,16923
ssr_tile_2_3,timed_endpoints,20519
ssr_tile_2_3,wire_length_um,82327
ssr_tile_gated,bench_cycles,8016
ssr_tile_gated,bench_pass2_from_ns,3690.5
ssr_tile_gated,bench_pass2_to_ns,5734.5
ssr_tile_gated,bench_throughput_pct,100
ssr_tile_gated,cell_area_um2,2949.39
ssr_tile_gated,core_area_um2,4477.46
ssr_tile_gated,die_area_um2,4629.62
ssr_tile_gated,excepted_endpoints,0
ssr_tile_gated,exceptions,2
ssr_tile_gated,hold_slack_ns,0.009629
ssr_tile_gated,period_ns,1
ssr_tile_gated,power_mw,5.91803
ssr_tile_gated,setup_slack_ns,0.031387
ssr_tile_gated,synth_cells,17806
ssr_tile_gated,timed_endpoints,20519
ssr_tile_gated,wire_length_um,81593.3
ssr_tile_spares,bench_cycles,8016
ssr_tile_spares,bench_pass2_from_ns,3690.5
ssr_tile_spares,bench_pass2_to_ns,5734.5
ssr_tile_spares,bench_throughput_pct,100
ssr_tile_spares,cell_area_um2,2975.01
ssr_tile_spares,core_area_um2,4477.46
ssr_tile_spares,die_area_um2,4629.62
ssr_tile_spares,excepted_endpoints,0
ssr_tile_spares,exceptions,2
ssr_tile_spares,hold_slack_ns,0.005234
ssr_tile_spares,period_ns,1
ssr_tile_spares,power_mw,5.8995
ssr_tile_spares,setup_slack_ns,0.030322
ssr_tile_spares,synth_cells,17806
ssr_tile_spares,timed_endpoints,20519
ssr_tile_spares,wire_length_um,81257.8
ssr_top,bench_cycles,8016
ssr_top,bench_pass2_from_ns,3690.5
ssr_top,bench_pass2_to_ns,5734.5
ssr_top,bench_throughput_pct,100
ssr_top,cell_area_um2,2803.14
ssr_top,core_area_um2,45726
ssr_top,die_area_um2,46289.3
ssr_top,excepted_endpoints,2120
ssr_top,exceptions,11
ssr_top,hold_slack_ns,0.009763
ssr_top,max_delays_ns,9
ssr_top,period_ns,1
ssr_top,power_mw,71.0684
ssr_top,setup_slack_ns,0.041015
ssr_top,synth_cells,13505
ssr_top,timed_endpoints,24267
ssr_top,wire_length_um,205695
ssr_top_2_3,bench_cycles,8016
ssr_top_2_3,bench_pass2_from_ns,3698.5
ssr_top_2_3,bench_pass2_to_ns,5742.5
ssr_top_2_3,bench_throughput_pct,100
ssr_top_2_3,cell_area_um2,2942.8
ssr_top_2_3,core_area_um2,45726
ssr_top_2_3,die_area_um2,46289.3
ssr_top_2_3,excepted_endpoints,3228
ssr_top_2_3,exceptions,12
ssr_top_2_3,hold_slack_ns,0.010174
ssr_top_2_3,max_delays_ns,9
ssr_top_2_3,own_power_mw,4.12239
ssr_top_2_3,period_ns,1
ssr_top_2_3,power_mw,51.8024
ssr_top_2_3,setup_slack_ns,0.041065
ssr_top_2_3,synth_cells,13450
ssr_top_2_3,timed_endpoints,33338
ssr_top_2_3,wire_length_um,207264
ssr_top_aborted,bench_cycles,8016
ssr_top_aborted,bench_pass2_from_ns,3698.5
ssr_top_aborted,bench_pass2_to_ns,5742.5
ssr_top_aborted,bench_throughput_pct,100
ssr_top_aborted,cell_area_um2,2953.28
ssr_top_aborted,core_area_um2,45726
ssr_top_aborted,die_area_um2,46289.3
ssr_top_aborted,excepted_endpoints,3234
ssr_top_aborted,exceptions,12
ssr_top_aborted,hold_slack_ns,0.0102
ssr_top_aborted,max_delays_ns,9
ssr_top_aborted,own_power_mw,4.04033
ssr_top_aborted,period_ns,1
ssr_top_aborted,power_mw,51.3843
ssr_top_aborted,setup_slack_ns,0.044271
ssr_top_aborted,synth_cells,13580
ssr_top_aborted,timed_endpoints,33338
ssr_top_aborted,wire_length_um,198732
ssr_top_eco,bench_cycles,8016
ssr_top_eco,bench_pass2_from_ns,3698.5
ssr_top_eco,bench_pass2_to_ns,5742.5
ssr_top_eco,bench_throughput_pct,100
ssr_top_eco,cell_area_um2,2805.12
ssr_top_eco,core_area_um2,45726
ssr_top_eco,die_area_um2,46289.3
ssr_top_eco,excepted_endpoints,2128
ssr_top_eco,exceptions,11
ssr_top_eco,hold_slack_ns,0.009764
ssr_top_eco,max_delays_ns,9
ssr_top_eco,period_ns,1
ssr_top_eco,power_mw,71.0727
ssr_top_eco,setup_slack_ns,0.04085
ssr_top_eco,synth_cells,13484
ssr_top_eco,timed_endpoints,24275
ssr_top_eco,wire_length_um,205866
ssr_top_gated,bench_cycles,8016
ssr_top_gated,bench_pass2_from_ns,3698.5
ssr_top_gated,bench_pass2_to_ns,5742.5
ssr_top_gated,bench_throughput_pct,100
ssr_top_gated,cell_area_um2,2954.2
ssr_top_gated,core_area_um2,45726
ssr_top_gated,die_area_um2,46289.3
ssr_top_gated,excepted_endpoints,3222
ssr_top_gated,exceptions,12
ssr_top_gated,hold_slack_ns,0.010799
ssr_top_gated,max_delays_ns,9
ssr_top_gated,own_power_mw,4.35246
ssr_top_gated,period_ns,1
ssr_top_gated,power_mw,51.8485
ssr_top_gated,setup_slack_ns,0.039594
ssr_top_gated,synth_cells,13751
ssr_top_gated,timed_endpoints,33316
ssr_top_gated,wire_length_um,208762
ssr_top_scan,bench_cycles,8016
ssr_top_scan,bench_pass2_from_ns,3698.5
ssr_top_scan,bench_pass2_to_ns,5742.5
ssr_top_scan,bench_throughput_pct,100
ssr_top_scan,cell_area_um2,2805.66
ssr_top_scan,core_area_um2,45726
ssr_top_scan,die_area_um2,46289.3
ssr_top_scan,excepted_endpoints,3174
ssr_top_scan,exceptions,12
ssr_top_scan,hold_slack_ns,0.009764
ssr_top_scan,max_delays_ns,9
ssr_top_scan,period_ns,1
ssr_top_scan,power_mw,71.0727
ssr_top_scan,setup_slack_ns,0.040832
ssr_top_scan,synth_cells,13484
ssr_top_scan,timed_endpoints,33221
ssr_top_scan,wire_length_um,205881
ssr_top_spares,bench_cycles,8016
ssr_top_spares,bench_pass2_from_ns,3698.5
ssr_top_spares,bench_pass2_to_ns,5742.5
ssr_top_spares,bench_throughput_pct,100
ssr_top_spares,cell_area_um2,2953.28
ssr_top_spares,core_area_um2,45726
ssr_top_spares,die_area_um2,46289.3
ssr_top_spares,excepted_endpoints,3222
ssr_top_spares,exceptions,12
ssr_top_spares,hold_slack_ns,0.010189
ssr_top_spares,max_delays_ns,9
ssr_top_spares,own_power_mw,4.03841
ssr_top_spares,period_ns,1
ssr_top_spares,power_mw,51.3824
ssr_top_spares,setup_slack_ns,0.044146
ssr_top_spares,synth_cells,13811
ssr_top_spares,timed_endpoints,33316
ssr_top_spares,wire_length_um,198462
