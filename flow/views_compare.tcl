# Port arcs of the Liberty model at one corner (VIEW_CORNER) against the full layout's own
# timing of the same paths. Each arc is taken twice from the layout: under the model's
# conditions (no driving cells, no derates) and as sign-off times the block.
source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set model $build/views/shp_top_$corner.lib

read_db $build/final.odb
lassign [dict get $corner_views $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [block_masters] {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_spef $build/final_$corner.spef

# Drivers and derates are held back while the SDC is read and applied afterwards
set deferred {}
foreach command {set_driving_cell set_timing_derate} {
  rename $command sdc_$command
  proc $command {args} "lappend ::deferred \[list $command {*}\$args\]"
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
foreach command {set_driving_cell set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}

# Model arcs
set handle [open $model]
set liberty [read $handle]
close $handle

# Timing groups of one pin: {related_pin timing_type {constraint or table text}}
proc model_arcs {pin} {
  set start [string first "pin(\"$pin\")" $::liberty]
  if {$start < 0} { error "$pin not in the model" }
  set end [string first "pin(" $::liberty [expr {$start + 4}]]
  if {$end < 0} { set end [string length $::liberty] }
  set text [string range $::liberty $start $end]
  set arcs {}
  foreach group [lrange [split [string map {"timing()" \x01} $text] \x01] 1 end] {
    regexp {related_pin : "([^"]+)"} $group -> related
    regexp {timing_type : (\w+)} $group -> type
    lappend arcs [list $related $type $group]
  }
  return $arcs
}

# Worst of rise and fall: a scalar check, or a delay table read at the load
proc model_value {pin related type {load 0}} {
  set worst {}
  foreach arc [model_arcs $pin] {
    lassign $arc arc_related arc_type group
    if {$arc_related ne $related || $arc_type ne $type} continue
    foreach {- index values} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $group] {
      lappend worst [interpolate [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,] $load]
    }
    foreach {- value} [regexp -all -inline {_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $group] {
      lappend worst $value
    }
  }
  if {![llength $worst]} { error "no $type arc from $related at $pin in the model" }
  return [tcl::mathfunc::max {*}$worst]
}

proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1 && $x > [lindex $axis $i]} {incr i} {}
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Layout arcs, from the worst path of each port group, in ns
proc layout_arc {kind ports} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  if {$kind eq "output"} {
    set path_end [lindex [find_timing_paths -to [get_ports $ports] -path_delay max -sort_by_slack] 0]
    set port [get_full_name [$path_end pin]]
    set value [$path_end data_arrival_time]
  } else {
    set path_end [lindex [find_timing_paths -from [get_ports $ports] -path_delay $delay -sort_by_slack] 0]
    set start [[$path_end path] start_path]
    set port [get_full_name [$start pin]]
    set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
    set clock [[$path_end target_clk_path] arrival]
    set edge [[$path_end target_clk_edge] time]
    if {$kind eq "setup"} {
      set value [expr {$data + [$path_end margin] - ($clock - $edge)}]
    } else {
      set value [expr {($clock - $edge) - $data + [$path_end margin]}]
    }
  }
  return [list $port [expr {$value * 1e9}] [get_full_name [$path_end pin]]]
}

set comparisons {
  {enq_data[*] setup clk setup_rising}
  {hl_data[*] setup clk setup_rising}
  {ring_in_data[*] setup rclk setup_rising}
  {enq_data[*] hold clk hold_rising}
  {gnt_data[*] output clk rising_edge}
  {ring_out_data[*] output rclk rising_edge}
}

# Model's conditions first, then the drivers and derates of the SDC
set rows {}
foreach comparison $comparisons {
  lassign $comparison ports kind clock type
  lassign [layout_arc $kind $ports] port bare endpoint
  dict set rows $comparison [list $port $bare $endpoint]
}
foreach command $deferred {
  {*}$command
}

set report [open $reports/views_compare_$corner.txt w]
puts $report "# $corner corner, $build/final.odb with final_$corner.spef against $model"
puts $report [format "%-18s %-6s %-5s %9s %9s %9s  %s" port arc clock model bare sdc endpoint]
foreach comparison $comparisons {
  lassign $comparison ports kind clock type
  lassign [dict get $rows $comparison] port bare endpoint
  lassign [layout_arc $kind $port] - timed
  set value [model_value $port $clock $type 0.015]
  puts $report [format "%-18s %-6s %-5s %9.3f %9.3f %9.3f  %s" $port $kind $clock $value $bare $timed $endpoint]
}
puts $report ""
close $report

# The paths as sign-off times them
foreach comparison $comparisons {
  lassign $comparison ports kind clock type
  lassign [dict get $rows $comparison] port
  if {$kind eq "output"} {
    report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 3 >> $reports/views_compare_$corner.txt
  } else {
    report_checks -from [get_ports $port] -path_delay [expr {$kind eq "hold" ? "min" : "max"}] \
      -format full_clock_expanded -digits 3 >> $reports/views_compare_$corner.txt
  }
}
