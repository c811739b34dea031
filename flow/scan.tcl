# Scan flops, swapped in before the power grid: IHP's scan_replace crashes after it
source [file dirname [info script]]/setup.tcl
load_stage floorplan

scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops } elseif {[string match sg13g2_df* $name]} { incr flops }
}
set report [open $reports/scan.txt w]
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $flops"
close $report

write_db $build/scan.odb
