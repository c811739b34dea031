# Design repair on a routed database, shared by the close and ECO stages

# Antenna diodes count as loads in the Liberty fanout limit of 8, so repair_design would
# split nets that have at most 8 real loads with slow buffers (seen on the critical search
# path). Such nets are held dont_touch while it runs; returns them for release_nets.
proc hold_diode_fanout {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    if {$loads > 8 && $loads - $diodes <= 8} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
