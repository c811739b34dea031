# Liberty timing model of the final layout at one corner (VIEW_CORNER). Each corner is
# written in a session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output.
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
read_spef $build/final_$corner.spef

# The model leaves the port environment to the chip. The SDC's driving cells would go
# into every arc (0.22 ns of sg13g2_buf_4 on the clock port alone), and its output load
# would be counted twice in each clock-to-output table, once in the base delay and again
# at the chip's load. Neither set_drive nor the model writer takes them out, so both
# commands are skipped while the SDC is read.
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sdc_$command $command
}

write_timing_model -library_name shp_top_$corner $views/shp_top_$corner.lib
