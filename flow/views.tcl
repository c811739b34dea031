# Hand-off views of the final layout: abstract LEF, netlist, SDC, and the Liberty timing
# model of one corner (VIEW_CORNER). Each corner's model is written in a session of its
# own, because with several corners loaded the fast model takes the slow clock-to-output.
source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_db $build/final.odb
lassign [dict get $corner_views $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [block_masters] {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
read_spef $build/final_$corner.spef

# The model is written without the ports' driving cell, which it would otherwise count
# into every arc; the integrating level sets its own drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name shp_top_$corner $views/shp_top_$corner.lib

# Views that do not depend on the corner come with the slow one
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/shp_top.lef
  write_verilog $views/shp_top.v
  write_sdc $views/shp_top_func.sdc
  file copy -force $build/final_slow.spef $views/shp_top_slow.spef
  file copy -force $build/final_fast.spef $views/shp_top_fast.spef
  file copy -force $build/final.gds $views/shp_top.gds
}
