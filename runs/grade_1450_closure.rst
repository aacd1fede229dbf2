1.45 GHz grade: closure runs
============================

The 1.45 GHz grade shortens the core period from 740.7 to 689.7 ps and
keeps everything else of release 1.0.1 (1.45 GHz grade: clock plan, Periods
and budgets). This record gives the layout runs that decided its flow, in
the order they ran, with what each changed, what it gave and what the next
run took from it. Each run built the grade with ``make GRADE=1450`` in a
scratch build folder from the checkout of its time: commit ``f50a6bc`` (the
grade setting, constraints and configurations) with the working changes
named in the row, which were committed as ``1dae45c``, ``b837fb3``,
``d680d1c``, ``30bcc72``, ``b8b683e``, ``5fb0ee4``, ``c70f071``,
``ccf3092`` and ``67a33a0``; g-t11 to g-t18 each ran the top's ECO and
final stages again on g-t10's routed database. The figures are the final stage's own report at SS and FF
(``build/1450/LEVEL/final.log``, extracted wires), unless a row names
sign-off. The grade's whole sign-off runs are in their own records
(Whole sign-off runs of release 1.1).

The starting point was the release build timed at 689.7 ps: bank -32.2 ps
on 366 ends, top -23.2 ps on 33 ends (1.45 GHz grade: baseline of the
release build).

Bank
----

====  ==========================================  ==========  ==========  ======================================
Run   Change                                      Setup SS    Hold FF     What it showed
====  ==========================================  ==========  ==========  ======================================
g-b1  the release flow, constraints at 689.7 ps   -20.3 ps,   +10.6 ps    25 feedthrough outputs (worst
                                                  47 ends                 ``ft_rsp_out[234]``, an unbuffered
                                                                          long wire) and 22 SRAM inputs, most
                                                                          of way 0 (``wd_in``, -10.2 ps); on
                                                                          the global routes -36.6 ps on 559
                                                                          ends after repair
g-b2  SRAM clock offsets (35, 30, 25 and 30 ps    stopped at  .           setup repair after the tree, which
      by way, BUFx4 padding), SLVT swaps in the   the tree                starts from -169 ps, swapped 20.8% of
      repairs after the tree and on the global    stage                   the cells to SLVT, over the stage's
      routes, setup repaired to 10 ps on the                              cap of 20%; a BUFx4 pad adds about
      global routes, hold repair kept off ends                            25 ps, too coarse for a 35 ps offset
      under 10 ps of setup
g-b3  g-b2 with swaps on the global routes only   +8.3 ps,    +17.4 ps    adopted. Offsets reached 40.5, 25.6,
      (cap 30%), each way's last pad sized to     0 ends                  25.4 and 40.3 ps at SS; 10.5% SLVT;
      land nearest its offset                                             37,374 cells. Sign-off's timing
                                                                          group (``--only timing,clocks``)
                                                                          read +15.6 ps setup and +18.4 ps
                                                                          hold, 8 checks passed
====  ==========================================  ==========  ==========  ======================================

The SRAM inputs' hold at FF in g-b1 was 35.7 to 51.4 ps (way 2 least), so
offsets of 25 to 35 ps at SS (about 15 to 21 ps at FF) leave each way more
than 15 ps; the offsets are a setting of the grade in ``flow/common.tcl``.
After g-b3 no bank end fails; the feedthrough ends gained from the setup
repair's margin and the SLVT swaps on the global routes, where g-b1 had
kept every cell's flavour.

Top
---

All top runs use the bank of g-b3 (its views, chains and GDS).

=====  ==========================================  ==========  ==========  ======================================
Run    Change                                      Setup SS    Hold FF     What it showed
=====  ==========================================  ==========  ==========  ======================================
g-t1   clock gates copied down to clusters of at   -27.3 ps,   +5.1 ps     1,576 copies of 76 gates. Every
       most 12 registers                           145 ends                failing end starts at one of three
                                                                           points: ``exp_ready`` (13 ends),
                                                                           ``u_resolver.u_transit.candidate[3]``
                                                                           (24) and ``candidate_valid`` (108).
                                                                           A gate now sees clk 77 to 84 ps
                                                                           before its launch register (100 to
                                                                           135 ps in the release build), but the
                                                                           enable reaches copies all over the
                                                                           hub through four BUFx12f (about
                                                                           95 ps). The resolver paths of the
                                                                           baseline no longer fail
