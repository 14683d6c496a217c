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
tile,bench_lut_evals_per_cycle,64
tile,cell_area_um2,2147.85
tile,core_area_um2,116785
tile,die_area_um2,165999
tile,excepted_endpoints,8
tile,exceptions,12
tile,hold_slack_ns,0.006248
tile,max_delays_ns,1.111
tile,period_ns,1.111
tile,power_mw,251.706
tile,setup_slack_ns,0.149769
tile,synth_cells,9849
tile,timed_endpoints,6906
tile,wire_length_um,367265
