# Views and run settings shared by the OpenROAD stages

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# Corners: standard cells and SRAMs characterised at different fast temperatures
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_technology {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
}

# SRAMs are taken from the kit's SRAM folder, views of one release for every macro
proc read_sram_lefs {masters} {
  foreach master $masters {
    read_lef $::sram_dir/lef/$master.lef
  }
}

proc block_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend masters [$master getName] }
    }
  }
  return [lsort -unique $masters]
}

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_views]
  dict for {corner names} $::corner_views {
    lassign $names cell_corner sram_corner
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master [block_masters] {
      read_liberty -corner $corner $::sram_dir/lib/${master}_$sram_corner.lib
    }
  }
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_libraries
  set_parasitics
}

# The platform's per-layer RC, with signals on Metal2 to Metal5
proc set_parasitics {} {
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source $::platform/setRC.tcl
}

# Macros by instance name; the netlist writes the hierarchy with '.' or '/'
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
