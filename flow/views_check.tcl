# Hand-off SDC of one mode (VIEW_MODE) read in plain OpenSTA at one corner (VIEW_CORNER),
# with nothing but the kit's Liberty and the views in VIEW_DIR. Any error or warning
# while the SDC and SPEF are read fails the check.
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# Corner names as the flow uses them
set handle [open [file dirname [info script]]/setup.tcl]
regexp {set corner_views \{(.*?)\n\}} [read $handle] -> corner_views
close $handle
lassign [dict get $corner_views $corner] cell_corner sram_corner

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(VIEW_MACROS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_verilog $views/shp_top.v
link_design shp_top

proc quiet {step args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    puts "FAIL: $step: $message"
    exit 1
  }
  if {[regexp -line {^.*(Warning|Error).*$} $output line]} {
    puts "FAIL: $step: $line"
    exit 1
  }
}
quiet "read_sdc" read_sdc $views/shp_top_$mode.sdc
quiet "read_spef" read_spef $views/shp_top_$corner.spef

# Clocks and port delays as read
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {$clocks ne {clk rclk}} {
  puts "FAIL: clocks $clocks"
  exit 1
}
report_clock_properties
report_parasitic_annotation
check_setup -verbose

# Figures to hold against the flow's own report of the same mode and corner
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "summary %s %s: setup %.3f ns, TNS %.3f ns, %d endpoints failing; hold %.3f ns, %d endpoints failing" \
  $mode $corner $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  $hold [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -format full -digits 3
report_checks -path_delay min -format full -digits 3
puts "PASS: $mode $corner"
