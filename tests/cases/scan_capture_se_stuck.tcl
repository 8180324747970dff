# The first flop of the link input register along the chains has its scan
# enable tied high, so it shifts like every other flop but takes its scan
# input at the capture edge. The input register is not clock gated and its
# D follows lnk_req_data, so the clk capture must find the difference,
# while the shift simulation passes this netlist.
read_db $::env(RMA_LAYOUT)
set block [ord::get_db_block]

set file [open $::env(RMA_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+flop (u_flit_path\.u_ingress\.input_data\S+) } $line -> name]} {
    break
  }
}
close $file

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L"} {
    set high [[$inst findITerm H] getNet]
    break
  }
}

set target [$block findInst $name]
set scan_enable [$target findITerm SE]
$scan_enable disconnect
$scan_enable connect $high
puts "SE of [$target getName] tied to [$high getName]"
write_verilog $::env(RMA_NETLIST)
