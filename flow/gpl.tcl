# Global placement, spare cells and scan stitching
source [file dirname [info script]]/setup.tcl
load_stage pdn
read_sdc [file dirname [info script]]/shp_func.sdc

global_placement -density 0.6 -routability_driven -timing_driven
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/stitch.tcl

# Supplies of the cells added here
global_connect

# Report
report_design_area
write_db $build/gpl.odb
