t01 and t02: regions and the clock tree
=======================================

In t01 the tree builder reported a ``clk`` tree 17 levels deep, with
register latencies from 331 to 983 ps, edges of up to 801 ps at registers
and 172 mm of wire, and 347 clock nets whose edges may not reach the rails
within a pulse. The leaf buffers stood far from their registers. One leaf of
24 counters at the north end of the hub (x = 385 um) stood in the row gap at
(514, 169) um.

Every placed cell belongs to a region, and the legalizer keeps cells of no
region out of every region's box. Placement joins its repair buffers to a
region before it legalizes, but the tree builder legalizes its own buffers
within the call, so every tree buffer of the hub went to the open row gap.
Hold repair did the same with its 11,037 buffers, and stopped at its cap of
20% of the cells with hold still at -238 ps at FF.

In t02 the regions are removed at the start of the tree stage. A trial tree
without them spread the registers over 538 to 577 ps at SS, with 80 ps edges
(keeping the three edge regions and removing only the hub gave 538 to 583 ps
and 117 ps edges). Two more faults came to light and were mended in t02:

* The stitch stage repaired its new ``scan_en`` tree while the port was under
  case analysis, and a constant net shows no slew, so the group buffers kept
  edges of 3.4 ns. The port is now freed before that repair.
* With ``scan_en`` free, its paths into the ``ring_clk`` flops missed the
  crossing bound by 431 ps, and setup repair worked on them alone. Sign-off
  holds ``scan_en`` constant in both modes, so the layout now cuts the
  port's paths and keeps the shift paths from the flops.

===================================== =============== ===============
Figure after the tree stage           t01             t02
===================================== =============== ===============
register latency at SS                555 to 968 ps   555 to 581 ps
largest edge at a register            801 ps          80 ps
hold buffers                          11,037 (cap)    16,237
hold at SS and FF                     -242.9, -238.2  +6.0, +1.0
===================================== =============== ===============

With the regions gone and a hold margin of 10, repair again reached its cap
(11,414 buffers, hold -35.9 ps at SS). t02 uses a margin of 5 and a cap of
40%. Its 16,237 buffers led to t03.
