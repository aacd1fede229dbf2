Top back-end runs
=================

Runs t01 to t15 start from the same placed top (``build/top/place.odb``,
65,234 cells) and go on from scan stitching. The bank is timed by its
views, which were rebuilt from the bank's second route while these runs went
on. The trees of t01 to t11 were built against the views of the first route.
The second route's slow view, which reads about 15 ps more clock insertion,
timed t06 to t11 from the global route on and t12 and t13 throughout, with
the first route's fast view. t14 and t15 use both views of the second route. Hold is the
worst slack at FF and TNS the total negative setup slack at SS, in ps, after
the stage named. Overflow counts the gcell edges over capacity at the first
global route, and DRC the router's violations after detailed routing. Cells
leave out taps and fill. Runtime is wall time of the stages that the run
changed, on 4 threads, but t06 to t11 ran two at a time on 2 threads each
and have no runtime here.

===== ===================================== ====== ====== ========== ======== ===== ====== ============
Run   Change                                Stage  Hold   TNS        Overflow DRC   Cells  Runtime
===== ===================================== ====== ====== ========== ======== ===== ====== ============
t01   first flow: regions kept, chains in   tree   -238.2 -1,843,611 .        .     .      tree 54 s
      curve order, hold margin 10
t02   regions removed, ``scan_en`` paths    tree   +1.0   -52,669    .        .     .      tree 33 s
      cut, hold margin 5 (cap 40%)
t03   t02 with chains grouped by clock gate tree   +5.8   -56,611    .        .     .      tree 32 s
t04   t03 routed with the bank's layer      route  .      .          513      0     .      route 70 s
      room and ``repair_design``
t05   t04 with layer room 0.3, 0.2, 0.1     final  +3.2   -38,330    59       0     59,235 route 86 s
      and no ``repair_design``
t06   layer room 0.2, 0.1, 0.05             final  +4.2   -39,638    8        0     59,082 .
t07   t06 with hold margin 0 on routes      final  +4.3   -34,754    8        0     59,009 .
t08   t06 with hold margin -0.1 on routes   final  -6.3   -37,385    8        0     54,933 .
t09   layer room 0.1, 0.05, 0, margin -0.1  final  -0.2   -25,334    2        0     55,782 .
t10   layer room 0.1, 0, 0, margin 0        final  +0.9   -32,933    0        0     63,934 .
t11   t10 with hold margin -0.1             final  -4.0   -42,469    0        0     59,264 .
t12   t10 from stitching, new slow view     final  +2.9   -58,581    1        0     58,855 all 1 min 53 s
t13   t12 with 5% of M2 kept back           final  +1.4   -69,973    0        0     59,375 route 75 s
t14   t13 from stitching, new fast view     final  -1.0   -59,425    0        0     61,392 all 1 min 54 s
t15   t14 with the clock gates moved to the final  +1.4   -36,373    0        0     57,850 all 1 min 55 s
      middle of their registers
===== ===================================== ====== ====== ========== ======== ===== ====== ============

Layer room gives the share of M2, M3 and M4 to M7 that global routing keeps
back. t15 was the committed flow at the end of these runs. The records are
``top_t01_t02_regions.rst``, ``top_t03_chain_order.rst``,
``top_t04_t13_routing.rst`` and ``top_t15_clock_gates.rst``.

Runs from synthesis
-------------------

Runs t16 to t20 start again from synthesis after the resolver's timing fix,
t21 after the tie rows and the timing ECO, and t22 after the grid change. Setup and hold are after
extraction at the final stage, and slew misses are those of the final
stage's limits report.

===== =================================== ========= ======== ======= ==== ======== ======
Run   Change                              Setup SS  TNS      Hold FF DRC  Slew     Cells
                                                                          misses
===== =================================== ========= ======== ======= ==== ======== ======
t16   committed flow, current RTL         -16.4     -527.2   -4.0    0    2,220    59,403
t19   committed flow                      -5.2      -15.0    +1.4    0    2,220    58,734
t20   port buffers, tie nets renamed      -4.5      -4.6     +4.9    0    2,220    .
t21   tie rows beside the outer banks,    +4.49     0        +6.87   0    0        59,759
      2.268 um edge strips, timing ECO
t22   bank grid M7, M8 and M9 at 12.5 um, +4.70     0        +7.35   0    0        58,406
      ECO takes stale hold buffers off
t23   core M7 straps 0.544 um wide        +1.53     0        +5.00   0    0        62,627
t24   t23 routed, ECO gives early port    +2.33     0        +7.58   0    0        62,677
      registers their own clock buffer
t25   V6 cuts of the rails' stacks spread +10.8     0        +6.80   0    0        59,547
===== =================================== ========= ======== ======= ==== ======== ======

t25 is the flow as committed. The records are
``top_t16_t19_after_resolver_fix.rst`` (t16 to t20, with the trials t17 and
t18), ``top_t21_tie_rows_eco.rst`` and ``top_t22_grid.rst`` (t22 and t23).
