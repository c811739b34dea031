name,figure,value
shp,bench_decisions_per_kcycle,500
shp,bench_workload_end_ns,185370
shp,bench_workload_start_ns,91070
shp,cell_area_um2,763391
shp,core_area_um2,6.56685e+06
shp,die_area_um2,6.79032e+06
shp,excepted_endpoints,2732
shp,exceptions,16
shp,hold_slack_ns,0.038917
shp,max_delays_ns,29.43
shp,period_ns,9.43
shp,power_mw,81.549
shp,setup_slack_ns,-0.064523
shp,synth_cells,38104
shp,timed_endpoints,23774
shp,wire_length_um,3.02703e+06
