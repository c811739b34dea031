# Utilization as the plan defines it: standard cells and macros over the core less the
# keep-out. Fill is not a cell here. The stage's database is given by UTIL_STAGE.
source [file dirname [info script]]/setup.tcl
set stage [expr {[info exists ::env(UTIL_STAGE)] ? $::env(UTIL_STAGE) : "final"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Keep-out: the placement blockage in the north-east corner, clipped to the core
set keepout_area ""
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {abs($x1 - $die_x1) < 0.5 && abs($y1 - $die_y1) < 0.5} {
    set keepout_area [expr {(min($x1, $core_x1) - $x0) * (min($y1, $core_y1) - $y0)}]
  }
}
if {$keepout_area eq ""} {
  puts "ERROR: no keep-out blockage at the north-east corner of $stage.odb"
  exit 1
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area}]

# Cell area by kind
set kinds {macros logic clock_tree hold_buffers buffers_ties antenna_diodes spares fill}
foreach kind $kinds {
  dict set area $kind 0.0
  dict set count $kind 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]} {
    set kind fill
  } elseif {[string match sg13g2_antenna* $cell]} {
    set kind antenna_diodes
  } elseif {[string match spare_* $name]} {
    set kind spares
  } elseif {[regexp {^(clkbuf|clk_|clkload|delaybuf)} $name] || [string match sg13g2_slgcp_* $cell]} {
    set kind clock_tree
  } elseif {[string match hold* $name]} {
    set kind hold_buffers
  } elseif {[regexp {^sg13g2_(buf|tie|dlygate)} $cell]} {
    set kind buffers_ties
  } else {
    set kind logic
  }
  dict set area $kind [expr {[dict get $area $kind] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  dict incr count $kind
}

set cells_area 0.0
foreach kind $kinds {
  if {$kind ne "fill"} { set cells_area [expr {$cells_area + [dict get $area $kind]}] }
}
set report [open $reports/utilization_$stage.txt w]
puts $report "stage $stage"
puts $report [format "core_um2 %.0f" [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]]
puts $report [format "keepout_um2 %.0f" $keepout_area]
puts $report [format "free_um2 %.0f" $free_area]
foreach kind $kinds {
  puts $report [format "%-15s %7d cells %10.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "utilization_pct %.1f" [expr {100 * $cells_area / $free_area}]]
close $report
