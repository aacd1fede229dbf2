Layout runs
===========

The table holds every layout run of both levels, from the bank's first
route and the top's first placement to the whole sign-off runs of ``make
signoff``. Bank runs (r) go from the bank netlist of 25,616 cells to the
final database. Top placement runs (p) end at placement. Top back-end runs
t01 to t15 start from one placed top (``build/top/place.odb``, 65,234 cells)
and go on from scan stitching, and t16 to t25 start again from synthesis.
A whole sign-off run is named by its commit and has a row for each level.
A dot means that the figure was not taken.

=======  =====  ==================================  ========  ======  ==========  ======  =============  =====  ============  ======  ==============
Run      Level  Change                              Stage     WNS     TNS         Hold    Overflow       DRC    Area (um2)    Cells   Runtime
=======  =====  ==================================  ========  ======  ==========  ======  =============  =====  ============  ======  ==============
r01      bank   committed flow                      final     +9.8    0           +4.9    48 / 51        2,503  17,011 (70%)  .       route 59 s
r02      bank   macro spacing, row halo, hold       final     +9.2    0           +10.5   41 / 75        0      17,350 (71%)  .       all 100 s
                margin 20 at route
r03      bank   r02 with placement density 0.50     final     +13.1   0           +11.4   592 / 557      0      17,355 (71%)  .       all 75 s
r04      bank   r02 with the columns kept free      final     +3.7    0           +7.3    284 / 938      0      17,157 (70%)  .       all 81 s
r05      bank   r02 with hold margin 25 at route    final     +10.4   0           +13.6   41 / 85        0      17,469 (72%)  .       route 98 s
r06      bank   r05 with SI on the flop's own QN    final     -20.1   -138.6      +5.1    3,323 / 2,631  0      17,263 (71%)  .       all 205 s
                in place of tie cells
r07      bank   r05 with hold margin 25 at the      final     +6.7    0           +13.2   44 / 95        0      17,546 (72%)  .       all 133 s
                clock tree too
r08      bank   r05 with 0.10 in place of 0.15 on   final     +8.0    0           +16.2   468 / 203      0      17,485 (72%)  .       route 49 s
                M4 to M6 in global routing
r09      bank   r05 without setup repair at         final     +16.3   0           +16.2   14 / 61        0      17,489 (72%)  41,616  all 97 s
                placement
p01      top    real netlist, flavours kept         place     -137.7  -107,966    .       0              .      .             65,835  .
p02      top    p01 with SLVT swaps in repair       place     -66.4   -8,076      .       0              .      .             65,234  .
p03      top    resolver with registered rule-2     place     +43.2   0           .       0              .      .             .       .
                and at-limit bits
t01      top    first flow: regions kept, chains    tree      .       -1,843,611  -238.2  .              .      .             .       tree 54 s
                in curve order, hold margin 10
t02      top    regions removed, ``scan_en`` paths  tree      .       -52,669     +1.0    .              .      .             .       tree 33 s
                cut, hold margin 5 (cap 40%)
t03      top    t02 with chains grouped by clock    tree      .       -56,611     +5.8    .              .      .             .       tree 32 s
                gate
t04      top    t03 routed with the bank's layer    route     .       .           .       513            0      .             .       route 70 s
                room and ``repair_design``
t05      top    t04 with layer room 0.3, 0.2, 0.1   final     .       -38,330     +3.2    59             0      .             59,235  route 86 s
                and no ``repair_design``
t06      top    layer room 0.2, 0.1, 0.05           final     .       -39,638     +4.2    8              0      .             59,082  .
t07      top    t06 with hold margin 0 on routes    final     .       -34,754     +4.3    8              0      .             59,009  .
t08      top    t06 with hold margin -0.1 on        final     .       -37,385     -6.3    8              0      .             54,933  .
                routes
t09      top    layer room 0.1, 0.05, 0, margin     final     .       -25,334     -0.2    2              0      .             55,782  .
                -0.1
t10      top    layer room 0.1, 0, 0, margin 0      final     .       -32,933     +0.9    0              0      .             63,934  .
t11      top    t10 with hold margin -0.1           final     .       -42,469     -4.0    0              0      .             59,264  .
t12      top    t10 from stitching, new slow view   final     .       -58,581     +2.9    1              0      .             58,855  all 1 min 53 s
t13      top    t12 with 5% of M2 kept back         final     .       -69,973     +1.4    0              0      .             59,375  route 75 s
t14      top    t13 from stitching, new fast view   final     -109.0  -59,425     -1.0    0              0      .             61,392  all 1 min 54 s
t15      top    t14 with the clock gates moved to   final     -95.0   -36,373     +1.4    0              0      .             57,850  all 1 min 55 s
                the middle of their registers
