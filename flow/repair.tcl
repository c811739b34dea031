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

proc buffer_long_macro_outputs {span_um} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
      lassign [$iterm getAvgXY] - px py
      set x0 $px
      set x1 $px
      set y0 $py
      set y1 $py
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        if {!$found} continue
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
      }
      if {[to_um [expr {$x1 - $x0 + $y1 - $y0}]] <= $span_um} continue
      # The buffer takes every load; legalization moves it off the macro's edge
      set block [ord::get_db_block]
      set name [$net getName]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_out_buf_$count]
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_buffered]
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        $other disconnect
        $other connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      incr count
    }
  }
  puts "macro outputs buffered: $count"
  return $count
}
