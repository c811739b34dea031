# Spare cells for a functional ECO, spread over the wheel after global placement.
# A group is one scan flop, NAND2, NOR2, MUX2 and inverter with its own tie cells.
# Gates and ties are dont_touch, so that repair keeps them and repair_tie_fanout leaves
# their ties alone. Flops stay free: a dont_touch flop stops the clock tree builder.
# global_connect skips dont_touch cells, so their supplies are joined first.

set block [ord::get_db_block]
set spare_masters {
  flop sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  mux2 sg13g2_mux2_1
  inv sg13g2_inv_1
}

# About 1% of the standard cells
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cell_count }
}
set group_count [expr {int(ceil(0.01 * $cell_count / [dict size $spare_masters]))}]

# Wheel area: the middle 80% of its cells in x and in y
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_wheel.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
proc share {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set wheel_x0 [share $xs 0.1]
set wheel_x1 [share $xs 0.9]
set wheel_y0 [share $ys 0.1]
set wheel_y1 [share $ys 0.9]

# Groups on a grid of about the wheel's aspect
set aspect [expr {double($wheel_x1 - $wheel_x0) / max(1, $wheel_y1 - $wheel_y0)}]
set columns [expr {max(1, int(round(sqrt($group_count * $aspect))))}]
set rows [expr {int(ceil(double($group_count) / $columns))}]

set clock_net [[$block findBTerm clk] getNet]
set db [ord::get_db]
proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# One group of spares, with its own ties, at x y
set held {}
proc spare_group {group masters x y} {
  set low [odb::dbNet_create $::block spare_${group}_low]
  set high [odb::dbNet_create $::block spare_${group}_high]
  set tie_low [new_inst sg13g2_tielo spare_${group}_tielo $x $y]
  set tie_high [new_inst sg13g2_tiehi spare_${group}_tiehi $x $y]
  [$tie_low findITerm L_LO] connect $low
  [$tie_high findITerm L_HI] connect $high
  lappend ::held $tie_low $tie_high $low $high
  dict for {kind master} $masters {
    set inst [new_inst $master spare_${group}_$kind $x $y]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $::clock_net }
        RESET_B { $iterm connect $high }
        SCD - SCE {}
        default { $iterm connect $low }
      }
    }
    if {$kind ne "flop"} { lappend ::held $inst }
  }
}

for {set group 0} {$group < $group_count} {incr group} {
  set column [expr {$group % $columns}]
  set row [expr {$group / $columns}]
  set x [expr {$wheel_x0 + round(($column + 0.5) * ($wheel_x1 - $wheel_x0) / $columns)}]
  set y [expr {$wheel_y0 + round(($row + 0.5) * ($wheel_y1 - $wheel_y0) / $rows)}]
  spare_group $group $spare_masters $x $y
}

# Strong groups beside the registers that a change to the wheel's insertion reaches: the
# decision's slot offset, lane E's valid and flow, the link read address, the link update
# and slot T's entry. Selects there fan out to a dozen multiplexers and lie on the search
# loop, which size-1 gates cannot drive in time.
set strong_masters {
  flop sg13g2_sdfrbpq_1
  mux2a sg13g2_mux2_2
  mux2b sg13g2_mux2_2
  nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2
  inv sg13g2_inv_2
  buf sg13g2_buf_4
}
set strong_registers {ins_d_offset* ins_e_valid* ins_e_flow* u_wheel.link_rd_addr_q* u_wheel.lu1_q* u_wheel.ent_t_q*}
set strong_groups 0
foreach pattern $strong_registers {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { error "no registers match $pattern for the strong spares" }
  spare_group [expr {$group_count + $strong_groups}] $strong_masters \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr strong_groups
}
global_connect
foreach item $held { $item setDoNotTouch 1 }

set report [open $reports/spares.txt w]
puts $report "spare_groups $group_count"
puts $report "spare_cells [expr {$group_count * [dict size $spare_masters]}]"
puts $report "strong_spare_groups $strong_groups"
puts $report "strong_spare_cells [expr {$strong_groups * [dict size $strong_masters]}]"
puts $report [format "spare_area_um %.1f %.1f %.1f %.1f" [to_um $wheel_x0] [to_um $wheel_y0] [to_um $wheel_x1] [to_um $wheel_y1]]
close $report