t16      top    committed flow, current RTL         final     -16.4   -527.2      -4.0    .              0      .             59,403  .
t17      top    tie runs of 8 pins                  route     .       .           .       .              98     .             .       .
t18      top    tie runs of 96 with a buffer        final     -28.6   -58.7       +3.8    .              0      .             .       .
t19      top    committed flow                      final     -5.2    -15.0       +1.4    .              0      .             58,734  .
t20      top    port buffers, tie nets renamed      final     -4.5    -4.6        +4.9    .              0      .             .       .
t21      top    tie rows beside the outer banks,    final     +4.49   0           +6.87   .              0      .             59,759  .
                2.268 um edge strips, timing ECO
t22      top    bank grid M7, M8 and M9 at 12.5     final     +4.70   0           +7.35   .              0      .             58,406  .
                um, ECO takes stale hold buffers
                off
t23      top    core M7 straps 0.544 um wide        final     +1.53   0           +5.00   .              0      .             62,627  .
t24      top    t23 routed, ECO gives early port    final     +2.33   0           +7.58   .              0      .             62,677  .
                registers their own clock buffer
t25      top    V6 cuts of the rails' stacks        final     +10.8   0           +6.80   .              0      .             59,547  .
                spread
88932fc  bank   ``make signoff`` from a clean       sign-off  +25.0   0           +14.9   .              0      6,143.0       41,616  1,856 s
                checkout, layout of r09             PASS
88932fc  top    the same run, layout of t25         sign-off  +17.3   0           +6.5    .              0      10,178.2      59,547  3,213 s
                                                    PASS
8314280  bank   ``make signoff`` on the hold        sign-off  +21.9   0           +14.0   .              .      5,734.1       37,040  1,753 s
                repair trial: chains by clock-tree  PASS
                leaf, repair of ends under the
                margin
8314280  top    the same run, with the lockup       sign-off  +9.8    0           +6.1    .              .      10,128.0      58,717  3,504 s
                latches into the banks moved        FAIL
                                                    (clocks)
d112bee  bank   ``make signoff`` on the hold        sign-off  +18.8   0           +15.0   .              0      5,798.1       36,712  1,672 s
                repair at its causes: chain heads   PASS
                kept as well
d112bee  top    the same run: clock gates copied    sign-off  +27.8   0           +4.1    .              0      10,146.1      57,291  3,704 s
                by band, lockup latches balanced,   PASS
                inputs' hold repaired early
=======  =====  ==================================  ========  ======  ==========  ======  =============  =====  ============  ======  ==============

The columns are these:

* WNS is the worst setup slack at the slow corner (SS), in ps. Bank runs,
  t14, t15 and t16 on give it after extraction at the final stage,
  placement runs with ideal clocks and estimated wires, and whole runs after
  sign-off's own extraction.
* TNS is the total negative setup slack at SS, in ps, after the stage
  reached.
* Hold is the worst hold slack at the fast corner (FF), in ps, after the
  stage reached and after extraction at the final stage.
* Overflow is, for bank runs, the global route's excess in tracks before and
  after the repair on global routes, and for top runs the gcell edges over
  capacity at the first global route (at placement for p01 to p03).
* DRC counts the router's violations after detailed routing, and for whole
  runs the router violations that sign-off reads. Sign-off's DRC counts no
  class of error beyond those of a stock block in either whole run, and it
  passed both levels of the run on ``8314280``.
* Area is, for bank runs, the design area of cells and macros with the core
  utilization, and for whole runs sign-off's cell area, standard cells
  alone.
* Cells leave out taps and fill and are counted after routing, or at
  placement for p01 and p02, for which it was not recorded whether taps are
  in.
* Runtime is wall time on 4 threads, for the whole flow ("all") or for the
  stage that the run changed. t06 to t11 ran two at a time on 2 threads each
  and have none. For whole runs it is the time of each level's sign-off
  run.

Setup of t01 to t13 was recorded only as TNS. Layer room gives the share of
M2, M3 and M4 to M7 that global routing keeps back. The bank is timed in the
top runs by its views, which were rebuilt from the bank's second route while
t01 to t15 went on. The trees of t01 to t11 were built against the views of
the first route. The second route's slow view, which reads about 15 ps more
clock insertion, timed t06 to t11 from the global route on and t12 and t13
throughout, with the first route's fast view. t14 and t15 use both views of
the second route.

