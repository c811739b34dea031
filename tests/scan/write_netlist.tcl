# Netlist, chain lengths and SRAM stubs for the scan flush, from one database

set out $::env(SCAN_OUT)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Port names taken by other nets
# A net named after a port bit but not on that port is written as the port itself, so
# the netlist would short the two. Stop here rather than simulate a netlist that is not
# the database.
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}
set clashes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $ports $name]} continue
  set port_net [[dict get $ports $name] getNet]
  if {$port_net ne "NULL" && [$port_net getName] eq $name} continue
  puts "error: net $name ([llength [$net getITerms]] pins, [llength [$net getBTerms]] ports) is not on port $name but has its name"
  incr clashes
}
if {$clashes} {
  error "$clashes nets carry the name of a port they are not on"
}

# Sinks of a net through buffers and delay cells, each with the count of cells crossed
proc sinks {net {crossed 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} { lappend found {*}[sinks $next [expr {$crossed + 1}]] }
    } else {
      lappend found [list $iterm $crossed]
    }
  }
  return $found
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Clock port behind a pin, through the clock tree and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      default { return "" }
    }
  }
  return ""
}

# Chains from scan_in to the last flop
set chains {}
set chain_buffers {}
set on_chain [dict create]
for {set index 0} {[dict exists $ports "scan_in\[$index\]"]} {incr index} {
  set net [[dict get $ports "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} { error "scan_in\[$index\] is not connected" }
  set chain {}
  set buffers 0
  while {$net ne "NULL"} {
    set next {}
    foreach sink [sinks $net] {
      lassign $sink iterm crossed
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
        lappend next [$iterm getInst]
        set step $crossed
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "chain $index: net [$net getName] feeds [llength $next] scan inputs"
    }
    incr buffers $step
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      error "chain $index: [$inst getName] is reached twice"
    }
    dict set on_chain [$inst getName] $index
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {![llength $chain]} { error "chain $index has no flops" }
  lappend chains $chain
  lappend chain_buffers $buffers
}
if {![llength $chains]} { error "no scan_in port" }

# Every scan flop is on a chain
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    if {$off_chain < 10} { puts "error: [$inst getName] is on no chain" }
    incr off_chain
  }
}
if {$off_chain} { error "$off_chain of $scan_flops scan flops are on no chain" }

# Chain table and the bench's include
set table [open $out/chains.txt w]
set lengths {}
set rings {}
foreach chain $chains {
  set index [llength $lengths]
  set clock [clock_root [[lindex $chain 0] findITerm CLK]]
  if {$clock ni {clk rclk}} { error "chain $index: first flop is clocked from '$clock'" }
  lappend lengths [llength $chain]
  lappend rings [expr {$clock eq "rclk"}]
  puts $table "chain $index clock $clock length [llength $chain] buffers [lindex $chain_buffers $index] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
puts $table "scan_flops $scan_flops"

set include [open $out/scan_chains.svh w]
puts $include "// Written by tests/scan/write_netlist.tcl from $::env(SCAN_DB)"
puts $include "localparam int CHAINS = [llength $chains];"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit ON_RCLK \[CHAINS\] = '{[join $rings {, }]};"
close $include

# Injected fault
# CHAIN:POSITION takes the scan input of that flop from the net that feeds the flop
# before it, so the chain skips one flop. The lengths above stay as traced.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  if {![regexp {^([0-9]+):([0-9]+)$} $::env(SCAN_FAULT) -> index position]} {
    error "fault '$::env(SCAN_FAULT)' is not CHAIN:POSITION"
  }
  if {$index >= [llength $chains]} { error "fault: no chain $index" }
  set chain [lindex $chains $index]
  if {$position < 1 || $position >= [llength $chain]} {
    error "fault: chain $index has positions 1 to [expr {[llength $chain] - 1}]"
  }
  set target [lindex $chain $position]
  set skipped [lindex $chain [expr {$position - 1}]]
  set source [[$skipped findITerm SCD] getNet]
  [$target findITerm SCD] disconnect
  [$target findITerm SCD] connect $source
  puts $table "fault chain $index position $position [$target getName] SCD from [$source getName], skipping [$skipped getName]"
}
close $table

# SRAM stubs with outputs at 0
set stubs [open $out/sram_stubs.v w]
puts $stubs "// Written by tests/scan/write_netlist.tcl from the macros' LEF pins"
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [$inst getMaster] }
}
foreach master [lsort -unique $masters] {
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
      dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  }
  puts $stubs "\nmodule [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stubs "  [dict get $directions $name] $range$name;"
  }
  dict for {name direction} $directions {
    if {$direction eq "output"} { puts $stubs "  assign $name = '0;" }
  }
  puts $stubs "endmodule"
}
close $stubs

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/shp_top.v
puts "chains [llength $chains], scan flops $scan_flops, lengths $lengths"
