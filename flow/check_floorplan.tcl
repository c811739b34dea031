# Floorplan and scan targets on a placed database: utilization, keep-out, pin sides,
# macro rows and orientation, routing layers and scan chains. Exits 1 on any miss.
source [file dirname [info script]]/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "gpl"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
set report [open $reports/check_floorplan.txt w]
proc result {ok what} {
  puts $::report "[expr {$ok ? "pass" : "FAIL"}] $what"
  if {!$ok} { incr ::failures }
}
proc near {a b {tolerance 0.5}} {
  return [expr {abs($a - $b) <= $tolerance}]
}
proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts $report [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
result [near [expr {$core_width / $core_height}] 1.2 0.01] "core aspect 1.2:1"

# Keep-out: the placement blockage at the north-east corner
set keepout {}
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {[near $x1 $die_x1] && [near $y1 $die_y1]} { set keepout [list $x0 $y0 $x1 $y1] }
}
result [expr {$keepout ne ""}] "placement blockage at the north-east corner"
if {$keepout eq ""} { set keepout [list $core_x1 $core_y1 $die_x1 $die_y1] }
lassign $keepout keepout_x0 keepout_y0
set keepout_core [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]
result [near [expr {$core_x1 - $keepout_x0}] [expr {$core_width / 5}] 0.5] \
  [format "keep-out a fifth of the core width (%.2f um)" [expr {$core_x1 - $keepout_x0}]]
result [near [expr {$core_y1 - $keepout_y0}] [expr {$core_height / 3}] 3.8] \
  [format "keep-out a third of the core height (%.2f um)" [expr {$core_y1 - $keepout_y0}]]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 <= $keepout_x0 && $y0 <= $keepout_y0 && $x1 >= $core_x1 && $y1 >= $core_y1} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  result [expr {$layer in $covered}] "keep-out blocks routing on $layer"
}
set inside 0
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout_core]} { incr inside }
}
result [expr {$inside == 0}] "no cell in the keep-out ($inside)"
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_um $box] $keepout]} { incr wires }
    }
  }
}
result [expr {$wires == 0}] "no supply wire in the keep-out ($wires)"

# Utilization: standard cells and macros over the core less the keep-out. The starting
# figure leaves out the buffers and ties that placement adds, as the floorplan did.
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_tie* [$master getName]]} {
    set added_area [expr {$added_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_area [expr {($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
set free_area [expr {$core_width * $core_height - $keepout_area}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
puts $report [format "cells %.0f um2, buffers and ties %.0f um2, macros %.0f um2" $cell_area $added_area $macro_area]
puts $report [format "utilization %.1f%% at the start, %.1f%% with buffers and ties" [expr {100 * $utilization}] \
  [expr {100 * ($cell_area + $added_area + $macro_area) / $free_area}]]
result [expr {$utilization >= 0.50 && $utilization <= 0.54}] "starting utilization about 52%"

# Macros: upright, on the manufacturing grid, in their rows
set grid [$tech getManufacturingGrid]
proc macro_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
      return [list $inst [box_um [$inst getBBox]]]
    }
  }
  return [list "" {0 0 0 0}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  result [expr {[$inst getOrient] in {R0 MX}}] "[$inst getName] upright ([$inst getOrient])"
  result [expr {$x % $grid == 0 && $y % $grid == 0}] "[$inst getName] on the manufacturing grid"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list $inst [box_um [$inst getBBox]]] }
}
foreach entry $macros {
  lassign $entry inst box
  lassign $box x0 y0 x1 y1
  set clear [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 && ![overlaps $box $keepout]}]
  foreach other $macros {
    if {[lindex $other 0] ne $inst && [overlaps $box [lindex $other 1]]} { set clear 0 }
  }
  result $clear "[$inst getName] inside the core, clear of the keep-out and the other macros"
}
set row_s_top 0
foreach name {u_bkt_s u_cfg_shp u_bkt_p u_cfg_aqm} {
  lassign [macro_box $name] inst box
  lassign $box x0 y0 x1 y1
  result [expr {$inst ne "" && [near $y0 $core_y0] && [$inst getOrient] eq "MX"}] "$name in row S, pins north"
  set row_s_top [expr {max($row_s_top, $y1)}]
}
set row_m_bottom $core_y1
foreach name {u_link u_hlen u_dfc} {
  lassign [macro_box $name] inst box
  lassign $box x0 y0 x1 y1
  result [expr {$inst ne "" && $y0 > $row_s_top && $y1 < $keepout_y0 && [$inst getOrient] eq "R0"}] "$name in row M, pins south"
  set row_m_bottom [expr {min($row_m_bottom, $y0)}]
}
foreach name {u_occ_c u_occ_l u_aqm_st} {
  lassign [macro_box $name] inst box
  lassign $box x0 y0 x1 y1
  result [expr {$inst ne "" && [near $y1 $core_y1 0.5] && $x1 < $keepout_x0 && [$inst getOrient] eq "R0"}] "$name in row N, pins south"
}
lassign [macro_box u_slot] inst box
lassign $box x0 y0 x1 y1
result [expr {$inst ne "" && $y0 > $row_s_top && $y1 < $row_m_bottom}] "u_slot in band S"
set channel_x0 [lindex [lindex [macro_box u_cfg_shp] 1] 2]
set channel_x1 [lindex [lindex [macro_box u_bkt_p] 1] 0]
result [expr {$channel_x1 - $channel_x0 >= 120}] [format "south channel %.1f um wide" [expr {$channel_x1 - $channel_x0}]]

# Pins by edge, on Metal2 and Metal3
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [list [[$box getTechLayer] getName] {*}[box_um $box]] }
  }
  return {none 0 0 0 0}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  set west [near $x0 $die_x0 0.01]
  set east [near $x1 $die_x1 0.01]
  set south [near $y0 $die_y0 0.01]
  switch -glob $name {
    enq_* { set ok $west; set side west }
    gnt_* - hl_* { set ok [expr {$east && $y1 < $keepout_y0}]; set side "east below the keep-out" }
    clk - rst_n - rclk - rrst_n { set ok [expr {$south && $x0 > $channel_x0 && $x1 < $channel_x1}]; set side "south channel" }
    ring_* - scan_* { set ok $south; set side south }
    default { set ok 0; set side "no side" }
  }
  result [expr {$ok && $layer in {Metal2 Metal3}}] "pin $name on the $side ($layer [format %.1f,%.1f $x0 $y0])"
}

