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
