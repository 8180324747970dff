# The fail flag of macro 5 (descriptor way 1) no longer reaches the TAP: its
# functional loads are moved to a tie-high net, so the flag reads 0. The
# flop's scan output stays on its chain. A fault planted in that macro must
# fail the netlist MBIST check.
read_db $::env(RMA_LAYOUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_mbist.fail\\\[5\\\]*} $name]} {
    set flag $inst
  }
  if {![info exists high] && [[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L"} {
    set high [[$inst findITerm H] getNet]
  }
}

foreach load [[[$flag findITerm QN] getNet] getITerms] {
  if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
    continue
  }
  $load disconnect
  $load connect $high
  puts "[[$load getInst] getName] [[$load getMTerm] getName] moved to [$high getName]"
}
write_verilog $::env(RMA_NETLIST)
