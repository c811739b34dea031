# Functional ECO on the routed base database: the plan of eco/eco_diff.py on spare gates,
# dead gates swept, touched nets routed again, then the ECO's final database and DEF
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
read_db $::env(BASE_ODB)
read_libraries
set_parasitics
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each cell's master and place, to count what the ECO adds, removes and moves
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state]
global_route -start_incremental

# Plan
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO plan names a missing instance $name" }
  return $inst
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
set handle [open $build/eco/plan.txt]
set plan [split [string trim [read $handle]] \n]
close $handle
if {[llength $plan] == 0} { error "the ECO plan is empty" }
set connections 0
set removals 0

foreach line $plan {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    connect {
      lassign $fields - inst_name pin net_name
      set inst [find_inst $inst_name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
      # Spares and their ties are dont_touch, which odb enforces on connections too
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $held
      touch $net
      incr connections
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removals
    }
    default { error "unknown ECO plan line: $line" }
  }
}

# Nets that lost every pin go; the others lose their wires and are routed again
set rerouted 0
set nets_removed 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr nets_removed
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Routing, diodes, and fill in the gaps of the swept gates
set route_options [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/eco_antennas.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Figures
set cells_after [cell_state]
set added 0
set moved 0
set resized 0
dict for {name state} $cells_after {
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
  if {![dict exists $cells_after $name]} { incr removed }
}
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $handle
}
set figures [open $reports/eco.txt w]
puts $figures "plan_connections $connections"
puts $figures "plan_removals $removals"
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "nets_removed $nets_removed"
puts $figures "nets_rerouted $rerouted"
puts $figures "router_markers $markers"
puts $figures "antenna_rounds $round"
close $figures
report_design_area

# The DEF for streaming goes without the keep-out's routing obstructions
write_db $build/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# Functional timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set_case_analysis 0 [get_ports scan_en]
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
