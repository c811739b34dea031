# Timing repair on the routed layout's extracted parasitics, routed again incrementally
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl
load_stage route
set block [ord::get_db_block]

set scan_enable_free 1
set ::clock_tree_built 1
set sdc [file dirname [info script]]/shp_func.sdc
read_sdc $sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Fill goes first, so that new and resized cells find room. Then the routed stage's
# extracted parasitics: estimated from global routing first, so that the resizer
# estimates the nets that it changes that way, and read from the SPEF for all the rest.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
global_route -end_incremental
dict for {corner scale} $corner_rc_scale {
  read_spef -corner $corner $build/route_$corner.spef
}

set cells_before [cell_state]
set nets_before [net_state]

# Repair
repair_design
# No buffer removal: merging the two nets of a removed buffer stopped incremental global
# routing with GRT-0013 on a scan enable tree (the layout with copied clock gates)
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
repair_design
global_route -start_incremental
detailed_placement

lassign [drop_touched_wires $cells_before $nets_before] changed_cells rerouted
global_route -end_incremental -congestion_report_file $reports/finish_congestion.rpt
lassign [route_changes finish] markers round

set figures [open $reports/finish_figures.txt w]
puts $figures "cells_changed $changed_cells"
puts $figures "hold_buffers $hold_buffers"
puts $figures "nets_rerouted $rerouted"
puts $figures "router_markers $markers"
puts $figures "antenna_rounds $round"
close $figures
report_design_area

# The database is written before extraction, which drops the router's patches. The close
# stage repairs once more on this extraction.
write_db $build/finish.odb
extract_corners finish
set_case_analysis 0 [get_ports scan_en]
set figures [open $reports/finish_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
}
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