g-t2   hold repair kept off ends under 10 ps of    -8.7 ps,    +4.8 ps     247 of 552 port registers buffered;
       setup at every stage; port registers given  20 ends                 ``candidate[3]`` not moved: the next
       one clock buffer a 15 ps from 10 ps ahead                           net up its clock path was 40 ps
       of the mean (up to three); launch                                   earlier, more than its inputs allowed.
       registers of failing paths moved up their                           Left: the export port's ``count``,
       clock path within their inputs' slack                               ``fifo_ready`` and ``read_pointer``
                                                                           from ``exp_ready`` (two hold buffers,
                                                                           37 ps at SS, at the shared end of a
                                                                           path whose short branch joins two
                                                                           cells earlier) and 16 gate enables
g-t3   hold buffers taken off every failing path;  -7.4 ps,    +4.8 ps     ``candidate[3]`` moved onto a buffered
       a launch register may take a buffered tap   18 ends                 tap without gain (541.5 to 541.3 ps);
                                                                           the hold repair put a 25.9 ps buffer
                                                                           back at ``fifo_ready``'s D pin, so
                                                                           the guard alone does not move hold
                                                                           repair to the short branch
g-t4   clock gates and copies in SLVT (1,652);     +1.2 ps,    +4.1 ps     81 buffers went to short branches;
       hold put back on the short branch: the      0 ends                  every gate enable passes (SLVT ICGx2
       last pin of the worst hold path whose                               needs about 10 ps less setup). Left:
       setup slack keeps 32 ps                                             ``fifo_ready`` +1.2 ps, its register
                                                                           12 ps ahead of the mean with 21.6 ps
                                                                           of hold. Sign-off's timing group read
                                                                           +12.3 ps setup and +3.2 ps hold, 8
                                                                           checks passed (clocks 16 of 16)
g-t5   port registers buffered from 5 ps ahead,    +4.6 ps,    +4.1 ps     ``d680d1c``. ``fifo_ready`` +16.3 ps;
       one buffer for each 15 ps beyond 5          0 ends                  worst end ``u_export_port.count[1]``
                                                                           +4.6 ps. Flat timing in func on the
                                                                           back end's parasitics: +7.3 ps setup
                                                                           at SS, +4.1 ps hold at FF. Its whole
                                                                           sign-off run (``make signoff
                                                                           GRADE=1450``) failed ir: VSS drop
                                                                           2.26% (15.8 mV) at
                                                                           ``clkbuf_leaf_10_clk`` in the west
                                                                           edge site, over the top's 2%; slack,
                                                                           clocks, power and 24 other checks
                                                                           passed before it was stopped. 488
                                                                           port registers had clock buffers,
                                                                           about 88 of them in that site among
                                                                           the record input's registers
g-t6   port clock buffers only where the           -3.6 ps,    +5.1 ps     143 registers buffered, the west site
       register's own setup is under 12 ps          1 end                  still among them;
                                                                           ``u_export_port.read_pointer`` fails,
                                                                           unbuffered once its slack read over
                                                                           12 ps before the ECO
g-t7   port clock buffers from 5 ps for the        +10.9 ps,   +4.1 ps     adopted (``30bcc72``). 310 export
       export port's registers only, from 25 ps    0 ends                  port registers buffered, all in the
       for the others as at 1.35 GHz                                       east edge site; none in the west
                                                                           site, where hold buffers fell from
                                                                           1,550 to 1,017
g-t8   one pair of M3 straps along each hub edge,  -19.5 ps,   +4.3 ps     not adopted. Placement and the tree
       0.5 um inside the hub, drawn with the       45 ends                 changed from the pdn stage on: the
       power grid at the pdn stage                                         global-route repair ended at -53.5
                                                                           ps (g-t7: -13.9 ps), and the slot
                                                                           gates' enables and the export
                                                                           port's ``count``, ``read_pointer``
                                                                           and ``fifo_ready`` missed at the
                                                                           final stage
