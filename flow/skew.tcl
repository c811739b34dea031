# Useful skew on the close stage's last setup misses, then the final database, its DEF and
# SPEF. A register whose setup slack at the slow corner after the close stage is under the
# margin kept (a miss, or a pass by less than the margin) gets a delay cell on its clock pin
# when its hold checks, at both corners and on every input (D, SCD, SCE), and the paths that
# it launches have room for that delay. The cell is
# placed beside the register, and only the two clock nets that it splits are routed again.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl
load_stage close
set block [ord::get_db_block]

set scan_enable_free 1
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
dict for {corner scale} $corner_rc_scale {
  read_spef -corner $corner $build/close_$corner.spef
}

# Margins in ns: setup kept at the capture after the delay, hold kept at every input of
# the register at both corners, and setup kept on the paths that the register launches
set setup_margin 0.05
set hold_margin 0.05
set launch_margin 0.10
# Delay cells from the smallest; the clock tree's balance cells are of the same kind
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Names with bus brackets, as patterns
proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Worst hold slack over the register's data inputs, worst setup slack of what it
# launches, and setup slack at its D input (the scan and functional paths both, since
# scan_en is left free here)
proc register_slacks {reg} {
  set hold 1e9
  foreach pin_name {D SCD SCE} {
    set pin [get_pins -quiet [literal $reg/$pin_name]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} { set hold [expr {min($hold, $slack)}] }
  }
  set launch [get_property [get_pins [literal $reg/Q]] slack_max]
  if {$launch eq "INF"} { set launch 1e9 }
  set capture [get_property [get_pins [literal $reg/D]] slack_max]
  return [list $capture $hold $launch]
}

