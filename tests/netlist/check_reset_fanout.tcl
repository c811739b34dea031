# Raw reset pins may reach only the synchronizers and the two handshake outputs.
# Usage: NETLIST=build/shp/synth.v sta -no_splash -exit tests/netlist/check_reset_fanout.tcl

set lib_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
               RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $env(NETLIST)
link_design shp_top

# functional mode: the scan bypass of the synchronizers is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# allowed endpoints
set allowed {
  rst_n  {*rst_sync*meta*/D *enq_ready*/RESET_B *gnt_valid*/RESET_B}
  rrst_n {*rst_sync*meta*/D}
}

set failures 0
foreach {port patterns} $allowed {
  set reached [get_fanout -from [get_ports $port] -flat -trace_arcs enabled]
  set registers 0
  foreach pin $reached {
    set name [get_full_name $pin]
    set cell [[[$pin instance] cell] name]
    if {[string match RM_IHPSG13_* $cell]} {
      puts "RESET FANOUT FAIL: $port reaches SRAM pin $name"
      incr failures
      continue
    }
    if {![string match sg13g2_*df* $cell]} {
      continue
    }
    incr registers
    set ok 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set ok 1
      }
    }
    if {!$ok} {
      puts "RESET FANOUT FAIL: $port reaches $name ($cell)"
      incr failures
    }
  }
  if {$registers == 0} {
    puts "RESET FANOUT FAIL: $port reaches no register"
    incr failures
  }
  puts "$port: [llength $reached] pins, $registers register pins"
}

if {$failures == 0} {
  puts "RESET FANOUT PASS"
} else {
  puts "RESET FANOUT FAIL: $failures pins"
  exit 1
}
