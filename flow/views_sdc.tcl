# Stand-alone SDC of one mode (VIEW_MODE) for the final layout
source [file dirname [info script]]/setup.tcl
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views

# Both corners with their extraction, so that every port budget counts from the register
# nearest the mean clock arrival at both
read_db $build/final.odb
read_libraries
foreach corner [dict keys $corner_views] {
  read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_$mode.sdc

# write_sdc resolves the variables and writes each port delay against its reference
# register, which a plain STA session times from the netlist and SPEF at every corner
set written $views/shp_top_$mode.sdc.new
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set body [read $handle]
close $handle
file delete $written

set sdc [open $views/shp_top_$mode.sdc w]
puts $sdc "# shp_top, $mode mode, written from [file normalize $build/final.odb]"
puts $sdc "# Read it after link_design and before read_spef."
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} $body] {
  if {[info exists reference($clock)]} continue
  set reference($clock) $pin
  set means {}
  foreach corner [dict keys $corner_views] {
    lappend means [format "%.3f ns %s" [mean_clock_arrival $clock $corner] $corner]
  }
  puts $sdc "# $clock port delays count from the clock at $pin."
  puts $sdc "# Mean register clock arrival of $clock: [join $means {, }]"
}
puts -nonewline $sdc $body
close $sdc
