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

# Register trees. Liberty's fanout limit of 8 holds on clock nets too.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 250 \
  -buf_list $tree_buffers -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load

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
lassign [[[$block findBTerm clk] getBBox] ll] pin_x pin_y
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

# Gated branches. The builder balances a clock gate's own small tree against the
# register tree only coarsely, and left the gated registers 0.2 ns early on the median
# and up to 0.5 ns early. A gate whose registers arrive early by more than 0.15 ns at
# the slow corner gets a delay cell in front of its clock pin, one per round.
set_propagated_clock [all_clocks]
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found [sta::find_pin "[$inst getName]/CLK"]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gate_delays 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival [dict get [clock_sinks] registers] clk slow]
  set early_gates {}
  foreach gate $gates {
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] && $target - [mean_arrival $sinks clk slow] > 0.15} { lappend early_gates $gate }
  }
  if {![llength $early_gates]} break
  foreach gate $early_gates {
    set clock_pin [$gate findITerm CLK]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [sta::find_net [[$clock_pin getNet] getName]] \
      -load_pins [list [sta::find_pin "[$gate getName]/CLK"]] \
      -buffer_name clk_gate_delay_$gate_delays -net_name clk_gate_delayed_$gate_delays
    incr gate_delays
  }
}
detailed_placement

# SRAM lead. The macros need about 0.85 ns of input hold at the slow corner, so their
# clock pins are reached about 0.6 ns before the registers. Delay cells go in front of
# whichever tree is early, one at a time, until the lead is within 0.1 ns.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sinks [clock_sinks]
proc sram_lead {} {
  return [expr {[mean_arrival [dict get $::sinks registers] clk slow] - [mean_arrival [dict get $::sinks srams] clk slow]}]
}
set target_lead 0.6
set lead_steps {}
set sram_entry $sram_root
for {set step 0} {$step < 12} {incr step} {
  set lead [sram_lead]
  lappend lead_steps [format %.3f $lead]
  if {abs($lead - $target_lead) <= 0.1} break
  set delay_sram [expr {$lead > $target_lead}]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {([$iterm getInst] eq $sram_entry) == $delay_sram} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [sta::find_net [$clock_net getName]] -load_pins $loads \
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
puts $lead_report "fanout_split_buffers $splits"
puts $lead_report "tree_buffers_moved $moved_buffers"
puts $lead_report "gate_delay_cells $gate_delays"
puts $lead_report "stray_leaf_buffers $stray_buffers"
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
optimize_mirroring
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
