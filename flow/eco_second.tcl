# Second round of the ECO on its own extraction, as the base's close stage does, then the
# ECO's final database, DEF and SPEF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_hold.tcl
source $build/eco/round_first.tcl
load_stage eco_first
set block [ord::get_db_block]

set scan_enable_free 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The nets that the first round changed were repaired on placement estimates, and on
# route-6 a size-1 spare then drove 0.088 pF of routed wire and setup missed by 0.145 ns.
# Every edit falls inside one incremental global route.
remove_fillers
global_route -start_incremental
set cells_round [cell_state]
set nets_round [net_state]
estimate_parasitics -placement
dict for {corner scale} $corner_rc_scale {
  read_spef -corner $corner $build/eco_first_$corner.spef
}
set first_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set first_hold [expr {1e9 * min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
# No buffer removal, as in the finish stage (GRT-0013)
set setup_retried_second [repair_setup_without_broken_routes -setup_margin 0.08 -repair_tns 100 -skip_buffer_removal]
repair_timing -hold -hold_margin 0.05
legalize_holding_clock_cells
lassign [drop_touched_wires $cells_round $nets_round] changed_second rerouted_second
incr rerouted $rerouted_second
global_route -end_incremental -congestion_report_file $reports/eco_second_congestion.rpt
lassign [route_changes eco_second] markers_second round_second
incr markers $markers_second
incr round $round_second

# Figures, without filler cells
set cells_after [cell_state]
set added 0
set moved 0
set resized 0
dict for {name state} $cells_after {
  if {[string match sg13g2_fill_* [lindex $state 0]]} continue
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [lindex $state 0]} { incr resized }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} { incr moved }
}
set removed 0
dict for {name state} $cells_before {
  if {[string match sg13g2_fill_* [lindex $state 0]]} continue
  if {![dict exists $cells_after $name]} { incr removed }
}
set figures [open $reports/eco.txt w]
puts $figures "plan_connections $connections"
puts $figures "plan_removals $removals"
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "cells_changed [expr {$added + $moved + $resized}]"
puts $figures "nets_removed $nets_removed"
puts $figures "nets_rerouted $rerouted"
puts $figures "router_markers $markers"
puts $figures "antenna_rounds $round"
puts $figures [format "first_round_setup_wns_ns %.3f" $first_wns]
puts $figures [format "first_round_hold_wns_ns %.3f" $first_hold]
puts $figures "second_round_cells_changed $changed_second"
puts $figures "design_repair_stops $design_stops"
close $figures
report_design_area

# The DEF for streaming goes without the keep-out's routing obstructions
write_db $build/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# Functional timing on the sign-off extraction
extract_corners final
set_case_analysis 0 [get_ports scan_en]
write_clock_report $reports/eco_clock.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/eco_hold_$corner.txt
}
set figures [open $reports/eco_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
}
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_parasitic_annotation -report_unannotated > $reports/eco_annotation.txt
