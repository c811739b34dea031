# Scan stitching by location: chains 0 to 7 on clk, chain 8 on rclk.
# execute_dft_plan mixes clocks in a chain and may end one on a synchronizer's first
# stage, so the chains are built here from the placed flops.

set block [ord::get_db_block]
set core_chains {0 1 2 3 4 5 6 7}
set ring_chains {8}

# Clock port that reaches a pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$inst findITerm A] }
      default { error "clock of [[$iterm getInst] getName] comes from [$inst getName], which is no gate or buffer" }
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list [to_um $x] [to_um $y]]
}

# The one flop that a flop's output feeds, at its D pin, or none. Such a pair (a
# synchronizer's two stages) stays together in a chain, first stage first, so that the
# first stage still feeds its second stage and nothing else.
proc only_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
    return ""
  }
  return [$load getInst]
}

# Scan flops by clock
set flops [dict create clk {} rclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', not clk or rclk"
  }
  dict lappend flops $clock $inst
}

# Units: a flop, or a first stage with the stage it feeds
proc units {insts} {
  set follows [dict create]
  set led [dict create]
  foreach inst $insts {
    set next [only_successor $inst]
    if {$next ne "" && $next in $insts && ![dict exists $led $next]} {
      dict set follows $inst $next
      dict set led $next 1
    }
  }
  set result {}
  foreach inst $insts {
    if {[dict exists $led $inst]} continue
    set unit [list $inst]
    while {[dict exists $follows [lindex $unit end]]} {
      lappend unit [dict get $follows [lindex $unit end]]
    }
    lappend result $unit
  }
  return $result
}

# Serpentine order over bands 60 um tall, so that each chain cut from it is compact
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [flop_location [lindex $unit 0]] x y
    set band [expr {int($y / 60.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  # lsort is stable: sort by position along the band, then by band
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut the ordered units into chains of nearly equal length
proc cut {units count} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$index < $count && $done >= $total * $index / $count} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: the port leaves its tie and joins the chain's last output
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set iterms [$old getITerms]
    if {![llength [$old getBTerms]] && [llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        set old NULL
      }
    }
    # A tie that drives other pins stays, and its net loses the port's name, which a
    # written netlist would otherwise join to the port
    if {$old ne "NULL" && [$old getName] eq $name} {
      $old rename "[string map {[ _ ] {}} $name]_tie"
    }
  }
  $bterm connect $net
}

proc stitch {index chain} {
  set enable [port_net scan_en]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The chain's output is gated by scan_en, so that scan_out stays low in functional
  # mode as it did before insertion and the port does not toggle with the last flop
  set last [lindex $chain end]
  set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  set gated [odb::dbNet_create [ord::get_db_block] "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  drive_port "scan_out\[$index\]" $gated
}

set report [open $reports/scan_chains.txt w]
foreach {clock indices} [list clk $core_chains rclk $ring_chains] {
  set chains [cut [serpentine [units [dict get $flops $clock]]] [llength $indices]]
  foreach index $indices chain $chains {
    stitch $index $chain
    puts $report "chain $index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  }
}
close $report