# Supplies: every supply pin on its net, and the grid whole down to the SRAMs. Cells are
# not legal yet at global placement, so their rails are judged by sign-off.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr floating }
  }
}
result [expr {$floating == 0}] "every supply pin on a supply net ($floating not)"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  result $whole "grid of $net whole and on every macro supply pin [expr {$whole ? "" : "($message)"}]"
}

# Signals on Metal2 to Metal5
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer > 0 && $max_layer <= $top_level}] "signal routing layers end at Metal5 (level $max_layer)"
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high; break }
  }
}
result [expr {$high == 0}] "no signal wire above Metal5 ($high nets)"

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$cell findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$cell findITerm A] }
      default { return "" }
    }
  }
  return ""
}
# Loads of a net, through buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]] || [string match scan_out_gate_* [$cell getName]]} {
      set out [[$cell findITerm X] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_of $out] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}
proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
set stitched [dict create]
set core_lengths {}
for {set index 0} {$index < 9} {incr index} {
  set expected [expr {$index < 8 ? "clk" : "rclk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set ending ""
  set broken ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} { set ending [$load getName] }
      } elseif {[[$load getMTerm] getName] eq "SCD" && [is_scan_flop [$load getInst]]} {
        if {$next ne ""} { set broken "fans out to two scan inputs" }
        set next [$load getInst]
      }
    }
    if {$ending ne "" || $next eq "" || $broken ne ""} break
    if {[dict exists $stitched $next]} { set broken "loops at [$next getName]"; break }
    dict set stitched $next $index
    incr length
    lappend clocks [clock_of $next]
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  result [expr {$broken eq "" && $ending ne "" && $length > 0}] "chain $index from scan_in to scan_out, $length flops $broken"
  result [expr {$clocks eq $expected}] "chain $index on $expected only ($clocks)"
  if {$length > 0} {
    set loads [loads_of [[$last findITerm Q] getNet]]
    set functional {}
    foreach load $loads {
      if {![string match *dbBTerm* $load]} { lappend functional [[$load getMTerm] getName] }
    }
    set sync_first [expr {$functional eq "D"}]
    result [expr {!$sync_first}] "chain $index does not end on a first stage ([$last getName])"
  }
  if {$index < 8} { lappend core_lengths $length }
}
result [expr {[dict size $stitched] == $scan_flops}] "every scan flop on a chain ([dict size $stitched] of $scan_flops)"
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
result [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "clk chains balanced within 10% ($shortest to $longest)"

# Shift enable reaches every scan flop
set enabled 0
set enable_net [[$block findBTerm scan_en] getNet]
foreach load [loads_of $enable_net] {
  if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE" && [is_scan_flop [$load getInst]]} { incr enabled }
}
result [expr {$enabled == $scan_flops}] "scan_en reaches every scan flop ($enabled of $scan_flops)"

puts $report "$failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
