# Clock trees of clk and rclk, SRAM clocks ahead of the registers, then setup and hold repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
load_stage place

set scan_enable_free 1
set sdc [file dirname [info script]]/shp_func.sdc
read_sdc $sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins move to a net of their own, so that the register tree is built
# without them and they can be clocked ahead of it
set clock_net [[$block findBTerm clk] getNet]
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $sram_net
  }
}

# Clock buffers placed by hand. Nets and buffers get different names, since a SPEF
# reader drops a net that is named like an instance.
proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Clock wires are routed on Metal4 and Metal5, which have a quarter of the lower layers'
# resistance, so the tree is built for their RC
set_wire_rc -clock -layers {Metal4 Metal5}

# Clock gates beside their registers, so that each gated tree is short; the enables
# have the period to reach them. The registers of one gate are grouped by position, two
# registers joining a group when they lie within 100 um of each other on the same side of
# row M, and every group but the largest gets a copy of the gate. One gate driving groups
# far apart drives a long wire to its first tree buffer: on route-8 the gate of wheel
# slot 108, with groups 250 um apart, took 0.555 ns where a gate beside its registers
# takes 0.2 ns, and set the register skew.
set row_m_box [[find_macro u_link] getBBox]
set row_m_middle [expr {([$row_m_box yMin] + [$row_m_box yMax]) / 2}]
proc move_to_loads {inst net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
proc register_groups {iterms link} {
  set count [llength $iterms]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [[[lindex $iterms $i] getInst] getLocation] x y
    lappend places [list $x $y [expr {$y > $::row_m_middle}]]
    set leader($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $places $i] xi yi side_i
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $places $j] xj yj side_j
      if {$side_i != $side_j || abs($xi - $xj) + abs($yi - $yj) > $link} continue
      set a $i
      while {$leader($a) != $a} { set a $leader($a) }
      set b $j
      while {$leader($b) != $b} { set b $leader($b) }
      if {$a != $b} { set leader([expr {max($a, $b)}]) [expr {min($a, $b)}] }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {$leader($a) != $a} { set a $leader($a) }
    dict lappend groups $a [lindex $iterms $i]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}
set gate_clones 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set groups [register_groups $loads [um 100]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$copy]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [new_clock_net [$gated getName]_clone$copy]
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setPlacementStatus PLACED
    move_to_loads $clone $clone_net
    incr gate_clones
  }
  move_to_loads $inst $gated
}
global_connect
detailed_placement

# Register trunk. A root beside the clock pin feeds one sub-root for each region of the
# floorplan, so that no branch of the builder's trees crosses a macro row: band S west and
# east, band N (reached over row M), the wheel's registers and the wheel's slot clock gates.
# The clock gates of other units get sub-roots of their own in each band, because a gated
# branch arrives late by the gate's delay when it hangs off a register branch. The
# sub-roots are balanced below, once the builder has made their trees.
set band_s_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_sram_root"} {
    lassign [[$iterm getInst] getLocation] x y
    if {$y < $row_m_middle && ![string match u_wheel.* [[$iterm getInst] getName]]} { lappend band_s_sinks $x }
  }
}
set split_x [lindex [lsort -integer $band_s_sinks] [expr {[llength $band_s_sinks] / 2}]]

proc tap_of {inst} {
  set gate [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
  lassign [$inst getLocation] x y
  if {[string match u_wheel.* [$inst getName]]} {
    return [expr {$gate ? "wheel_gates" : "wheel"}]
  }
  if {$y > $::row_m_middle} {
    return [expr {$gate ? "north_gates" : "north"}]
  }
  if {$gate} { return south_gates }
  return [expr {$x < $::split_x ? "south_west" : "south_east"}]
}

set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_sram_root"} continue
  dict lappend tap_sinks [tap_of [$iterm getInst]] $iterm
}

