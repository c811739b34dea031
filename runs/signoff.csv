name,figure,value
shp,bench_decisions_per_kcycle,500
shp,bench_workload_end_ns,1.91049e+06
shp,bench_workload_start_ns,1.81619e+06
shp,cell_area_um2,747571
shp,core_area_um2,6.56685e+06
shp,die_area_um2,6.79032e+06
shp,excepted_endpoints,2776
shp,exceptions,16
shp,hold_slack_ns,0.049171
shp,max_delays_ns,29.43
shp,period_ns,9.43
shp,power_mw,68.0599
shp,setup_slack_ns,-0.150416
shp,synth_cells,37915
shp,timed_endpoints,23818
shp,wire_length_um,2.80133e+06
