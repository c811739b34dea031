# ECO plan for tail reinsertion: every functional reader of ins_d_tail reads the tie-high
# of the nearest spare group instead. The register keeps its clock, data and scan link,
# so the clock tree and the chains are untouched.
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

set flop [$block findInst ins_d_tail_reg]
if {$flop eq "NULL"} { error "no register ins_d_tail_reg in the base database" }
set q_net [[$flop findITerm Q] getNet]
if {$q_net eq "NULL"} { error "ins_d_tail_reg drives no net" }
if {[llength [$q_net getBTerms]] > 0} { error "ins_d_tail reaches a port" }

# Tie-high nets of the spare groups and their places
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  if {![string match spare_*_tiehi [$inst getName]]} continue
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL"} continue
  lappend ties [list [$net getName] {*}[$inst getLocation]]
}
if {[llength $ties] == 0} { error "no spare tie-high in the base database" }

proc nearest_tie {x y} {
  set best ""
  set best_distance 0
  foreach tie $::ties {
    lassign $tie net tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Functional readers only; the next flop's scan input keeps the register's output
set plan {}
foreach iterm [$q_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD"} continue
  lassign [$inst getLocation] x y
  lappend plan "connect [$inst getName] $pin [nearest_tie $x $y]"
}
if {[llength $plan] == 0} { error "ins_d_tail has no functional reader" }

set handle [open $::env(BUILD_DIR)/eco/plan.txt w]
puts $handle [join $plan \n]
close $handle
puts "ECO plan: [llength $plan] connections"
puts [join $plan \n]