set log [open $reports/skew.txt w]
set misses {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin -scenes slow] {
  set pin [$end pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  puts $log [format "under margin %s %.3f" [get_full_name $pin] [ns [$end slack]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    puts $log "  not a register's data pin: left"
    continue
  }
  if {[[$inst findITerm D] getNet] eq "NULL"} {
    puts $log "  not a register's data pin: left"
    continue
  }
  if {[get_property $pin lib_pin_name] ne "D"} {
    puts $log "  not the D input: left"
    continue
  }
  lappend misses [get_full_name [get_cells -of_objects $pin]]
}
set misses [lsort -unique $misses]

# Hold misses left by the close stage, whose repair can report an endpoint mended that its
# extraction then misses (an SRAM data input at -0.016 ns, fast corner). On this extraction
# every endpoint under the floor gets a delay cell in front of it, or in front of its SRAM
# input buffer, whose net to the pin is held.
set hold_floor 0.02
set hold_misses {}
foreach scene {slow fast} {
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_floor -scenes $scene] {
    set pin [$end pin]
    puts $log [format "hold under floor %s %s %.3f" $scene [get_full_name $pin] [ns [$end slack]]]
    dict set hold_misses [get_full_name $pin] $pin
  }
}

# Edits happen inside one incremental global route, as in the close stage
set inserted {}
set hold_fixes {}
if {[llength $misses] || [dict size $hold_misses]} {
  remove_fillers
  global_route -start_incremental
  set cells_before [cell_state]
  set nets_before [net_state]
  set count 0
  foreach reg $misses {
    lassign [register_slacks $reg] capture hold launch
    puts $log [format "%s: setup %.3f, hold %.3f, launch %.3f" $reg $capture $hold $launch]
    set clock_pin [[sta::sta_to_db_inst [get_cells [literal $reg]]] findITerm CLK]
    set clock_net [$clock_pin getNet]
    set clock_name [$clock_net getName]
    lassign [$clock_pin getAvgXY] - x y
    set name skew_delay_$count
    set kept ""
    foreach cell $delay_cells {
      insert_buffer -buffer_cell $cell -net $clock_name -load_pins [get_pins [literal $reg/CLK]] \
        -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_clk
      # The register's clock net is now the cell's output, whatever the names given
      set new_net [$clock_pin getNet]
      set new_inst ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set new_inst [$iterm getInst] }
      }
      if {$new_net eq $clock_net || $new_inst eq ""} {
        error "no delay cell inserted on $reg/CLK"
      }
      set name [$new_inst getName]
      puts $log "  $cell inserted as $name, net [$new_net getName]"
      # Timed on the close stage's extraction: the two nets that the cell splits keep
      # their old wiring's parasitics until they are routed again
      lassign [register_slacks $reg] capture_new hold_new launch_new
      puts $log [format "  %s: setup %.3f, hold %.3f, launch %.3f" $cell $capture_new $hold_new $launch_new]
      set fits [expr {$hold_new >= $hold_margin && $launch_new >= $launch_margin}]
      if {$fits && $capture_new >= $setup_margin} {
        set kept $cell
        break
      }
      # Undo: the register back on its leaf net, and the cell and its net gone
      $clock_pin disconnect
      $clock_pin connect $clock_net
      odb::dbInst_destroy $new_inst
      odb::dbNet_destroy $new_net
      flush $log
      if {!$fits} break
    }
    if {$kept eq ""} {
      puts $log "  no delay cell fits: left"
      continue
    }
    lappend inserted [list $reg $kept $name]
    set name skew_delay_$count
    incr count
  }
  # Hold misses: the smallest delay cell that brings the endpoint to the margin and keeps
  # its setup margin
  set count 0
  dict for {end_name end_pin} $hold_misses {
    set load_pin $end_pin
    set end_net [sta::sta_to_db_net [get_nets -of_objects $end_pin]]
    if {[$end_net isDoNotTouch]} {
      foreach iterm [$end_net getITerms] {
        if {[$iterm isOutputSignal]} { set load_pin [sta::find_pin "[[$iterm getInst] getName]/A"] }
      }
    }
    set load_iterm [sta::sta_to_db_pin $load_pin]
    set load_net [$load_iterm getNet]
    lassign [$load_iterm getAvgXY] - x y
    set hold_before [get_property $end_pin slack_min]
    set setup_before [get_property $end_pin slack_max]
    puts $log [format "%s: hold %.3f, setup %.3f, cell before %s" $end_name $hold_before $setup_before [get_full_name $load_pin]]
    set kept ""
    foreach cell $delay_cells {
      set name hold_fix_$count
      insert_buffer -buffer_cell $cell -net [$load_net getName] -load_pins [list $load_pin] \
        -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_net
      set new_net [$load_iterm getNet]
      set new_inst ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set new_inst [$iterm getInst] }
      }
      if {$new_net eq $load_net || $new_inst eq ""} {
        error "no delay cell inserted before $end_name"
      }
      set hold_new [get_property $end_pin slack_min]
      set setup_new [get_property $end_pin slack_max]
      puts $log [format "  %s: hold %.3f, setup %.3f" $cell $hold_new $setup_new]
      if {$hold_new >= $hold_margin && $setup_new >= min($setup_margin, $setup_before)} {
        set kept $cell
        break
      }
      $load_iterm disconnect
      $load_iterm connect $load_net
      odb::dbInst_destroy $new_inst
      odb::dbNet_destroy $new_net
      flush $log
      if {$setup_new < $setup_margin} break
    }
    if {$kept eq ""} {
      puts $log "  no delay cell fits: left"
      continue
    }
    lappend hold_fixes [list $end_name $kept [$new_inst getName]]
    incr count
  }

  # Setup misses that no delay cell could take are sized on the same extraction. Sizing
  # keeps every wire, and the weak drivers that such paths can start from (route-11: a
  # size-1 flop on 0.222 pF, then a size-1 buffer on 0.236 pF) are what the close stage's
  # placement estimates hid.
  if {[llength $inserted] < [llength $misses]} {
    puts $log "sizing on the close extraction"
    flush $log
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_pin_swap -skip_gate_cloning
    foreach reg $misses {
      lassign [register_slacks $reg] capture hold launch
      puts $log [format "  %s: setup %.3f, hold %.3f, launch %.3f" $reg $capture $hold $launch]
    }
  }

  # Only the new and the resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set resized [expr {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]}]
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(skew_delay|hold_fix)_} $name] && !$resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts $log "legalization"
  flush $log
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [drop_touched_wires $cells_before $nets_before] changed_cells rerouted
  puts $log "routing"
  flush $log
  global_route -end_incremental -congestion_report_file $reports/skew_congestion.rpt
  lassign [route_changes skew] markers round
  puts $log "cells_changed $changed_cells"
  puts $log "nets_rerouted $rerouted"
  puts $log "router_markers $markers"
}
puts $log "delay_cells [llength $inserted]"
foreach item $inserted {
  puts $log "inserted [join $item { }]"
}
puts $log "hold_fix_cells [llength $hold_fixes]"
foreach item $hold_fixes {
  puts $log "hold fix [join $item { }]"
}
close $log

# The database and DEF are written before extraction, which drops the router's patches.
# The keep-out's routing obstructions stay in the database; the DEF for streaming goes without them.
write_db $build/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/final.def

# Functional view of the final layout
extract_corners final
set_case_analysis 0 [get_ports scan_en]
write_clock_report $reports/final_clock.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/final_hold_$corner.txt
}
foreach item $inserted {
  set reg [lindex $item 0]
  report_checks -scenes slow -path_delay max -to [get_pins [literal $reg/D]] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $reports/final_skew_paths.txt
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min -to [get_pins [literal $reg/D]] -format end -digits 3 >> $reports/final_skew_paths.txt
  }
}
set figures [open $reports/final_slack.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s_setup_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene max])}]]
  puts $figures [format "%s_setup_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $figures [format "%s_hold_wns_ns %.3f" $corner [expr {1e9 * min(0, [sta::worst_slack_scene $scene min])}]]
  puts $figures [format "%s_hold_tns_ns %.3f" $corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Worst SRAM input slew, over every corner loaded (the slow one binds)
set worst_slew 0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $figures [format "sram_input_slew_worst_ns %.3f %s" $worst_slew $worst_pin]
puts $figures "skew_delay_cells [llength $inserted]"
puts $figures "hold_fix_cells [llength $hold_fixes]"
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_parasitic_annotation -report_unannotated > $reports/final_annotation.txt
