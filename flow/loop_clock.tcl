# Clock arrival at the registers of the wheel's search loop, by group, on one stage's
# database and extraction (LOOP_STAGE, close or final)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
set stage $::env(LOOP_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/shp_func.sdc
dict for {corner views} $corner_views {
  read_spef -corner $corner $build/${stage}_$corner.spef
}

# Loop groups by register name; the slot heads sit behind their own clock gates
set groups {
  service_slot    {^u_wheel\.t_q\[}
  next_slot       {^u_wheel\.(n_slot_q|ent_n_q)}
  slot_t_entry    {^u_wheel\.ent_t_q}
  occupancy       {^u_wheel\.(occ_q|single_q)}
  read_address    {^u_wheel\.(slot_rd_addr_q|link_rd_addr_q|slot_rd_en_q|link_rd_en_q|need_find_q)}
  slot_heads      {^u_wheel\.g_head\[}
}

set members {}
foreach pin [dict get [clock_sinks] registers] {
  set name [get_full_name [$pin instance]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend members $group $pin
      break
    }
  }
}

set loop_pins {}
dict for {group pattern} $groups {
  if {![dict exists $members $group]} { error "no register matches $pattern" }
  if {$group ne "slot_heads"} { lappend loop_pins {*}[dict get $members $group] }
}
dict set members loop_without_heads $loop_pins

# Arrival spread by group, with the 5th and 95th percentile against stray registers
set handle [open $reports/${stage}_loop_clock.txt w]
puts $handle [format "%-18s %-5s %6s %8s %8s %8s %8s %8s %9s" group corner count min_ns p5_ns mean_ns p95_ns max_ns spread_ns]
foreach group [concat [dict keys $groups] loop_without_heads] {
  set pins [dict get $members $group]
  set corners [dict get [sink_arrivals $pins] clk]
  foreach corner {slow fast} {
    set times [lsort -real [dict get $corners $corner]]
    set count [llength $times]
    set low [expr {1e9 * [lindex $times 0]}]
    set high [expr {1e9 * [lindex $times end]}]
    set p5 [expr {1e9 * [lindex $times [expr {int(0.05 * ($count - 1))}]]}]
    set p95 [expr {1e9 * [lindex $times [expr {int(ceil(0.95 * ($count - 1)))}]]}]
    puts $handle [format "%-18s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f" $group $corner $count \
      $low $p5 [expr {1e9 * [mean $times]}] $p95 $high [expr {$high - $low}]]
  }
}

# Loop registers more than 50 ps from the loop's mean at the slow corner
set pins [dict get $members loop_without_heads]
set times [dict get [sink_arrivals $pins] clk slow]
set centre [mean $times]
set strays {}
foreach pin $pins time $times {
  if {abs($time - $centre) > 50e-12} { lappend strays [list [get_full_name $pin] [expr {1e9 * $time}]] }
}
puts $handle [format "loop registers over 50 ps from the loop mean (%.3f ns, slow): %d" [expr {1e9 * $centre}] [llength $strays]]
foreach stray [lsort -real -index 1 $strays] {
  puts $handle [format "  %-40s %8.3f" {*}$stray]
}

# Registers that the skew stage put behind a delay cell
set delayed 0
foreach pin [dict get $members loop_without_heads] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match skew_delay_* [[$driver getInst] getName]]} { incr delayed }
}
puts $handle "loop registers behind a skew-stage delay cell: $delayed"
close $handle
