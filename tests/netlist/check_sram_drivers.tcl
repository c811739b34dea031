# No SRAM input may be reached from a flip-flop with an asynchronous reset.
# Usage: NETLIST=build/shp/synth.v sta -no_splash -exit tests/netlist/check_sram_drivers.tcl

set lib_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $env(NETLIST)
link_design shp_top

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# A core reset that moves a macro's enable or address inside its setup and hold window
# can damage a stored word, so every flip-flop in the fan-in of a macro input must hold
# its reset pin at a tie cell.
set macro_pins 0
set macros {}
set checked {}
set failures 0
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_name [$inst liberty_cell]]]} continue
  dict set macros [get_full_name $inst] 1
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    incr macro_pins
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
      set driver [$start instance]
      if {$driver eq "NULL"} continue
      set name [get_full_name $driver]
      if {[dict exists $checked $name]} continue
      if {![string match sg13g2_*df* [get_name [$driver liberty_cell]]]} continue
      dict set checked $name 1
      set reset [get_pins -quiet $name/RESET_B]
      if {$reset eq ""} continue
      set tie [get_pins -quiet -of_objects [get_nets -of_objects $reset] -filter "direction==output"]
      if {[llength $tie] == 1 && [string match sg13g2_tiehi* [get_name [[[lindex $tie 0] instance] liberty_cell]]]} continue
      puts "SRAM DRIVERS FAIL: $name reaches [get_full_name $pin] and has an asynchronous reset"
      incr failures
    }
  }
}

puts "[dict size $macros] macros, $macro_pins input pins, [dict size $checked] flip-flops in their fan-in"
if {[dict size $macros] != 11 || [dict size $checked] == 0} {
  puts "SRAM DRIVERS FAIL: expected 11 macros and their driving flip-flops"
  exit 1
}
if {$failures == 0} {
  puts "SRAM DRIVERS PASS"
} else {
  puts "SRAM DRIVERS FAIL: $failures flip-flops"
  exit 1
}
