# Legalization of an ECO with the base's clock tree and macros held in place

# Without the hold, legalization pushes a clock buffer aside for a repaired neighbour.
# The database names DEF's FIXED status LOCKED, and FIRM (the macros) counts as fixed too.
proc legalize_holding_clock_cells {} {
  set held_in_place {}
  foreach inst [$::block getInsts] {
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {($clock_cell || [[$inst getMaster] isBlock]) && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend held_in_place [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach held $held_in_place {
    lassign $held inst status
    $inst setPlacementStatus $status
  }
}

# Setup repair on the ECO's routed database. repair_timing can stop with RSZ-0074 where it
# rebuffers a net whose global route it cannot follow to every pin (seen on one ECO, and
# again after every net was routed globally anew); holding that net only moved the fault
# to a pin swap on it. The repair then runs again without rebuffering, keeping what it
# had done; any other failure stops the stage. Returns 1 when the second run was needed.
proc repair_setup_without_broken_routes {args} {
  if {![catch {tee -variable output [list repair_timing -setup {*}$args]} message]} {
    return 0
  }
  if {![string match {*RSZ-0074*Failed to build tree from global routes*} $output]} {
    error $message
  }
  puts "setup repair stopped on RSZ-0074: repair again without rebuffering"
  repair_timing -setup {*}$args -skip_buffering
  return 1
}

# Design repair can stop with the same RSZ-0074 after the hold repair has split nets
# inside the incremental global route (seen on route-11's ECO). What it did is kept, the
# stop is counted, and the electrical report after routing judges the nets it left.
proc repair_design_without_broken_routes {} {
  if {![catch {tee -variable output repair_design} message]} {
    return 0
  }
  if {![string match {*RSZ-0074*Failed to build tree from global routes*} $output]} {
    error $message
  }
  puts "design repair stopped on RSZ-0074: left as it stands"
  return 1
}
