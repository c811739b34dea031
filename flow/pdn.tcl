# Power grid: Metal1 rails, Metal5 stripes across the SRAMs' Metal4 supply pins,
# TopMetal1 and TopMetal2 straps, supply pins on TopMetal2
source [file dirname [info script]]/setup.tcl
load_stage scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes. The grid carries about 0.1 W over 6.8 mm2, 12 nA/um2. With every
# TopMetal2 strap a supply pin, the worst drop is along a Metal1 rail halfway between
# TopMetal1 stripes plus the via stacks under them:
#   rail: 12 nA/um2 x 3.78 um row = 46 nA/um; 0.135 ohm/sq / 0.44 um = 0.31 ohm/um;
#         46e-9 x 0.31 x 75.6^2 / 8 = 10 uV
#   TopMetal1 between TopMetal2 straps 75.6 um apart: 12 nA/um2 x 75.6 um = 0.92 uA/um;
#         0.021 ohm/sq / 4 um = 5.3 mohm/um; 0.92e-6 x 5.3e-3 x 75.6^2 / 8 = 3.5 uV
#   a Metal1 to TopMetal1 stack, four 20 ohm cut levels of two cuts: 3.5 uA x 45 ohm = 0.16 mV
# A SRAM draws its current over its Metal4 pins into Metal5 stripes 20 um apart, each
# crossing holding about twenty 20 ohm cuts (1 ohm); 5 mA spread over 40 crossings gives 0.1 mV.
# So the straps are sized for current density and the router, not for drop: far below the
# 36 mV (3%) that the specification allows.
# Metal5 runs along the Metal1 rails, so the core has no Metal5 stripes: they would
# block the rails' via stacks to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across the Metal4 supply pins, joined to the core's TopMetal1.
# At 20 um a VDD stripe crosses the 39 um periphery supply pins at least once.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
define_pdn_grid -name sram -macro -instances $srams -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Report
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
