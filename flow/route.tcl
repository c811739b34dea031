# Detailed routing, antenna repair and fill
source [file dirname [info script]]/setup.tcl
load_stage grt
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Diodes where the routed wires still break the antenna rule, then route again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_antennas.txt

# Fill. Decap cells are left out: beside some cells they break the kit's M1.b rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Router markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $handle
}
set figures [open $reports/route_figures.txt w]
puts $figures "router_markers $markers"
puts $figures "antenna_rounds $round"
close $figures
report_design_area

write_db $build/route.odb

# Timing on extracted parasitics, functional mode. Extraction drops the router's
# patches, so it comes after the database is written and is repaired in the next stage.
source [file dirname [info script]]/extract.tcl
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
extract_corners route
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_setup.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/route_hold_$corner.txt
}
set figures [open $reports/route_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_setup_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
  puts $figures [format "%s_hold_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
