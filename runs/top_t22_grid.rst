t22: a denser grid over the banks, and stale hold buffers off setup paths
=========================================================================

The whole sign-off run on t21 passed every timing, routing, DRC and LVS
check of the top but one, the static drop: 2.47% on VDD and 2.36% on VSS
against the top's 2%, with every M9 strap as a feed point. The worst points
were the banks, at the middle of their M6 straps::

   fail drop/VDD: 2.4701 % (at most 2), 17.3 mV at u_bank_b3 (640.818, 79.983)
   fail drop/VSS: 2.3583 % (at most 2), 16.5 mV at u_bank_a2 (472.114, 246.681)

The analysis draws each bank's 37 mW from the middle of its M6 straps, and
the current then runs along a 0.288 um bank strap to the nearest M7 strap of
its net, up to 5.4 um away, and along M7 to M8 straps 25 um apart. We
measured the candidates with a scratch copy of the same analysis (OpenROAD's
static solver, the kit's resistances, the 203 bump sites of each net as feed
points and the banks' currents alone, which are 296 of the 321 mW). Those
runs are not kept. The figures are in the top floorplan note, section Power
grid. The grid taken keeps the core M7 straps where they were (hub, row gap
and channels, so no via stack moves nearer the inner banks' pins) and gives
the bank grid its own M7 straps, 0.416 um wide and every 5.4 um a net, with
M8 and M9 every 12.5 um. The bump sites stay on a 25 x 50 um grid a net.
The scratch analysis read 1.47% and 1.56% with the banks alone, and 1.48%
and 1.80% on t22's final layout with t21's instance powers.

The new grid changed placement and routing enough that the routed database
read -107.7 ps at SS before the ECO, on paths from ``exp_ready`` into
``u_export_port``. Each carried four hold buffers from the hold repair on
the global routes, where the fast corner had read -53.9 ps of hold on 30
ends. On the extracted final tree those paths had +63 ps of hold at FF::

   hold32537 62.930420 -24.676636     (hold slack at FF, setup slack at SS, ps)
   hold32538 62.930420 -24.676636
   hold30954 62.930420 -24.676636
   hold30955 62.930420 -24.676636

The ECO stage's first version only repaired, and ended at -24.7 ps on 14
ends. It now takes hold buffers off paths that miss setup where the path's
hold slack pays for them, at 12 ps each with 10 ps kept in hand, before it
repairs. It took off 27 and changed 329 cells, and the 601 nets were routed
again with no violation.

==================================== ============ ============
Figure                               t21          t22
==================================== ============ ============
M7 over the banks (um, pitch a net)  0.288, 10.8  0.416, 5.4
M8 and M9 pitch a net (um)           25           12.5
setup WNS at SS before the ECO (ps)  -17.12       -107.74
setup WNS at SS, final (ps)          +4.49        +4.70
hold WNS at FF, final (ps)           +6.87        +7.35
hold buffers taken off by the ECO    .            27
router violations                    0            0
slew misses                          0            0
cells (taps and fill left out)       59,759       58,406
==================================== ============ ============

The whole sign-off run on t22 passed every check up to the drop, which
read 2.18% on VSS (15.2 mV at ``clkbuf_13_0_0_clk``, at the west end of the
row gap; VDD passed)::

   fail drop/VSS: 2.1759 % (at most 2), 15.2 mV at clkbuf_13_0_0_clk (8.154, 162)

There the input registers and their clock and hold buffers draw their VSS
current up 0.288 um M7 straps to the M8 strap at the top of the gap. The
scratch analysis, with t22's instance powers and grid rebuilt on t22's
final layout, read 2.16% for the grid as it was (so it agrees with sign-off
within 0.02%) and 1.70% with the core's M7 straps at 0.544 um. The run was
stopped before its DRC ended, and t23 took the wider straps.

t23 rebuilt the top from the power grid on. Its routed database read
-61.4 ps on 486 ends, after the hold repair on the global routes had added
4,630 buffers, and the ECO took 1,151 of them off and closed at +1.53 ps
(SS) and +5.00 ps (FF), with no router violation and no slew miss. The
scratch analysis reads 1.46% (VDD) and 1.55% (VSS) on t23 with t22's
instance powers. The floorplan check passes on t22 and t23.

=================================== ============ ============
Figure                              t22          t23
=================================== ============ ============
core M7 strap width (um)            0.288        0.544
hold buffers, routes / taken off    1,573 / 27   4,630 / 1,151
setup WNS at SS before the ECO      -107.74      -61.44
setup WNS at SS, final (ps)         +4.70        +1.53
hold WNS at FF, final (ps)          +7.35        +5.00
cells (taps and fill left out)      58,406       62,627
=================================== ============ ============

The run-to-run swing in the hold repair on global routes (1,573 against
4,630 buffers for a change of strap width) is not explained; the ECO's
take-off absorbs it in both runs.

The whole sign-off run on t23 passed the static drop (both nets under 2%)
and every other check that ended before it was stopped for t24, but one::

   fail port_skew/func/SS/clk: 0.038725 ns (at most 0.037035), u_input.valid_out$_SDFF_PP0_/CLK at 0.5309, mean 0.5696; 1 of 534 port registers over

t24 takes t23's routed database through an ECO that first gives every port
register more than 25 ps ahead of the mean clock arrival at SS a clock
buffer of its own (52 of 506), then does as before: 1,151 hold buffers off,
837 cells changed, 1,256 nets routed again with no violation, +2.33 ps at SS
and +7.58 ps at FF.

The whole sign-off run on t24 passed 28 checks and failed DRC alone::

   fail rule/V6.S.1-2-3: 53133 of 'Min. spacing between V6 : 45nm' at (371.56, 203.04) in bfc_top ...
   SIGNOFF FAIL bfc_top (not signed off): 28 passed; failed: drc

Under the 0.544 um core M7 straps the rails' stacked vias got V6 arrays
with cuts 34 nm apart. t25 gives that connection the same cut pitch as the
bank grid (0.34 x 0.08 um) and runs the top again from the power grid on:
the ECO found setup at +0.31 ps and needed no port clock buffer, and the
final stage reads +10.8 ps at SS and +6.80 ps at FF. A sign-off run of drc,
lvs, routing, slack, electrical, clocks, parasitics, power and ir on t25
passed all nine::

   PASS  ir           2 of 2 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1569 s
   SIGNOFF PARTIAL bfc_top (not signed off): 9 passed

The whole run on t25 has not been made, and neither has flat timing on it.
