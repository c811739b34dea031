# Netlist, places and spares of the base database, as text for eco/eco_diff.py
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set out [open $::env(BUILD_DIR)/eco/base_netlist.txt w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    puts $out "net [$net getName] [$net getSigType]"
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst isDoNotTouch] [$master isBlock] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $out "pin [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $out
