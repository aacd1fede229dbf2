t15: clock gates moved to their registers
=========================================

After t14 the worst setup ends of ``clk`` were the enables of the resolver's
clock gates, ahead of its registers. The tree builder reported that ``clk``
reached a gate 252 ps before the gate's last register. The registers of one
export FIFO entry or one transit slot lie bit by bit along the whole hub
column, over 224 to 299 um, while the placer had put their gates beside the
enable logic:

===================================== ================ ================
Gates                                 Registers span   Gate to middle
===================================== ================ ================
export FIFO entries and head (17)     289 to 299 um    114 to 119 um
transit slots (9)                     224 to 238 um    46 to 109 um
resolver stages (7)                   127 to 217 um    17 to 29 um
===================================== ================ ================

Each gated branch ran from its gate to the far end of the hub, so the gate
saw ``clk`` long before its registers, and each enable path lost that time.
In t15 every gate moves to the middle of its registers before the tree is
built. The gates' clock came 23 ps closer to the registers' at the tree
stage, and the spread of the registers shrank:

================================= ================ ================
Figure                            t14              t15
================================= ================ ================
gate ahead of its last register   252 ps           229 ps
registers at SS, final            499.2 to 584.5   502.5 to 552.2
worst ``clk`` setup at SS, final  -109.0 ps        -95.0 ps
TNS at SS, final                  -59.4 ns         -36.4 ns
ends that miss setup              2,195            1,796
hold at FF, final                 -1.0 ps          +1.4 ps
hold buffers, tree and routes     2,349 and 4,845  2,192 and 2,292
cells after routing               61,392           57,850
================================= ================ ================

In t14 the latest registers were those of export FIFO entry 9 at the south
end of the hub, 55 ps after the mean, and hold failed by up to 1 ps at six
output ports. The enable paths still lose about 170 ps to their gates'
early clock in t15, which the moved gates do not cure.
