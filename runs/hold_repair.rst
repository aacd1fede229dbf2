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

The whole run left two things to mend: the clock slew at the moved latches
and the top's setup margin.

Second round
------------

The second round ran in a scratch clone at 8 threads, from the trial
layouts above, one cause at a time. Figures are again the flow's final
reports unless a sign-off run is named.

**Bank chain heads.** The bank view of the trial read the setup at
``scan_in[1]`` 41 ps and at ``scan_in[0]`` 30 ps worse than r09's
(-22.9 and -73.5 against -64.0 and -103.5 ps at the smallest slew). Taking
each chain's flops from the middle of the leaf order had put a flop far from
its port at the chain's head. Each chain now keeps the flop that the
stitching placed next to ``scan_in`` and the one next to ``scan_out``, and
the view reads -51.7 and -96.8 ps. With that bank and no latch moved, every
lockup latch into a bank had at least 23.6 ps on its path into the bank
after the top's final stage.

**Clock gate enables.** The worst top ends were now the enables of the
transit slots' and the export FIFO's clock gates, at +4.2 ps in a sign-off
timing run (``--only timing``) on the trial::

   u_resolver.u_transit.gen_slot[0].u_slot_gate.u_cell/CLK   345.8 ps (SS)
   u_resolver.u_transit.candidate_valid$_DFF_P_/CLK         575.6 ps

Each such gate drives about 260 registers over the hub column's 300 um, so
the branch behind it took 230 ps and its enable had that much less of the
period. The top's clock tree stage now copies every gate whose registers
span more than 80 um, one copy for each band of 80 um (38 gates into 105
more copies). The global route's worst setup went from -40.7 to -19.5 ps,
and the enables ended at +23.8 ps and better. Sign-off's equivalence check
proves the copies as enables.

**Lockup latches, again.** With the copies, the registers' tree got
shallower, and the paths from four lockup latches into the outer banks'
``scan_in[1]`` became the worst ends (+4.8 to +10.0 ps), with over 100 ps on
the same latches' own inputs. The tree builder pads a latch through a string
of single buffers. Each latch now moves up its own clock path to the net
whose arrival at SS shares its two half-period paths evenly. A net whose
driver stands more than 30 um from the latch reaches it through a clock
buffer of its own beside the latch (11 of 16), so that no clock pin hangs on
a far wire. The worst top end went to +26.5 ps.

**Setup repair on global routes.** Repaired to 0 ps, the route stage ended
between -9.5 and -18.3 ps on the global routes in these trials, and the
layout tool reported that it stopped because each further step cost more
area than it gained (its default price is 1.2% of area for 1% of the
period). The top's route stage now repairs to 15 ps with a price of 10
(a hook of the layout tool), and the ECO on the extracted wires to 12 ps.
The same trial without the price ended at -4.7 ps, with it at +7.8 ps.

**Input hold at sign-off.** Sign-off then read one hold miss of -2e-6 ns
on ``exp_ready`` to ``u_export_port.count[0]`` at FF, where the flow read
+5.4 ps. Sign-off places the port budgets on a register of its own choosing
(here ``u_export_port.exp_data[116]``, 303.6 ps at FF against the flow's
mean of 316.8). The ECO now also times the inputs on ``clk`` for hold as if
launched 15 ps ahead of the mean at FF, and keeps 5 ps of hold, since with
2 ps sign-off read the shift hops at +2.1 ps. A sign-off timing run on that
layout read setup +27.8 ps and hold +4.1 ps.

=========================================== ======= ======= ====== ======= =======
Trial                                       Hold    Hold    Cells  Setup   Hold
                                            (tree)  (route)        final   final
=========================================== ======= ======= ====== ======= =======
bank, chain heads kept                      971     3,840   36,712 +13.9   +17.6
top on that bank, no latch moved            2,221   522     57,252 +2.3    +5.5
 + route repair to 15 ps, ECO to 12 ps      .       531     56,256 +7.8    +2.2
 + clock gates copied                       2,335   452     57,220 +4.8    +2.1
 + latches balanced, far nets buffered      2,421   336     57,274 +26.5   +3.0
 + ECO: inputs 15 ps early, hold 5 ps       2,421   336     57,291 +26.5   +5.4
=========================================== ======= ======= ====== ======= =======

Whole run on d112bee
--------------------

``make signoff`` on commit ``d112bee`` from a clean checkout rebuilt both
levels with this flow and gave (runs/signoff_d112bee.rst)::

   PASS signoff-run-bank (1672 s)
   PASS signoff-run-top (3704 s)
   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================== ============ ============ ============ ============
Figure (whole sign-off runs)         bank before  bank after   top before   top after
==================================== ============ ============ ============ ============
verdict                              PASS         PASS         PASS         PASS
hold buffers in the final DEF        9,787        4,811        5,108        2,772
cells after routing                  41,616       36,712       59,547       57,291
cell area (um2)                      6,143.0      5,798.1      10,178.2     10,146.1
power on the workload (mW)           36.64        36.60        317.85       317.92
setup slack, SS (ps)                 +25.0        +18.8        +17.3        +27.8
hold slack, FF (ps)                  +14.9        +15.0        +6.5         +4.1
port skew (ps)                       14.3         16.5         12.0         19.7
flat timing, func (ps)               .            .            +17.4/+6.5   +18.4/+4.1
==================================== ============ ============ ============ ============

"Before" is the run on ``88932fc``. The flat timing row gives setup at SS
and hold at FF across both levels. Hold buffers fell by half at both
levels and cells by 4,904 in the bank and 2,256 at the top. The top's setup
slack rose by 10.5 ps, and its hold slack fell by 2.4 ps to +4.1, which is
still above the +2.7 ps that flat timing had on t24. The bank's setup fell
by 6.2 ps, at its SRAM stage. The top's copied clock gates add 105 cells;
the 11 lockup latch clock buffers add 11.

Not done: the project's own equivalence check of the top's final netlist
with the RTL did not decide on this netlist (runs/signoff_d112bee.rst).
