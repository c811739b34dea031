# Raw reset pins may reach only the synchronizers and the two handshake outputs.
# Usage: sta -exit tests/netlist/check_reset_fanout.tcl  (NETLIST in the environment)

set lib_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $env(NETLIST)
link_design shp_top

# allowed endpoints
set allowed {
  rst_n  {*rst_sync*meta*/D *enq_ready*/RESET_B *gnt_valid*/RESET_B}
  rrst_n {*rst_sync*meta*/D}
}

set failures 0
foreach {port patterns} $allowed {
  set endpoints [all_fanout -from [get_ports $port] -endpoints_only -flat]
  set count 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    incr count
    set ok 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set ok 1
      }
    }
    if {!$ok} {
      puts "RESET FANOUT FAIL: $port reaches $name"
      incr failures
    }
  }
  if {$count == 0} {
    puts "RESET FANOUT FAIL: $port reaches nothing"
    incr failures
  }
  puts "$port: $count endpoints"
}

if {$failures == 0} {
  puts "RESET FANOUT PASS"
} else {
  puts "RESET FANOUT FAIL: $failures endpoints"
  exit 1
}
