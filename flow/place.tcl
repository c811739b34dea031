# Electrical and setup repair, detailed placement and the first timing report
source [file dirname [info script]]/setup.tcl
load_stage gpl

# scan_en stays free here, so that its net is buffered like any other
set scan_enable_free 1
read_sdc [file dirname [info script]]/shp_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Ties beside their loads
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# A buffer at every port. buffer_ports skips scan_mode, which is held by case analysis.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[[ord::get_db_block] findBTerm scan_mode] getNet] getName]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Read capture. Every SRAM read port is captured by a register beside the macro's pins,
# with at most one bypass multiplexer in front of it, because read data leaves a macro
# only about 1.2 ns before the edge. The placer may leave such a register hundreds of
# microns away, which breaks the output pin's capacitance limit, so each one and its
# multiplexer go to their pin, just outside the halo; legalization spreads them.
set block [ord::get_db_block]
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set load [only_load [$iterm getNet]]
    if {$load eq ""} continue
    set cells [list [$load getInst]]
    if {![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      set output [[$load getInst] findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [only_load [$output getNet]]
      if {$next eq "" || ![string match sg13g2_sdf* [[[$next getInst] getMaster] getName]]} continue
      lappend cells [$next getInst]
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + [um 22] : [$box yMin] - [um 26]}]
    foreach cell $cells {
      $cell setLocation $x $y
      incr captured
    }
  }
}
puts "read capture cells moved to their pins: $captured"

# SRAM inputs. Every macro input with a logic driver gets a buffer beside its pin, and
# the short net from buffer to pin is dont_touch, so that no later repair or reroute can
# bring a long wire to the pin: the macros allow only 0.595 ns of slew at the slow
# corner. Repair works on the buffers' input nets, hold buffers among them, and may size
# the buffer but cannot remove it while its output net is held.
set sram_input_buffers 0
set held {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
    }
    if {$driver eq "" || [string match sg13g2_tie* $driver]} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + [um 30] : [$box yMin] - [um 34]}]
    set pin_net [odb::dbNet_create $block sram_in_$sram_input_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] sram_in_buffer_$sram_input_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    lappend held $pin_net
    incr sram_input_buffers
  }
}
puts "SRAM input buffers: $sram_input_buffers"

global_connect
foreach net $held { $net setDoNotTouch 1 }

# Slew, capacitance and fanout, then legal places
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at both corners with ideal clocks. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
puts "cells mirrored: [mirror_cells]"
check_placement -verbose

# Supplies of the cells added here
global_connect

# Reports: functional mode, slow corner, ideal clocks
# Shift held off again, as in sign-off's functional mode.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.txt
report_checks -scenes slow -path_delay max -format end -group_path_count 200 > $reports/place_setup_ends.txt
set slow [sta::find_scene slow]
set figures [open $reports/place_slack.txt w]
puts $figures [format "setup_wns_ns %.3f" [expr {1e9 * min(0, [sta::worst_slack_scene $slow max])}]]
puts $figures [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $figures [format "setup_worst_slack_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
close $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

write_db $build/place.odb