g-t9   the same pairs drawn on the routed          +10.8 ps,   +4.1 ps     adopted (``b8b683e``). Every stage up
       database before the ECO's detailed          0 ends                  to the route stage equals g-t7's. The
       routing, over the hub rows' end caps,                               drop analysis of sign-off's scripts
       stopping at the row gap                                             on the final DEF, with g-t7's
                                                                           instance powers, read 1.82% on VSS
                                                                           (12.7 mV in the row gap's west end);
                                                                           the hub edges' worst fell from 14.1
                                                                           to 9.6 mV. On the way, the grid's
                                                                           own M2 to M3 via arrays left 4,844
                                                                           router violations (Rect Only and
                                                                           shorts to VDD), and straps over the
                                                                           first logic sites left cells with
                                                                           blocked pins (387, DPL-0010), then
                                                                           10 in the row gap's rows
g-t10  the 1.35 GHz grade's top pins, drawn from   -9.0 ps,    -0.5 ps     ``5fb0ee4``; not closed. Every run
       ``flow/top/pin_plan.tsv``, in place of the  18 ends     1 end       before drew the grade's own pins with
       grade's own pin placement                                           the pin placer, which follows the
                                                                           netlist: 542 of the 575 top pins
                                                                           stood elsewhere than the 1.35 GHz
                                                                           grade's (``0da0f8c``). With the
                                                                           shared pins the request gate copies
                                                                           of table 1, banks 2 and 3, miss by
                                                                           up to 9.0 ps, the export port's
                                                                           ``count[0]`` by 8.5 ps, and
                                                                           ``exp_data[120]`` misses hold at FF
                                                                           by 0.5 ps
g-t11  from g-t10's routed database (ECO and       -8.6 ps,    -0.2 ps     ``count[0]`` passes. The early-launch
       final stages only): the early-launch step   19 ends     1 end       step now finds ``candidate[3]``
       reads ten paths into each failing end, not                          (-9.2 ps at the ECO's start) and
       only the worst; short-branch hold buffers                           moves five registers, but each only
       counted at 25 ps of setup each, as many as                          3 to 4 ps: the BUFx12 of the
       the pin's room pays for                                             register's own, counted at 25 ps,
                                                                           took 44 to 47 ps at SS
g-t12  the launch register's own buffer counted    -4.7 ps,    +0.7 ps     no register moves: no net of the
       at 45 ps                                    11 ends                 tree lands within the step's reach
                                                                           of its aim. The request gate copies
                                                                           of table 1, banks 2 and 3, miss by
                                                                           up to 4.7 ps; their clock pins see
                                                                           ``clk`` at 454 ps (SS, early),
                                                                           their launch registers at 587 ps
                                                                           (late), and the registers behind
                                                                           them launch into the banks with
                                                                           over 240 ps to spare
g-t13  clock gate copies whose enables miss the    stopped     .           not adopted. Taken ahead of the
       ECO's 12 ps margin clocked later by BUFx2   in the                  setup repair the step also took the
       at their clock pins (about 15 ps each, at   ECO                     30 export port output gate copies
       most two), ahead of the setup repair                                (enables -11 to -31 ps, which the
                                                                           repair mends); their 60 buffers in
                                                                           the east edge site left 690 router
                                                                           violations
g-t14  the same step after the setup repair        +0.2 ps,    -1.7 ps     setup passes; the step still took
                                                   0 ends      1 end       the export output gates (+6.6 to
                                                                           +7.6 ps), and the export data
                                                                           registers behind them, clocked to
                                                                           the export budgets by the port
                                                                           step, missed hold
                                                                           (``exp_data[174]``)
g-t15  no gate with a port register behind it      +4.6 ps,    +0.6 ps     37 gate copies clocked later (22
       is delayed                                  0 ends      0 ends      request, 10 transit slot and 5
                                                                           export FIFO entry gate copies).
                                                                           ``exp_data[120]``,
                                                                           repaired to +6.1 ps in the ECO, ends
                                                                           at +0.6 ps: its new port clock nets
                                                                           read 0.6 fF on the ECO's estimated
                                                                           wires and 1.2 to 1.6 fF routed, so
                                                                           its clock comes 5.5 ps later at FF
g-t16  a second hold repair in the ECO on the      +3.9 ps,    +3.4 ps     ``c70f071``. 159 cells
       routed extraction, then a reroute of its    0 ends      0 ends      added or moved in the second round,
       nets                                                                0 router violations. Worst setup
                                                                           ends: the export port's
                                                                           ``transferred`` behind ``exp_ready``
                                                                           (+3.9 ps) and the export output gate
                                                                           enables (+4.1 ps); worst hold
                                                                           ``count[1]`` (+3.4 ps). Sign-off's
                                                                           timing group on this build read
                                                                           setup +8.6 ps at SS but hold -0.34
                                                                           ps at FF from ``exp_ready`` to
                                                                           ``count[1]``, timed from its own
                                                                           reference register, 16.7 ps ahead
                                                                           of the mean at FF
g-t17  an end still under zero after the second    +3.9 ps,    +4.8 ps     ``ccf3092``. One buffer at
       repair gets one SLVT BUFx2 at the last pin  0 ends      0 ends      the full adder's input on
       of its short branch that keeps 5 ps of                              ``count[1]``'s short branch (26.1 ps
       setup with the buffer in                                            of setup there, 6.7 ps after): 5.1
                                                                           ps more hold at FF. The end's own
                                                                           pins, with 14.4 ps, cannot take one.
                                                                           Its whole sign-off run (``make
                                                                           signoff GRADE=1450``): 28 checks
                                                                           passed, ``ir`` failed, VSS 2.2226%
                                                                           (15.6 mV) at ``clkbuf_leaf_70_clk``
                                                                           (8.154, 162.54) um in the row gap's
                                                                           west end; timing +8.6 ps setup at
                                                                           SS and +3.1 ps hold at FF
