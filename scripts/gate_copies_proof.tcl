# Proof that each clock gate copy of a netlist gives its gate's output, for yosys -c

set top $::env(COPIES_TOP)

# cells and boxes
foreach liberty [split $::env(COPIES_BOXES)] {
  yosys read_liberty -lib $liberty
}
yosys read_verilog $::env(COPIES_MODELS)
yosys read_verilog $::env(COPIES_NETLIST)
yosys hierarchy -check -top $top
yosys proc
yosys flatten
yosys cd $top

# one claim for each copy, its gated clock against its gate's
set list [open $::env(COPIES_LIST)]
gets $list
set copies 0
while {[gets $list line] >= 0} {
  lassign [split $line "\t"] copy gate copy_net gate_net
  yosys equiv_add [string trimleft $gate_net "\\"] [string trimleft $copy_net "\\"]
  incr copies
}
close $list
if {$copies == 0} {
  error "no copies listed in $::env(COPIES_LIST)"
}

# The boxes' outputs become free inputs, which can only widen what the logic
# sees. Every flip-flop and latch then becomes a register of one global step,
# so that a gated clock counts through its edges and each gate's latch is
# transparent while its clock is low.
foreach box [split $::env(COPIES_BOX_CELLS)] {
  yosys delete t:$box
}
yosys opt_clean
yosys clk2fflogic
yosys opt_clean

# Induction: a copy that gave its gate's output in the steps before gives it
# now, because both latches load the same enable while the clock is low.
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
puts "gate copies: $copies copies proved equal to their gate"