lassign [[[$block findBTerm clk] getBBox] ll] pin_x pin_y
set trunk_net [new_clock_net clk_trunk]
set register_root [clock_buffer clk_root sg13g2_buf_16 $pin_x [expr {$pin_y + [um 60]}] $clock_net $trunk_net]
set taps {}
dict for {tap iterms} $tap_sinks {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tap_net [new_clock_net clk_tap_$tap]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  # Band N is fed over row M from a repeater just south of it
  set input $trunk_net
  if {$y > $row_m_middle} {
    set repeater_net [new_clock_net clk_trunk_$tap]
    clock_buffer clk_trunk_$tap sg13g2_buf_16 $x [expr {[$row_m_box yMin] - [um 40]}] $trunk_net $repeater_net
    set input $repeater_net
  }
  set master [expr {[llength $iterms] > 200 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  dict set taps $tap [clock_buffer clk_tap_$tap $master $x $y $input $tap_net]
  puts [format "clock sub-root %-12s %5d sinks at %.0f %.0f um" $tap [llength $iterms] [to_um $x] [to_um $y]]
}

# Trees under every sub-root and under every clock gate. Liberty's fanout limit of 8
# holds on clock nets too.
set tree_nets [list [[[$block findBTerm rclk] getNet] getName]]
foreach tap [dict keys $taps] { lappend tree_nets clk_tap_$tap }
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 250 -buf_list $tree_buffers -root_buf sg13g2_buf_16 -repair_clock_nets \
  -dont_use_dummy_load

# The builder moves buffers that fall on a macro to the macro's far edge, up to 400 um
# from their loads, which costs about 1 ns at global route. Each tree buffer goes back to
# the middle of the pins it connects, and legalization then takes it to the nearest rows.
proc pin_centroid {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {!([$iterm isInputSignal] || [$iterm isOutputSignal]) || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set moved_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf|wire)} [$inst getName]]} continue
    set centroid [pin_centroid $inst]
    if {$centroid eq ""} continue
    lassign $centroid x y
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) > [um 50]} {
      $inst setLocation $x $y
      if {$pass == 0} { incr moved_buffers }
    }
  }
}
detailed_placement

# SRAM tree, built by hand since it has only 20 sinks over the whole die: a buffer
# beside each macro's clock pins, one for each macro row and a root beside the clock pin.
# Nets and buffers get different names, since a SPEF reader drops a net that is named
# like an instance.
set sram_root [clock_buffer clk_sram_root sg13g2_buf_16 $pin_x [expr {$pin_y + [um 30]}] $clock_net $sram_net]
set sram_rows {
  south {u_bkt_s u_cfg_shp u_bkt_p u_cfg_aqm}
  middle {u_link u_hlen u_dfc u_slot}
  north {u_occ_c u_occ_l u_aqm_st}
}
dict for {row names} $sram_rows {
  set row_net [new_clock_net clk_sram_row_$row]
  set leaves {}
  foreach name $names {
    set macro [find_macro $name]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq $sram_net} { lappend pins $iterm }
    }
    set xs {}
    foreach iterm $pins {
      set pin_box [$iterm getBBox]
      lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    # Pins face south in R0 and north in MX; the buffer stands just outside the halo
    set box [$macro getBBox]
    set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + [um 25] : [$box yMin] - [um 25]}]
    set leaf_net [new_clock_net clk_sram_leaf_$name]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaves [clock_buffer clk_sram_$name sg13g2_buf_8 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y $row_net $leaf_net]
  }
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  clock_buffer clk_sram_${row}_row sg13g2_buf_16 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $sram_net $row_net
}
repair_clock_nets

# Clock nets over the fanout limit. On a small gated tree the builder leaves branch
# points unbuffered and its root can drive 16 leaf buffers, so such loads are split by
# position into groups of at most 8, each behind a buffer of its own.
set splits 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] && ![string match clk_* [$inst getName]] && $master ne "sg13g2_slgcp_1"} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list [$box xMin] [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] { lappend pins [lindex $load 1] }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $pins \
        -buffer_name clk_split_$splits -net_name clk_split_$splits
      incr splits
    }
  }
}

