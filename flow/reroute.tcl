# Incremental routing after repair on a routed database, shared by the finish and close stages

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

# Wires of every net whose pins changed, moved or were resized go, and those nets are
# routed again inside the open incremental global route. Returns the changed cells and
# the rerouted nets.
proc drop_touched_wires {cells_before nets_before} {
  set block [ord::get_db_block]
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
  dict for {name pins} [net_state] {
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
  return [list $changed_cells $rerouted]
}

# Detailed route of the open nets, antenna repair and filler
proc route_changes {report_prefix} {
  set drc_report $::reports/${report_prefix}_drc.rpt
  set route_options [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$route_options
  }
  check_antennas -report_file $::reports/${report_prefix}_antennas.txt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type*" $line]} { incr markers }
    }
    close $handle
  }
  return [list $markers $round]
}
