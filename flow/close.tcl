# Closing round on the finish stage's extraction: repair of what routing left, routed again
# incrementally, then the database and its extraction for the skew stage
source [file dirname [info script]]/setup.tcl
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
# No buffer removal, as in the finish stage (GRT-0013)
repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_buffer_removal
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

# The database is written before extraction, which drops the router's patches; the skew
# stage reads it with this extraction and writes the final database
write_db $build/close.odb
extract_corners close
