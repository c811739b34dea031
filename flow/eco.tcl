# Functional ECO on the routed base database: the plan of flow/eco_tail_plan.tcl, repair of
# what it slows, touched nets routed again, then the ECO's first-round database
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_hold.tcl
set base_odb $::env(BASE_ODB)
read_db $base_odb
read_libraries
set_parasitics
set block [ord::get_db_block]

set scan_enable_free 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The plan and the repair fall inside one incremental global route, so that the router
# records the nets that they create
remove_fillers
global_route -start_incremental
set cells_before [cell_state]
set nets_before [net_state]

# Plan
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO plan names a missing instance $name" }
  return $inst
}
set handle [open $build/eco/plan.txt]
set plan [split [string trim [read $handle]] \n]
close $handle
if {[llength $plan] == 0} { error "the ECO plan is empty" }
set connections 0
set removals 0
set emptied {}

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
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        lappend emptied $old
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $kept
      incr connections
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend emptied $net }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removals
    }
    default { error "unknown ECO plan line: $line" }
  }
}

# Nets that lost every pin go
set nets_removed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# The base's extracted parasitics for every net that the ECO leaves alone; the nets that
# it changes are estimated from placement. Both are read after the edits, since the
# estimator refuses nets destroyed under it (EST-0104).
estimate_parasitics -placement
dict for {corner scale} $corner_rc_scale {
  read_spef -corner $corner [file rootname $base_odb]_$corner.spef
}

# The plan's nets are repaired like the finish stage's changes
set held [hold_diode_fanout]
set design_stops [repair_design_without_broken_routes]
release_nets $held
# No buffer removal, as in the finish stage (GRT-0013)
set setup_retried_first [repair_setup_without_broken_routes -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal]
repair_timing -hold -hold_margin 0.05
set held [hold_diode_fanout]
incr design_stops [repair_design_without_broken_routes]
release_nets $held
legalize_holding_clock_cells
lassign [drop_touched_wires $cells_before $nets_before] changed_cells rerouted
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lassign [route_changes eco] markers round

# Round figures and the cell states before the ECO for the second round, then the database,
# written before extraction, which drops the router's patches
set handle [open $build/eco/round_first.tcl w]
puts $handle [list set cells_before $cells_before]
puts $handle [list set connections $connections]
puts $handle [list set removals $removals]
puts $handle [list set nets_removed $nets_removed]
puts $handle [list set rerouted $rerouted]
puts $handle [list set markers $markers]
puts $handle [list set round $round]
puts $handle [list set design_stops $design_stops]
close $handle
write_db $build/eco_first.odb
extract_corners eco_first
