# Floorplan: outline, keep-out, SRAM rows, pins and tracks
source [file dirname [info script]]/setup.tcl

# Netlist and views
read_technology
set handle [open $build/synth.v]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
close $handle
read_sram_lefs $srams
read_libraries
read_verilog $build/synth.v
link_design shp_top
set block [ord::get_db_block]

# ABC's fanout buffers go; placement repairs the nets it needs to
remove_buffers

# Measured area. Flops are counted as their scan twins, which the scan stage swaps in,
# so that the starting utilization holds once scan is in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    continue
  }
  set twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin ne "NULL"} { set master $twin }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Outline, fixed at RTL freeze. It was sized for 52% starting utilization, counted as
# (cells + macros) over (core - keep-out) at 1.2:1, and is now held as a figure, so that a
# later netlist change cannot move it. The plan's utilization is reported against it.
set keepout_width_share [expr {1.0 / 5}]
set keepout_height_share [expr {1.0 / 3}]
set site_width 0.48
set row_height 3.78
set core_width 2806.56
set core_height 2339.82
set plan_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height * (1 - $keepout_width_share * $keepout_height_share))}]
puts [format "starting utilization %.1f%% in the fixed outline" [expr {100 * $plan_utilization}]]

# Margins are whole numbers of tracks (0.48 across, 0.42 up) and of rows
set core_x0 20.16
set core_y0 22.68
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid: the platform's Metal1 to Metal5 tracks miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals on Metal2 to Metal5, kept with the database for the routers and the checks
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]

# Keep-out for the chip's PLL: north-east corner, a fifth of the width by a third of
# the height, on every layer. It runs on to the die edge so that no pin or wire passes
# between it and the outline.
set keepout_x0 [expr {$core_x1 - floor($core_width * $keepout_width_share / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y1 - floor($core_height * $keepout_height_share / $row_height) * $row_height}]
odb::dbBlockage_create $block [um $keepout_x0] [um $keepout_y0] [um $die_x1] [um $die_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um $keepout_x0] [um $keepout_y0] [um $die_x1] [um $die_y1]
}

# SRAM rows. Every signal pin of a macro is on its bottom edge, so R0 faces the pins
# south and MX faces them north.
set gap 20.0
set halo 20.0
proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
proc place_row {names x y orientation {gap ""}} {
  if {$gap eq ""} { set gap $::gap }
  foreach name $names {
    lassign [macro_size $name] width height
    set x [expr {ceil($x / 0.48) * 0.48}]
    place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + $gap}]
  }
  return $x
}
proc row_width {names {gap ""}} {
  if {$gap eq ""} { set gap $::gap }
  set width [expr {$gap * ([llength $names] - 1)}]
  foreach name $names { set width [expr {$width + [lindex [macro_size $name] 0]}] }
  return $width
}
proc row_height {names} {
  set height 0
  foreach name $names { set height [expr {max($height, [lindex [macro_size $name] 1])}] }
  return $height
}
proc snap {value pitch} {
  return [expr {floor($value / $pitch) * $pitch}]
}

# Row S on the south edge, pins north, split by the channel for the south pins
set row_s_west {u_bkt_s u_cfg_shp}
set row_s_east {u_bkt_p u_cfg_aqm}
set channel_x0 [expr {$core_x0 + [row_width $row_s_west] + $gap}]
set channel_x1 [expr {$core_x1 - [row_width $row_s_east] - $gap}]
if {$channel_x1 - $channel_x0 < 120.0} {
  error "row S leaves a channel of [expr {$channel_x1 - $channel_x0}] um, under 120"
}
place_row $row_s_west $core_x0 $core_y0 MX
place_row $row_s_east [snap [expr {$channel_x1 + $gap - 0.48}] 0.48] $core_y0 MX

