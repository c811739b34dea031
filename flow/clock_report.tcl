# Skew and insertion delay at every register and SRAM clock pin, per clock and corner.
# Sourcing defines the procedures; write_clock_report writes the table.

# Register clock pins and SRAM clock pins, as {registers {pins} srams {pins}}. The
# timer counts the SRAMs as registers, so they are taken out of the first list.
proc clock_sinks {} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} { lappend registers $pin }
  }
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend srams [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [dict create registers $registers srams $srams]
}

# {clock {corner {seconds ...}}}: late arrival of the rising clock edge at each pin
proc sink_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      set time [$path arrival]
      if {[dict exists $latest $clock $corner]} { set time [expr {max($time, [dict get $latest $clock $corner])}] }
      dict set latest $clock $corner $time
    }
    $paths finish
    dict for {clock corners} $latest {
      dict for {corner time} $corners { dict lappend found $clock,$corner $time }
    }
  }
  set result {}
  dict for {key times} $found {
    lassign [split $key ,] clock corner
    dict set result $clock $corner $times
  }
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean late arrival at one corner, in ns, of the given pins on one clock
proc mean_arrival {pins clock corner} {
  set arrivals [sink_arrivals $pins]
  if {![dict exists $arrivals $clock $corner]} { error "no arrival of $clock at $corner" }
  return [expr {1e9 * [mean [dict get $arrivals $clock $corner]]}]
}

proc write_clock_report {file {hold_buffers ""}} {
  set sinks [clock_sinks]
  set handle [open $file w]
  puts $handle [format "%-6s %-5s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns skew_ns]
  dict for {kind pins} $sinks {
    dict for {clock corners} [sink_arrivals $pins] {
      foreach corner [lsort [dict keys $corners]] {
        set times [dict get $corners $corner]
        set low [expr {1e9 * [tcl::mathfunc::min {*}$times]}]
        set high [expr {1e9 * [tcl::mathfunc::max {*}$times]}]
        puts $handle [format "%-6s %-5s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
          [llength $times] $low [expr {1e9 * [mean $times]}] $high [expr {$high - $low}]]
      }
    }
  }
  foreach corner {slow fast} {
    set lead [expr {[mean_arrival [dict get $sinks registers] clk $corner] - [mean_arrival [dict get $sinks srams] clk $corner]}]
    puts $handle [format "sram_lead_%s_ns %.3f" $corner $lead]
  }
  if {$hold_buffers ne ""} { puts $handle "hold_buffers $hold_buffers" }
  close $handle
}