g-t18  one pair of M3 straps across the row gap's  +3.6 ps,    +5.1 ps     adopted (``67a33a0``). The 51 cells
       west end at x 8.298 um, drawn before the    0 ends      0 ends      under the pair, 16 of them with
       repairs, the cells under it legalized                               pins it blocks, legalized first.
       away                                                                Sign-off's drop scripts on the final
                                                                           DEF, with g-t17's instance powers:
                                                                           VSS 1.78% (12.4 mV), VDD 1.75%;
                                                                           sign-off's
                                                                           timing group: +7.7 ps setup at SS,
                                                                           +3.1 ps hold at FF. Its whole runs
                                                                           (``make signoff GRADE=1450``) passed:
                                                                           top +7.7 ps setup at SS, +3.1 ps hold
                                                                           at FF, drop 1.78%
=====  ==========================================  ==========  ==========  ======================================

Pins of the two grades
----------------------

The 1.45 GHz grade must keep the 1.35 GHz grade's outline and pin
placements, since one chip floorplan serves both grades. Up to g-t9 the
top's pins stage ran the pin placer (``place_pins``) at each grade. The
placer follows the netlist, and the grade's synthesis at 689.7 ps gives a
netlist of its own, so the grade's pins moved. A comparison of the two
grades' final DEFs from ``make signoff`` on ``4521a7a`` and ``make signoff
GRADE=1450`` on ``0da0f8c`` found 542 of the top's 575 pins on other
positions or layers (``clk`` at x 365.820 um instead of 368.796 um, and
``rec_valid`` on M4 instead of M6, for example); the bank's 1,692 pins
were the same. The sign-off runs of the grade up to ``0da0f8c`` therefore
judge a top whose pins differ from the 1.35 GHz grade's.

Since ``5fb0ee4`` the pins of both grades come from one plan: the 1.35 GHz
grade's pins stage writes its pins, ``make pin-plan`` copies them to
``flow/top/pin_plan.tsv``, the 1.45 GHz grade draws that plan's shapes, and
``make pins-top`` fails at either grade while its pins differ from the
plan. g-t10 is the grade's first layout with those pins, and it did not
close: -9.0 ps of setup at SS and -0.5 ps of hold at FF. Its worst setup
paths ran from ``u_resolver.u_transit.candidate[3]``, whose clock arrives
at 590.7 ps at SS (late, derated), through 16 stages and a buffer of
fanout 17 to the request gate copies' enables, whose clock arrives at 454
ps. The ECO's step that moves launch registers up their clock path had
read only the worst path into each end, which came from
``candidate_valid``, so ``candidate[3]``, at -19 ps on the same ends, was
not seen; the export port's ``count[0]`` missed because the short-branch
step had put three hold buffers (about 65 ps at SS) on a pin with 55.6 ps
of setup room.

g-t11 to g-t16 mended the ECO on g-t10's routed database. Moving the
launch registers did not pay: with the buffer counted at its measured 45
ps, no clock net of the tree lands near enough to the aim, and the step
moves none. What closed the grade is the other side of those paths: the
request gate copies, clocked about 90 ps ahead of their launch registers,
are clocked later by one or two BUFx2 at their clock pins, but only where
the registers behind the gate keep their own margin and none of them is a
port register (g-t13, g-t14), and hold is repaired a second time on the
routed extraction, since the first repair timed its new nets on estimated
wires (g-t15). g-t16 (``c70f071``) ended at +3.9 ps of setup at SS and
+3.4 ps of hold at FF, but sign-off, which times the export port's input
from a register of its own choice, read ``count[1]`` 0.34 ps short of hold
at FF; g-t17 (``ccf3092``) gives that end's short branch one SLVT buffer
and ends at +3.9 ps and +4.8 ps, with the 1.35 GHz grade's pins. Its
whole sign-off run then failed only the static drop, in the row gap's west
end (Static drop at the top), which g-t18 (``67a33a0``) mends.

Static drop at the top
----------------------

