# Timing repair on the routed layout's extracted parasitics, routed again incrementally,
# then the final database, its DEF and SPEF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/extract.tcl
load_stage route
set block [ord::get_db_block]

set scan_enable_free 1
set ::clock_tree_built 1
set sdc [file dirname [info script]]/shp_func.sdc
read_sdc $sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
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

# Each cell's master and place, and each net's pins, so that the nets that repair and
# legalization change can be found afterwards
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set cells_before [cell_state]
set nets_before [net_state]

# Repair
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
set hold_buffers [expr {[llength [$block getInsts]] - $count_before}]
repair_design
global_route -start_incremental
detailed_placement

# Wires of every net whose pins changed, moved or were resized go, and those nets are
# routed again
set cells_after [cell_state]
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
set nets_after [net_state]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $reports/finish_congestion.rpt
set route_options [list -output_drc $reports/finish_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/finish_antennas.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

set markers 0
if {[file exists $reports/finish_drc.rpt]} {
  set handle [open $reports/finish_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $handle
}
set figures [open $reports/finish_figures.txt w]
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
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
