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

# Slew, capacitance and fanout, then legal places
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at both corners with ideal clocks. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
optimize_mirroring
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
