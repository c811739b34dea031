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

# Mirroring for wire length, in place of optimize_mirroring. The tool takes nets of equal
# length in the order of their heap addresses, which differ between runs, so two builds
# mirrored 21,316 and 21,317 cells at the clock tree stage. This is the same greedy pass
# with nets of equal length taken in net id order. Returns the number of cells mirrored.
proc mirror_cells {} {
  set block [ord::get_db_block]

  # Net lengths, longest first. Nets of over 100 pins are skipped, as the tool does.
  set lengths [dict create]
  set ranked {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} continue
    set box [$net getTermBBox]
    dict set lengths $net [expr {[$box dx] + [$box dy]}]
    lappend ranked [list $net [dict get $lengths $net] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]

  # Candidates: movable cells with a pin on the edge of a net's box
  set candidates {}
  set seen [dict create]
  foreach item $ranked {
    lassign $item net - x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        lappend candidates $inst
        dict set seen $inst 1
      }
    }
  }

  # Flip each about its vertical axis and keep the flip unless its nets grow
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $lengths $net]} { lappend nets $net }
    }
    set before 0
    foreach net $nets { incr before [dict get $lengths $net] }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped_orient $orient]
    set after 0
    set new_lengths {}
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      incr after $length
      lappend new_lengths $net $length
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      dict for {net length} $new_lengths { dict set lengths $net $length }
      incr mirrored
    }
  }
  return $mirrored
}