The grade's whole run on ``30bcc72`` failed only ``ir``: VSS dropped 14.1
mV (2.0071%) under ``clkbuf_leaf_125_clk`` at (332.3, 136.1) um, at the
west end of a hub row, against the top's 2% share (Blueberry-FC
requirements, power). The analysis was read again from that run's own
scripts and files (``build/1450/signoff/bfc_top/ir``), which reproduced
2.01%, and the drop was binned along the die. Both hub edges stood out:
rows at x 331.7 to 334 um reached 12.6 to 14.1 mV where a clock leaf buffer
or the scan lockup latches sat at the row's end, and the east edge 13.3 mV,
while the same edges elsewhere stayed at 4 to 7 mV. The hub's rows end
against the inner banks, 6 to 7 um short of the first M7 strap of either
net, because the M7 straps keep their place against the banks (their via
stacks would block the M4 tracks into the banks' pins), so a heavy cell at
a row's end draws its current along 7 um of 18 nm rails.

One VSS strap on M3 along each hub edge, joined to every VSS rail, added to
that run's routed database in the same analysis (g-t9's first step), read
1.82%, the hub edges' worst then 9.1 mV; the worst point moved to the row
gap's west end (12.7 mV at (9.3, 162.5) um, a region of 10 to 12.7 mV among
the record input registers and their hold buffers), which the straps do not
touch. g-t8 and g-t9 then drew the pairs in the flow.

With the shared pins the row gap's west end became the worst point:
``make signoff GRADE=1450`` on ``ccf3092`` read VSS 2.2226% (15.6 mV) at
``clkbuf_leaf_70_clk`` (8.154, 162.54) um. Binned from that run's own
voltage file, the VSS rail at y 162.54 um stood 3 to 4 mV above the gap's
other rails at x 4 to 12 um (11 to 12.5 mV), under the record input's clock
leaf buffer and a row of its hold buffers, on the 10.8 um between the
core's VSS straps at x 4.428 and 15.228 um; the nearest bump is about 6 um
away.
An M3 strap of VSS across the gap at x 8.262 um, tied to each of the gap's
22 VSS rails and added to that layout in the same analysis, read 12.6 mV.
Since ``67a33a0`` the top's ECO draws that strap with a VDD partner at
8.334 um at the 1.45 GHz grade, before its repairs, and legalizes the 51
cells under the pair, 16 of them with pins that it would block; the same analysis on the resulting
final DEF read 1.78% on VSS and 1.75% on VDD (g-t18). That analysis takes
``ccf3092``'s instance powers, so cells that the ECO named anew count no
power in it. The whole run on ``67a33a0`` (``make signoff GRADE=1450``)
read 1.78% on VSS (12.46 mV, still at ``clkbuf_leaf_70_clk``) and passed.

The 1.35 GHz grade keeps its released grid: its top drops 1.70% (11.9 mV)
and passes, and drawing the straps there would change its signed-off layout.

What limits the top
-------------------

After g-t5 and g-t7 the top's closest ends are the export port's registers behind
``exp_ready``. The customer fixes that port's input budget at 370 ps
(Blueberry-FC interface), so at 689.7 ps the path from the pin through an
AO22 and two full adders (``FAx1``, about 90 ps at SS between them) to the
count and ``fifo_ready`` registers has 51 ps less of the cycle than in the
1.35 GHz grade, while its hold at FF sets a floor on how late those
registers may be clocked. The next candidates in g-t5, at +11 to +17 ps, were the
record input registers ``u_input.data_out`` behind the 300 ps record
budget. Neither layout nor cell choice leaves much beyond this: every cell
on these paths is SLVT already and the full adder has one size.

What was not built
------------------

The plan's fixed-level top tree, with its trunk down the hub column, bank
arms and padded middle edge site (1.45 GHz grade: clock plan, Top clock
distribution), was not built. The grade closed with the tree builder's own
tree, the finer gate copies, SLVT gates and the ECO steps above; the
resolver paths that the plan's tree was meant to fix (the 5% derate on
branches parting two stages below the root) passed from g-t1 on, once
repair worked at 689.7 ps. The SRAM offsets are padding buffers in front of
each way's pair buffer, not taps on deeper nets of the register tree as the
plan has them. The review rows that cover these parts say so (Blueberry-FC
design review, Review of the 1.45 GHz clock plan).

The 1.35 GHz grade keeps its settings as released: every new step is a
setting of the grade in ``flow/common.tcl`` that is off at 1.35 GHz, and
its layouts at ``1dae45c``, ``b837fb3`` and ``d680d1c`` equal release
1.0.1's byte for byte (final DEF and netlist of both levels). The hold guard and the
short-branch step would also suit the 1.35 GHz grade; they are left out of
it so that its signed-off layout does not change.