# Registers on branch nets. The builder hangs a register that no cluster took on the
# net that feeds the leaf buffers, one buffer level early (route-9: u_wheel.occ_q[20]
# 0.166 ns ahead of the search loop's mean). Each such register moves to the nearest
# leaf of that net with room under the fanout limit, or else behind a buffer of the
# leaves' kind placed beside it.
set branch_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] && [llength $leaves]} {
    lappend branch_registers [list $net $registers $leaves]
  }
}
proc leaf_loads {leaf} {
  set count 0
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set branch_moves 0
set branch_buffers 0
foreach entry $branch_registers {
  lassign $entry net registers leaves
  set unplaced {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      if {[leaf_loads $leaf] >= 8} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      lappend unplaced $iterm
      continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm X] getNet]
    incr branch_moves
  }
  if {![llength $unplaced]} continue
  set pins {}
  set xs {}
  set ys {}
  foreach iterm $unplaced {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/CLK"]
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set master [[[lindex $leaves 0] getMaster] getName]
  insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
    -buffer_name clk_branch_$branch_buffers -net_name clk_branch_$branch_buffers
  foreach iterm [[[lindex $unplaced 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr branch_buffers
}

# Stray leaf registers. A leaf of a small gated tree can take a register hundreds of
# microns from the rest, which the router then takes round a macro (0.41 pF and 518 ps
# of clock slew at the typical corner on one leaf). Registers more than 400 um from
# their leaf buffer get a buffer of their own beside them.
set stray_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x0 y0
  set far {}
  set far_iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > [um 400]} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      lappend far_iterms $iterm
    }
  }
  if {![llength $far]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $far \
    -buffer_name clk_stray_$stray_buffers -net_name clk_stray_$stray_buffers
  foreach iterm [[[lindex $far_iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set stray [$iterm getInst] }
  }
  set xs {}
  set ys {}
  foreach iterm [[[$stray findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $stray setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr stray_buffers
}
detailed_placement

# Gated branches. Under one sub-root the gates' own trees differ by up to 0.3 ns, since
# they drive 1 to 100 registers, so each gate whose registers arrive early against the
# latest gate of its sub-root gets delay cells in front of its clock pin.
set_propagated_clock [all_clocks]
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend found [sta::find_pin "[$inst getName]/CLK"]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      lappend found {*}[branch_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[branch_registers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc branch_gates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[branch_gates [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
proc delay_pin {inst pin cell name} {
  insert_buffer -buffer_cell $cell -net [sta::find_net [[[$inst findITerm $pin] getNet] getName]] \
    -load_pins [list [sta::find_pin "[$inst getName]/$pin"]] -buffer_name $name -net_name ${name}_net
}
set gate_delays 0
dict for {tap buffer} $taps {
  if {![string match *_gates $tap]} continue
  set gates [branch_gates [[$buffer findITerm X] getNet]]
  set target ""
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach gate $gates {
      dict set means $gate [mean_arrival [branch_registers [[$gate findITerm GCLK] getNet]] clk slow]
    }
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set added 0
    dict for {gate mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap < 0.07} continue
      delay_pin $gate CLK [expr {$gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}] clk_gate_delay_$gate_delays
      incr gate_delays
      incr added
    }
    if {!$added} break
  }
}
detailed_placement

# Sub-root balance. The registers behind each sub-root, counted through its buffers and
# clock gates, should arrive with those of the latest one, so early sub-roots get delay
# cells in front of them, a coarse or a fine step a round.
set balance_cells 0
set target ""
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {tap buffer} $taps {
    dict set means $tap [mean_arrival [branch_registers [[$buffer findITerm X] getNet]] clk slow]
  }
  puts "sub-root means, round $round: $means"
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  set added 0
  dict for {tap mean} $means {
    set gap [expr {$target - $mean}]
    if {$gap < 0.07} continue
    set buffer [dict get $taps $tap]
    delay_pin $buffer A [expr {$gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}] clk_balance_$balance_cells
    incr balance_cells
    incr added
  }
  if {!$added} break
}
detailed_placement

# SRAM leaves. Row N's macros are 1.6 mm from the clock pin and row S's beside it, so
# every leaf that is early against the latest macro gets delay cells in front of it.
set sram_delays 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set sram_means {}
  dict for {row names} $sram_rows {
    foreach name $names {
      set leaf [$block findInst clk_sram_$name]
      set pins {}
      foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
      }
      dict set sram_means $leaf [mean_arrival $pins clk slow]
    }
  }
  if {$round == 0} { set sram_target [tcl::mathfunc::max {*}[dict values $sram_means]] }
  set added 0
  dict for {leaf mean} $sram_means {
    set gap [expr {$sram_target - $mean}]
    if {$gap < 0.07} continue
    delay_pin $leaf A [expr {$gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}] clk_sram_delay_$sram_delays
    incr sram_delays
    incr added
  }
  if {!$added} break
}
detailed_placement

# SRAM lead. The macros need about 0.85 ns of input hold at the slow corner, so their
# clock pins are reached about 0.6 ns before the registers. Delay cells go in front of
# whichever tree is early, one at a time, until the lead is within 0.05 ns of 0.65 ns,
# because routing takes about 0.05 ns of it back.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sinks [clock_sinks]
proc sram_lead {} {
  return [expr {[mean_arrival [dict get $::sinks registers] clk slow] - [mean_arrival [dict get $::sinks srams] clk slow]}]
}
set target_lead 0.65
set lead_steps {}
set sram_entry $sram_root
for {set step 0} {$step < 12} {incr step} {
  set lead [sram_lead]
  lappend lead_steps [format %.3f $lead]
  if {abs($lead - $target_lead) <= 0.05} break
  set delay_sram [expr {$lead > $target_lead}]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {([$iterm getInst] eq $sram_entry) == $delay_sram} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set cell [expr {abs($lead - $target_lead) > 0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -buffer_cell $cell -net [sta::find_net [$clock_net getName]] -load_pins $loads \
    -buffer_name clk_delay_$step -net_name clk_delayed_$step
  if {$delay_sram} {
    foreach iterm [[[$sram_entry findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set sram_entry [$iterm getInst] }
    }
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
write_clock_report $reports/cts_tree.txt
set lead_report [open $reports/cts_lead.txt w]
puts $lead_report "sram_lead_steps_ns $lead_steps"
puts $lead_report "clock_gate_clones $gate_clones"
puts $lead_report "sram_leaf_delay_cells $sram_delays"
puts $lead_report "sub_root_balance_cells $balance_cells"
puts $lead_report "sub_root_means_ns $means"
puts $lead_report "fanout_split_buffers $splits"
puts $lead_report "tree_buffers_moved $moved_buffers"
puts $lead_report "gate_delay_cells $gate_delays"
puts $lead_report "stray_leaf_buffers $stray_buffers"
puts $lead_report "branch_registers_moved $branch_moves"
puts $lead_report "branch_register_buffers $branch_buffers"
close $lead_report

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc

# Setup, then hold. scan_en is still free, so the shift paths get hold repair too.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
puts "cells mirrored: [mirror_cells]"
check_placement -verbose
global_connect

# Reports, functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_clock_report $reports/cts_clock.txt $hold_buffers
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/cts_hold_$corner.txt
  report_checks -scenes $corner -path_delay min -to [get_pins -of_objects [get_cells *u_macro] -filter "direction==input"] \
    -digits 3 > $reports/cts_sram_hold_$corner.txt
}
set figures [open $reports/cts_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_setup_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
  puts $figures [format "%s_hold_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts $figures "hold_buffers $hold_buffers"
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

write_db $build/cts.odb
