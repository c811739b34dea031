# Closing round on the finish stage's extraction: repair of what routing left, routed again
# incrementally, then the final database, its DEF and SPEF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/repair.tcl
load_stage finish

# The clock tree stage names its sub-root nets like their buffers, and a SPEF reader
# then drops them (nine nets, among them clk_trunk_north), so they are renamed here
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set block [ord::get_db_block]

set scan_enable_free 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every edit of this round falls inside one incremental global route, so that the router
# records the nets that buffering and repair create; nets created outside it came out of
# detailed routing open (15 in a trial). Nets that this round changes are estimated from
# placement: the finish stage's guides miss pins of cells that its legalization moved, and
# the resizer's trees from global routes then fail (RSZ-0074). Every other net reads its
# extracted parasitics.
remove_fillers
global_route -start_incremental

# repair_design leaves macro outputs alone, and one SRAM output with a 220 um net was over
# its 64 fF limit: a buffer goes beside every SRAM output whose net spans over 150 um.
# The edit comes before the parasitics, which refuse a netlist changed under them (EST-0104).
set cells_before [cell_state]
set nets_before [net_state]
buffer_long_macro_outputs 150
estimate_parasitics -placement
dict for {corner scale} $corner_rc_scale {
  read_spef -corner $corner $build/finish_$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/close_electrical_before.txt

# Nets that the finish stage changed were repaired on global-route estimates and came out
# of detailed routing up to 0.12 ns slower, with a few SRAM pin slews over the macros'
# 0.595 ns limit. This round repairs on their extracted wires, with margins that cover the
# same error on the few nets that it changes in turn.
set held [hold_diode_fanout]
repair_design -slew_margin 15 -cap_margin 15
release_nets $held
repair_timing -setup -setup_margin 0.08 -repair_tns 100
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
set held [hold_diode_fanout]
repair_design -slew_margin 15 -cap_margin 15
release_nets $held
detailed_placement

lassign [drop_touched_wires $cells_before $nets_before] changed_cells rerouted
global_route -end_incremental -congestion_report_file $reports/close_congestion.rpt
lassign [route_changes close] markers round

set figures [open $reports/close_figures.txt w]
puts $figures "cells_changed $changed_cells"
puts $figures "hold_buffers $hold_buffers"
puts $figures "nets_rerouted $rerouted"
puts $figures "router_markers $markers"
puts $figures "antenna_rounds $round"
close $figures
report_design_area

# The database and DEF are written before extraction, which drops the router's patches.
# The keep-out's routing obstructions stay in the database; the DEF for streaming goes without them.
write_db $build/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# Functional view of the final layout
extract_corners final
set_case_analysis 0 [get_ports scan_en]
write_clock_report $reports/final_clock.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/final_hold_$corner.txt
}
set figures [open $reports/final_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_setup_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
  puts $figures [format "%s_hold_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Worst SRAM input slew, over every corner loaded (the slow one binds)
set worst_slew 0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $figures [format "sram_input_slew_worst_ns %.3f %s" $worst_slew $worst_pin]
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_parasitic_annotation -report_unannotated > $reports/final_annotation.txt
