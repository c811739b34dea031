# Extraction of the routed wires at both corners, as sign-off does it: the kit's OpenRCX
# rules, the cut resistances of the technology LEF (the platform's RC script sets them
# ten times lower for estimates), and the capacitance scaled to the corners' maximum and
# minimum RC. Writes NAME_slow.spef and NAME_fast.spef and reads each for its corner.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_rc_scale {slow 1.12 fast 0.88}

proc lef_cut_resistances {} {
  set handle [open $::platform/lef/sg13g2_tech.lef]
  set text [read $handle]
  close $handle
  set found {}
  foreach {- layer body} [regexp -all -inline {LAYER (\S+)\s+TYPE CUT ;(.*?)END \1} $text] {
    if {[regexp {RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} { dict set found $layer $ohms }
  }
  if {![dict size $found]} { error "no cut resistance in the technology LEF" }
  return $found
}

proc extract_corners {name} {
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  dict for {corner scale} $::corner_rc_scale {
    extract_parasitics -ext_model_file $::rcx_rules
    adjust_rc -gndc_factor $scale -cc_factor $scale
    write_spef $::build/${name}_$corner.spef
  }
  dict for {corner scale} $::corner_rc_scale {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}