Some runs have figures outside these columns:

================== ========================================================
Run                Figure
================== ========================================================
p01, p02           SLVT share 7.9% and 13.0% of the cells at placement
t16 and t18 to t20 2,220 slew misses in the final stage's limits report, on
                   the tie nets of the outer banks
t21 to t25         no slew misses
================== ========================================================

Records
-------

r02, r05 and r09 were kept, the others were taken back. The bank's records
are ``r02_router_violations.rst``, ``r03_r04_congestion.rst``,
``r05_hold_margin.rst``, ``r06_r07_rejected.rst`` (which also covers r08) and
``r09_placement_repair.rst``.

The p02 misses were all in the resolver: one cycle picked a transit slot,
selected its key and compared it with the seven rule-2 window keys (24 logic
levels), and the packet-limit compare steered the decision. p03 keeps a
registered bit per slot for each and reaches +43.2 ps, with the resolver's
worst path at +46.9 ps.

Of the top's back-end runs, t15 was the committed flow at the end of the
first series, and t25 is the flow as committed now. The records are
``top_t01_t02_regions.rst``, ``top_t03_chain_order.rst``,
``top_t04_t13_routing.rst``, ``top_t15_clock_gates.rst``,
``top_t16_t19_after_resolver_fix.rst`` (t16 to t20, with the trials t17 and
t18), ``top_t21_tie_rows_eco.rst`` and ``top_t22_grid.rst`` (t22 and t23).

The whole runs are in ``signoff_runs.csv`` and their records in
``signoff_88932fc.rst`` and ``hold_repair.rst``. The run on ``88932fc``
rebuilt the layouts of r09 and t25 byte for byte and signed both levels off.
The run on ``8314280`` is the hold repair trial, whose top failed on the
clock slew at two moved lockup latches, so its flow was taken back. The run
on ``d112bee`` (``signoff_d112bee.rst``) signed off both levels with the
hold repair fixed at its causes, and its build is release 1.0.
The run on ``03ef13a`` (``signoff_03ef13a.rst``) rebuilt the same layouts
byte for byte and passed all fourteen steps with the top's new equivalence
step, and its build is release 1.0.1.

The 1.45 GHz grade's layout runs (g-b1 to g-b3 for the bank, g-t1 to g-t18
for the top) are in ``grade_1450_closure.rst``, after the release build's
baseline at that period in ``grade_1450_baseline.rst``. The whole runs of
both grades for release 1.1 (``make signoff`` on ``d680d1c``,
``4521a7a`` and ``d3b43a7``, ``make signoff GRADE=1450`` on ``d680d1c``,
``30bcc72``, ``a4af2ad``, ``0da0f8c``, ``ccf3092`` and ``67a33a0``) and
their release runs are in ``signoff_release_1_1.rst``. Up to ``0da0f8c``
the grade's tops had pins of their own; ``ccf3092`` is the first with the
shared pins, and its top failed the static drop; ``67a33a0`` passed every
step and both release runs, and its build is release 1.1's 1.45 GHz
grade. ``d3b43a7`` is the 1.35 GHz grade's first ``make signoff`` of the
release that passed every step in one call.

The runs of release 1.2, which rebuilt both levels at both grades from the
repaired RTL, are in ``release_1_2.rst``, with the eight runs that stopped
on the way and what each changed.

The runs of release 1.3, which laid out the top again at both grades from
the repaired transit set beside release 1.2's banks, are in
``release_1_3.rst``.

The top's own equivalence check, which ended without an answer on the
release 1.0 build, was bisected over the stages of that build in
``equivalence_copies.rst``: the first stage that stops proving is the copy
of the hub's clock gates.

Bank sign-off on r09
--------------------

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

Both runs wrote their figures to ``signoff.csv`` with ``--record``, which
now holds those of the whole run on ``d112bee``. The first run's branch
coverage was 87.7% and its mutants 20 of 30.

Sizing and the first synthesis
------------------------------

``WAYS`` stays at its planned value of 4. The first synthesis of each level
at full size gave the bank 25,616 cells (6,264 registers) against the plan's
30,000, and the top 44,087 cells (14,745 registers) against 35,000, both
below the specification's planned sizes of 60,000 and 70,000. A smaller
``WAYS`` would only shrink the bank, which is already under its estimate.
