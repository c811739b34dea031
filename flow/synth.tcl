# Synthesis of shp_top to the IHP SG13G2 standard cells, slow corner
yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cells that ABC and dfflibmap must leave alone
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Black boxes: standard cells named in the wrappers and every SRAM
read_liberty -lib $cell_lib
foreach lib [lsort [glob $sram_dir/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty -lib $lib
}

# RTL
set parameters {}
if {$::env(NS) ne ""} { lappend parameters -G NS=$::env(NS) }
read_slang -D SYNTHESIS --ignore-assertions --top shp_top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top shp_top

# Generic synthesis, flat. Carries use Kogge-Stone lookahead: the default ripple
# carry of a 32-bit counter alone takes 6 ns at the slow corner. The memory step runs
# without opt_mem_widen, which would merge the words of a register array into wider
# words and name its flops after bits that the RTL does not have.
set synth_args {-top shp_top -flatten -noabc -extra-map +/choices/kogge-stone.v}
synth {*}$synth_args -run begin:coarse
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys opt_mem
yosys opt_mem_priority
yosys opt_mem_feedback
yosys memory_bmux2rom
yosys memory_dff
yosys opt_clean
yosys memory_share
yosys memory_collect
yosys opt_clean
synth {*}$synth_args -run fine:
opt_clean -purge

# Registers are named after the nets they drive, one bit each, so that
# equivalence and scan reports find the RTL's names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops and logic
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set period_ps [expr {round($::env(CLK_PERIOD) * 1000)}]
abc -D $period_ps -liberty $cell_lib {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set counts [open $reports/synth_cells.txt w]
puts $counts "cells [count t:*]"
puts $counts "logic_cells [count {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d}]"
puts $counts "flops [count t:sg13g2_dfrbp*]"
puts $counts "clock_gates [count t:sg13g2_slgcp_1]"
puts $counts "macros [count t:RM_IHPSG13_*]"
close $counts

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
