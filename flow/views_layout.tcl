# Abstract LEF and netlist of the final layout
source [file dirname [info script]]/setup.tcl
set views $build/views
file mkdir $views
read_db $build/final.odb
set block [ord::get_db_block]

write_verilog $views/shp_top.v

# The abstract covers the outline on every layer the block uses. The PLL keep-out in the
# north-east corner holds nothing of the block, so its corner is cut out of every
# obstruction and is left to the chip.
write_abstract_lef -bloat_occupied_layers $views/shp_top.lef.new
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [to_um [$box xMin]] [to_um [$box yMin]]]
  }
}
if {![info exists keepout]} {
  error "no keep-out blockage at the north-east corner"
}
lassign $keepout keepout_x keepout_y
set width [to_um [$die xMax]]
set height [to_um [$die yMax]]

set input [open $views/shp_top.lef.new]
set output [open $views/shp_top.lef w]
set cut 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent x y] && $x == $width && $y == $height} {
    puts $output "${indent}RECT  0 0 $width $keepout_y ;"
    puts $output "${indent}RECT  0 $keepout_y $keepout_x $height ;"
    incr cut
  } else {
    puts $output $line
  }
}
close $input
close $output
file delete $views/shp_top.lef.new
if {$cut == 0} {
  error "no obstruction over the whole outline in the abstract"
}
puts "abstract: keep-out cut from $cut obstructions"
