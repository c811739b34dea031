# Global routing, timing repair on its parasitics and antenna repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
load_stage cts

set scan_enable_free 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Routing resources. Crowding Metal2 slows the detailed router most. Clock nets stay on
# Metal4 and Metal5, for which the tree was built.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $reports/grt_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global-route parasitics, then route the changed nets again. Legalizing the
# repaired cells moves their neighbours, so a second round mends what that broke.
proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}
set hold_before [hold_buffer_count]
proc repair_round {name} {
  repair_design
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  # Timing repair can leave a net over the fanout or slew limit, so design repair goes last
  repair_design
  # The repairs route their own changes; legalization's moves are routed here. An outer
  # incremental session around the repairs themselves corrupted the router's edge usage
  # (GRT-0228).
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/grt_congestion_$name.rpt
  estimate_parasitics -global_routing
}
repair_round first
repair_round second
set hold_buffers [expr {[hold_buffer_count] - $hold_before}]

# Antennas, by diodes; repair_antennas reroutes the nets it changes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt
global_connect

# Reports, functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
write_clock_report $reports/grt_clock.txt $hold_buffers
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/grt_setup.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/grt_hold_$corner.txt
}
set figures [open $reports/grt_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_setup_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
  puts $figures [format "%s_hold_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts $figures "hold_buffers $hold_buffers"
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area

write_db $build/grt.odb
