# bfc_top inputs: netlist and the bank's views

set netlist $build_dir/synth/bfc_top/bfc_top.v
if {[info exists ::env(TOP_NETLIST)]} {
  set netlist $::env(TOP_NETLIST)
}
set bank_lef $build_dir/bank/bfc_bank.lef
if {[info exists ::env(BANK_LEF)]} {
  set bank_lef $::env(BANK_LEF)
}
set bank_lib $build_dir/bank/bfc_bank_slow.lib
if {[info exists ::env(BANK_LIB)]} {
  set bank_lib $::env(BANK_LIB)
}
