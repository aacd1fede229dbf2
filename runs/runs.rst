Bank layout runs
================

Every run below went from the bank netlist of 25,616 cells to the final
database. Setup is the worst slack at the slow corner (SS) and hold the worst
at the fast corner (FF), both after extraction at the final stage, in ps. TNS
is the total negative setup slack at SS, in ps. Overflow is the global
route's excess in tracks before and after the repair on global routes. DRC
counts the router's violations after detailed routing. Area is the design
area of cells and macros, with the core utilization. Runtime is wall time on
4 threads, for the whole flow or for the stage that the run changed.

===  ==================================  =====  =====  ======  =====  =============  =====  ============  =============
Run  Change                              Stage  Setup  TNS     Hold   Overflow       DRC    Area (um2)    Runtime
===  ==================================  =====  =====  ======  =====  =============  =====  ============  =============
r01  committed flow                      final  +9.8   0       +4.9   48 / 51        2,503  17,011 (70%)  route 59 s
r02  macro spacing, row halo, hold       final  +9.2   0       +10.5  41 / 75        0      17,350 (71%)  all 100 s
     margin 20 at route
r03  r02 with placement density 0.50     final  +13.1  0       +11.4  592 / 557      0      17,355 (71%)  all 75 s
r04  r02 with the columns kept free      final  +3.7   0       +7.3   284 / 938      0      17,157 (70%)  all 81 s
r05  r02 with hold margin 25 at route    final  +10.4  0       +13.6  41 / 85        0      17,469 (72%)  route 98 s
r06  r05 with SI on the flop's own QN    final  -20.1  -138.6  +5.1   3,323 / 2,631  0      17,263 (71%)  all 205 s
     in place of tie cells
r07  r05 with hold margin 25 at the      final  +6.7   0       +13.2  44 / 95        0      17,546 (72%)  all 133 s
     clock tree too
r08  r05 with 0.10 in place of 0.15 on   final  +8.0   0       +16.2  468 / 203      0      17,485 (72%)  route 49 s
     M4 to M6 in global routing
r09  r05 without setup repair at         final  +16.3  0       +16.2  14 / 61        0      17,489 (72%)  all 97 s
     placement
===  ==================================  =====  =====  ======  =====  =============  =====  ============  =============

r02, r05 and r09 were kept, the others were taken back. The records are
``r02_router_violations.rst``, ``r03_r04_congestion.rst``,
``r05_hold_margin.rst``, ``r06_r07_rejected.rst`` (which also covers r08)
and ``r09_placement_repair.rst``.

Sign-off
--------

r09 was first run through every sign-off check on the bench of that time.
It failed on coverage and mutants, which judge the top's bench. The bench
then gained its placement, table-order and walk-counter checks and, later,
the review run's victim, slot-order and spare-slot cases. The flow rebuilt
r09 from its clock tree on from unchanged inputs, to a byte-identical final
DEF, and the second whole run on it passed every check (SIGNOFF PASS)::

   PASS  coverage     3 of 3 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  gatesim      20 of 20 items passed, 2254 s
   PASS  mutants      2 of 2 items passed, 2358 s
   SIGNOFF PASS bfc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================== ============================ ===========
Check                    Figure                       Bar
======================== ============================ ===========
setup, SS                +25.0 ps (func)              0
hold, FF                 +14.9 ps (a scan path)       0
port registers           14.3 ps from the mean        37.0 ps
clock slew, TT           25.8 ps                      60 ps
static drop, VDD         0.69% (4.8 mV)               1.0%
power, workload          36.6 mW                      .
drc, 55 of 272 windows   40,057 markers, all in 12    none in
                         rules that stock blocks      other rules
                         break too
lvs                      pass
lines and branches       100% and 98.6%               90%
mutants caught           29 of 30, and 19 of 20 in    85%, 70%
                         control logic
======================== ============================ ===========

Both runs wrote their figures to ``signoff.csv`` with ``--record``. The
first run's branch coverage was 87.7% and its mutants 20 of 30.

Sizing and the first synthesis
------------------------------

``WAYS`` stays at its planned value of 4. The first synthesis of each level
at full size gave the bank 25,616 cells (6,264 registers) against the plan's
30,000, and the top 44,087 cells (14,745 registers) against 35,000, both
below the specification's planned sizes of 60,000 and 70,000. A smaller
``WAYS`` would only shrink the bank, which is already under its estimate.

Top runs
--------

The top's placement runs are below; its back-end runs are in
``top_runs.rst``. Setup is at SS with ideal clocks and estimated wires.

===== ====================================== ======= ========== ======== ============= =======
Run   Change                                 Setup   TNS        Overflow Cells (taps)  SLVT
===== ====================================== ======= ========== ======== ============= =======
p01   real netlist, flavours kept            -137.7  -107,966   0        65,835        7.9%
p02   p01 with SLVT swaps in repair          -66.4   -8,076     0        65,234        13.0%
p03   resolver with registered rule-2 and    +43.2   0          0        .             .
      at-limit bits
===== ====================================== ======= ========== ======== ============= =======

The p02 misses were all in the resolver: one cycle picked a transit slot,
selected its key and compared it with the seven rule-2 window keys (24 logic
levels), and the packet-limit compare steered the decision. p03 keeps a
registered bit per slot for each and reaches +43.2 ps, with the resolver's
worst path at +46.9 ps.