# Row N on the north edge west of the keep-out, pins south
set row_n {u_occ_c u_occ_l u_aqm_st}
if {$core_x0 + [row_width $row_n] + $halo > $keepout_x0} {
  error "row N runs into the keep-out"
}
set row_n_y [snap [expr {$core_y1 - [row_height $row_n]}] 0.42]
place_row $row_n $core_x0 $row_n_y R0

# Row M above band S, centred, pins south. Band S takes most of the height left
# between the rows, since it holds the wheel, buckets, DRR and AQM.
set row_m {u_link u_hlen u_dfc}
set row_s_top [expr {$core_y0 + [row_height [concat $row_s_west $row_s_east]]}]
set free_height [expr {$row_n_y - $row_s_top - [row_height $row_m]}]
set band_s_height [expr {0.6 * $free_height}]
set row_m_y [snap [expr {$row_s_top + $band_s_height}] 0.42]
# Row M stands between bands S and N, and Metal5, the only layer over a macro, runs
# east-west, so every net between the bands crosses the row between its macros or round
# its ends. 20 um gaps gave the router no capacity: 156 of the 159 crossing nets went
# round the ends, up to 3.4 mm out of their way. The gaps are 100 um, and a soft
# blockage keeps global placement out of them so that they stay open for wires.
set row_m_gap 100.0
set row_m_x [snap [expr {($core_x0 + $core_x1 - [row_width $row_m $row_m_gap]) / 2}] 0.48]
place_row $row_m $row_m_x $row_m_y R0 $row_m_gap
if {$row_m_y + [row_height $row_m] + $halo > $keepout_y0 && $row_m_x + [row_width $row_m $row_m_gap] > $keepout_x0} {
  error "row M runs into the keep-out"
}
for {set index 0} {$index < [llength $row_m] - 1} {incr index} {
  set west [[find_macro [lindex $row_m $index]] getBBox]
  set east [[find_macro [lindex $row_m [expr {$index + 1}]]] getBBox]
  set channel [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $channel setSoft
}

# Slot memory in band S under u_link, pins north toward the wheel logic
lassign [macro_size u_slot] slot_width slot_height
set slot_y [snap [expr {$row_s_top + 0.25 * $band_s_height}] 0.42]
place_macro -macro_name [[find_macro u_slot] getName] -location [list $row_m_x $slot_y] -orientation MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# No rows under the macros and their halos, or in the keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins by edge
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set band_s_y0 [expr {$row_s_top + $halo}]
set band_s_y1 [expr {$row_m_y - $halo}]
set enqueue [concat enq_valid enq_ready [bus enq_data 48]]
set grant [concat gnt_valid gnt_ready [bus gnt_data 32]]
set head_length [concat hl_valid [bus hl_data 32]]
set ring [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set scan [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
set clocks {rclk rrst_n clk rst_n}
set east_middle [expr {($band_s_y0 + $band_s_y1) / 2}]
set channel_middle [expr {($channel_x0 + $channel_x1) / 2}]
set_io_pin_constraint -group -order -pin_names $enqueue -region left:$band_s_y0-$band_s_y1
set_io_pin_constraint -group -order -pin_names $grant -region right:$east_middle-$band_s_y1
set_io_pin_constraint -group -order -pin_names $head_length -region right:$band_s_y0-$east_middle
set_io_pin_constraint -group -order -pin_names $ring -region bottom:$channel_x0-[expr {$channel_middle - 15}]
set_io_pin_constraint -group -order -pin_names $clocks -region bottom:[expr {$channel_middle - 15}]-[expr {$channel_middle + 15}]
set_io_pin_constraint -group -order -pin_names $scan -region bottom:[expr {$channel_middle + 15}]-$channel_x1
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um %.2f x %.2f" $die_x1 $die_y1]
puts $report [format "starting_utilization %.3f" $plan_utilization]
puts $report [format "keepout_um %.2f %.2f %.2f %.2f" $keepout_x0 $keepout_y0 $core_x1 $core_y1]
puts $report [format "channel_um %.2f %.2f" $channel_x0 $channel_x1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
  }
}
close $report

write_db $build/floorplan.odb
