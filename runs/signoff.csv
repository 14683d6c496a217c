name,figure,value
cluster,bench_lut_evals_per_cycle,64
cluster,cell_area_um2,3567.23
cluster,core_area_um2,21504.9
cluster,die_area_um2,22167.4
cluster,excepted_endpoints,0
cluster,exceptions,1
cluster,hold_slack_ns,0.00637
cluster,period_ns,1.111
cluster,power_mw,54.3439
cluster,setup_slack_ns,0.043262
cluster,synth_cells,20017
cluster,timed_endpoints,19486
cluster,wire_length_um,376657
cluster_1g,bench_lut_evals_per_cycle,64
cluster_1g,cell_area_um2,3727.45
cluster_1g,core_area_um2,21504.9
cluster_1g,die_area_um2,22167.4
cluster_1g,excepted_endpoints,0
cluster_1g,exceptions,1
cluster_1g,hold_slack_ns,0.004278
cluster_1g,period_ns,1
cluster_1g,power_mw,60.5626
cluster_1g,setup_slack_ns,0.037241
cluster_1g,synth_cells,20017
cluster_1g,timed_endpoints,19558
cluster_1g,wire_length_um,379443
cluster_b,bench_lut_evals_per_cycle,64
cluster_b,cell_area_um2,3568.28
cluster_b,core_area_um2,21504.9
cluster_b,die_area_um2,22167.4
cluster_b,excepted_endpoints,0
cluster_b,exceptions,1
cluster_b,hold_slack_ns,0.006371
cluster_b,period_ns,1.111
cluster_b,power_mw,54.3452
cluster_b,setup_slack_ns,0.043261
cluster_b,synth_cells,20048
cluster_b,timed_endpoints,19491
cluster_b,wire_length_um,376786
cluster_b_1g,bench_lut_evals_per_cycle,64
cluster_b_1g,cell_area_um2,3728.47
cluster_b_1g,core_area_um2,21504.9
cluster_b_1g,die_area_um2,22167.4
cluster_b_1g,excepted_endpoints,0
cluster_b_1g,exceptions,1
cluster_b_1g,hold_slack_ns,0.004275
cluster_b_1g,period_ns,1
cluster_b_1g,power_mw,60.5642
cluster_b_1g,setup_slack_ns,0.037512
cluster_b_1g,synth_cells,20135
cluster_b_1g,timed_endpoints,19563
cluster_b_1g,wire_length_um,379618
tile,bench_lut_evals_per_cycle,64
tile,cell_area_um2,2167.81
tile,core_area_um2,116785
tile,die_area_um2,165999
tile,excepted_endpoints,8
tile,exceptions,12
tile,hold_slack_ns,0.009026
tile,max_delays_ns,1.111
tile,period_ns,1.111
tile,power_mw,251.689
tile,setup_slack_ns,0.172264
tile,synth_cells,9849
tile,timed_endpoints,6906
tile,wire_length_um,367410
tile_1g,bench_lut_evals_per_cycle,64
tile_1g,cell_area_um2,2155.35
tile_1g,core_area_um2,116785
tile_1g,die_area_um2,165999
tile_1g,excepted_endpoints,8
tile_1g,exceptions,12
tile_1g,hold_slack_ns,0.011643
tile_1g,max_delays_ns,1
tile_1g,period_ns,1
tile_1g,power_mw,280.86
tile_1g,setup_slack_ns,0.05714
tile_1g,synth_cells,9849
tile_1g,timed_endpoints,6982
tile_1g,wire_length_um,368182
tile_b,bench_lut_evals_per_cycle,64
tile_b,cell_area_um2,2197.47
tile_b,core_area_um2,116785
tile_b,die_area_um2,165999
tile_b,excepted_endpoints,8
tile_b,exceptions,12
tile_b,hold_slack_ns,0.008737
tile_b,max_delays_ns,1.111
tile_b,period_ns,1.111
tile_b,power_mw,251.74
tile_b,setup_slack_ns,0.102559
tile_b,synth_cells,9950
tile_b,timed_endpoints,7014
tile_b,wire_length_um,374296
tile_b_1g,bench_lut_evals_per_cycle,64
tile_b_1g,cell_area_um2,2183.66
tile_b_1g,core_area_um2,116785
tile_b_1g,die_area_um2,165999
tile_b_1g,excepted_endpoints,8
tile_b_1g,exceptions,12
tile_b_1g,hold_slack_ns,0.011663
tile_b_1g,max_delays_ns,1
tile_b_1g,period_ns,1
tile_b_1g,power_mw,280.92
tile_b_1g,setup_slack_ns,0.056638
tile_b_1g,synth_cells,9807
tile_b_1g,timed_endpoints,7090
tile_b_1g,wire_length_um,374312
tile_c_1g,bench_lut_evals_per_cycle,64
tile_c_1g,cell_area_um2,2183.66
tile_c_1g,core_area_um2,116785
tile_c_1g,die_area_um2,165999
tile_c_1g,excepted_endpoints,8
tile_c_1g,exceptions,12
tile_c_1g,hold_slack_ns,0.011665
tile_c_1g,max_delays_ns,1
tile_c_1g,period_ns,1
tile_c_1g,power_mw,280.921
tile_c_1g,setup_slack_ns,0.048834
tile_c_1g,synth_cells,9773
tile_c_1g,timed_endpoints,7092
tile_c_1g,wire_length_um,375766
tile_d_1g,bench_lut_evals_per_cycle,64
tile_d_1g,cell_area_um2,2183.66
tile_d_1g,core_area_um2,116785
tile_d_1g,die_area_um2,165999
tile_d_1g,excepted_endpoints,8
tile_d_1g,exceptions,12
tile_d_1g,hold_slack_ns,0.011698
tile_d_1g,max_delays_ns,1
tile_d_1g,period_ns,1
tile_d_1g,power_mw,280.924
tile_d_1g,setup_slack_ns,0.038463
tile_d_1g,synth_cells,9839
tile_d_1g,timed_endpoints,7100
tile_d_1g,wire_length_um,377676
