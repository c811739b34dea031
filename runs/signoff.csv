name,figure,value
shp,bench_decisions_per_kcycle,500
shp,bench_workload_end_ns,1.9472e+06
shp,bench_workload_start_ns,1.8529e+06
shp,cell_area_um2,749552
shp,core_area_um2,6.56685e+06
shp,die_area_um2,6.79032e+06
shp,excepted_endpoints,2734
shp,exceptions,16
shp,hold_slack_ns,0.043064
shp,max_delays_ns,29.43
shp,period_ns,9.43
shp,power_mw,68.1641
shp,setup_slack_ns,0.059401
shp,synth_cells,37720
shp,timed_endpoints,24031
shp,wire_length_um,2.72318e+06
shp_eco,bench_decisions_per_kcycle,500
shp_eco,bench_workload_end_ns,1.9472e+06
shp_eco,bench_workload_start_ns,1.8529e+06
shp_eco,cell_area_um2,749585
shp_eco,core_area_um2,6.56685e+06
shp_eco,die_area_um2,6.79032e+06
shp_eco,eco_cells_changed,8
shp_eco,excepted_endpoints,2734
shp_eco,exceptions,16
shp_eco,hold_slack_ns,0.047838
shp_eco,max_delays_ns,29.43
shp_eco,period_ns,9.43
shp_eco,power_mw,68.1504
shp_eco,setup_slack_ns,0.089926
shp_eco,synth_cells,37494
shp_eco,timed_endpoints,24031
shp_eco,wire_length_um,2.7227e+06
shp_metal,bench_decisions_per_kcycle,500
shp_metal,bench_workload_end_ns,1.91049e+06
shp_metal,bench_workload_start_ns,1.81619e+06
shp_metal,cell_area_um2,749427
shp_metal,core_area_um2,6.56685e+06
shp_metal,die_area_um2,6.79032e+06
shp_metal,excepted_endpoints,2728
shp_metal,exceptions,16
shp_metal,hold_slack_ns,0.047832
shp_metal,max_delays_ns,29.43
shp_metal,metal_cells_changed,0
shp_metal,metal_nets_rerouted,312
shp_metal,period_ns,9.43
shp_metal,power_mw,67.5666
shp_metal,setup_slack_ns,0.043267
shp_metal,synth_cells,37775
shp_metal,timed_endpoints,23912
shp_metal,wire_length_um,2.80063e+06
