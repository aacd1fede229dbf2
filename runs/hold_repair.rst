Hold repair at its cause
========================

Both levels carried far more hold buffers than failing ends: the bank's
final database of r09 holds 9,787 cells named ``hold*`` among 41,616, and
the top's of t25 holds 5,108 among 59,547. We traced every chain of hold
buffers in the routed databases to the pin that it feeds, grouped the ends
by kind, and read the repair's own tables for the ends it found.

Causes
------

**Bank: chains ordered before the tree.** In r09 the hold buffers of the
bank fed these ends (chains of buffers / buffers)::

   SDFHx1 QN -> SI      4,525 / 6,552     shift path to the next flop
   port -> D              258 /   761     bank inputs
   SDFHx1 QN -> A         577 / 1,071     functional paths
   other D pins                 ~1,400

The chains were stitched by location after placement, before the tree
existed, so consecutive flops hung on different leaf buffers, and each hop
carried the skew between two leaves plus the derate on their unshared
branches. The clock tree stage alone added 3,995 hold buffers.

**Both levels: padding of ends that already met the margin.** The route
stage's log of t25 reads::

   [INFO RSZ-0046] Found 143 endpoints with hold violations.
       final |     482 |    2801 |            0 |    +0.1% |   5.201 |   0.000 | u_export_port.fifo_ready$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 2801 hold buffers.

143 ends under the margin took 2,801 buffers and left the worst end at
+5.2 ps, above the margin of 0. The layout tool's hold repair pads by
default every end that meets the margin narrowly, as well as the ends that
miss it (its help on the hold margin says so), so the count follows how many
ends happen to lie in that band. That explains the swing between t22 and t23
(1,573 and 4,630 buffers) for a change of strap width. The same trial layout
showed it again: 8 ends under the margin took 2,114 buffers. At the top the
padded ends are mostly the resolver's register-to-register paths behind an
inverter (788 ends, 1,791 buffers) and the record input registers (174 ends
with 8 buffers each, since they hang 23 ps after the mean clock arrival that
the port budget counts from).

Fixes tried
-----------

The fixes below were committed as ``8314280`` (with the hook in ``8db0ef7``)
and taken back out after their whole run, so the flow is again that of
``88932fc``.

* The bank's clock tree stage now orders the chains again once the tree is
  built: leaf by leaf, the leaves and the flops of each leaf along the
  stitching's curve, with the ports, the count and the 3,132 flops of each
  chain kept. 5,721 of the 6,262 hops stay on one leaf. The order goes to
  ``scan_chains.txt``, which the shift test and the top's stitching read.
* Both levels' hold repairs, at the clock tree and on the global routes,
  repair only the ends under the margin (a hook of the layout tool). The
  margins stay: 10 and 25 ps in the bank, 5 and 5 ps at the top, where the
  route stage's margin rose from 0 to 5 ps to cover what extraction took in
  earlier trials (up to 6.3 ps). The ECO on the extracted top keeps its
  2 ps.
* The top's lockup latches into the banks move, after the tree, to the net
  on their own clock path whose arrival lies nearest the middle of the
  registers' mean and the banks' pins. With the first reordered bank the
  tree builder had put one such latch 60 ps past the registers' mean, and
  since the latch launches on the falling edge, the half period to the
  bank's ``scan_in`` pin missed by 25.4 ps at SS. The top's own chains were
  already grouped by clock gate (run t03) and were left as they are.

Trial runs
----------

The trials ran the committed flow's stages in a scratch clone at 4 threads,
one change at a time. Figures are the flow's final reports after extraction
(setup at SS, hold at FF, in ps).

=========================================== ======= ======= ====== ======= =======
Run                                         Hold    Hold    Cells  Setup   Hold
                                            (tree)  (route)        final   final
=========================================== ======= ======= ====== ======= =======
bank r09 (before)                           3,995   5,740   41,616 +16.3   +16.2
bank, chains by leaf                        1,179   4,541   37,840 +12.5   +9.9
bank, chains by leaf, ends under margin     975     3,935   37,040 +7.2    +16.5
top t25 (before)                            2,052   2,801   59,547 +10.8   +6.8
top on the new bank, no other change        2,357   2,096   .      -25.4   +6.0
 + lockup latches moved                     2,191   2,114   .      +4.6    +6.1
 + ends under margin                        1,986   249     58,717 +17.8   +6.4
=========================================== ======= ======= ====== ======= =======

In the last top trial the ECO added 845 hold buffers on the extracted
wires (179 in the one before), because its repair still pads to its 2 ps
margin. The bank's setup at the final stage fell from +16.3 to +7.2 ps: the
route stage's setup repair closed at -15.9 ps on the global routes in that
trial, against -7.8 ps in r09. Both are within what the whole run below
judges.

Whole run
---------

``make signoff`` on commit ``8314280`` from a clean checkout rebuilt the
same layouts as the last trials (byte-identical DEFs) and gave::

   PASS signoff-run-bank (1753 s)
   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bfc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed, 1135 s
           fail slew/func/TT: 69.154 ps (at most 60), scan_lockup_in13/CLK; 2 of 14905 pins over
           fail slew/shift/TT: 69.154 ps (at most 60), scan_lockup_in13/CLK; 2 of 14905 pins over

==================================== ============ ============ ============ ============
Figure (whole sign-off runs)         bank before  bank after   top before   top after
==================================== ============ ============ ============ ============
verdict                              PASS         PASS         PASS         FAIL (clocks)
hold buffers in the final DEF        9,787        4,999        5,108        3,397
cells after routing                  41,616       37,040       59,547       58,717
cell area (um2)                      6,143.0      5,734.1      10,178.2     10,128.0
power on the workload (mW)           36.64        36.55        317.85       317.13
setup slack, SS (ps)                 +25.0        +21.9        +17.3        +9.8
hold slack, FF (ps)                  +14.9        +14.0        +6.5         +6.1
port skew (ps)                       14.3         15.1         12.0         21.9
==================================== ============ ============ ============ ============

"Before" is the run on ``88932fc`` (see ``signoff_88932fc.rst``). The bank
passed with 4,788 fewer hold buffers and 6.7% less cell area. The top
failed on the clock slew at two lockup latches: moved up the tree, each
latch now hangs on a net that runs far from where the latch stands, and the
slew at its clock pin reached 69.2 ps. Its setup slack also fell from +17.3
to +9.8 ps, under the +10.8 ps that the flow read on t25, so the top's
margin was given away as well. Neither was seen in the flow's own reports
(+17.8 ps at SS). The project's checks after the whole runs all passed,
flat timing at +8.1 ps of setup at SS and +6.1 ps of hold at FF in
functional mode (against +17.4 and +6.5 ps before); ``make signoff`` ended
with 13 steps passed and the top's whole run failed.

Still to do: give each moved latch a place beside its new clock net (or a
buffer of its own on that net) and look at the top's setup loss, which the
flow's reports did not show; then run the whole sign-off again. The bank's
part (chains by leaf, repair of ends under the margin) passed on its own and
can go in with it.
