Whole sign-off runs of release 1.1
===================================

Both grades were signed off from clean checkouts, each clone with an empty
``build/``, on a machine of 15 cores and 48 GB that the runs shared.

1.35 GHz grade, ``make signoff`` on ``d3b43a7``
-----------------------------------------------

``d3b43a7`` has the flow files of ``67a33a0``, so every layout step of the
1.45 GHz grade stands in it, switched off at 1.35 GHz. This run is the
grade's first ``make signoff`` of release 1.1 in which every step passed in
one call. The top's release run of the 1.45 GHz grade had ended three
minutes before its top run started, and only the 1.45 GHz bank's release
run shared the machine with it::

   PASS signoff-clean (0 s)
   PASS final-bank (103 s)
   PASS views-bank (14 s)
   PASS final-top (225 s)
   PASS signoff-run-bank (1560 s)
   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff-run-top (3612 s)
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS equiv-final-bank (6 s)
   PASS equiv-final-top (166 s)
   PASS scan-shift-bank (11 s)
   PASS scan-shift-top (295 s)
   PASS four-state (0 s)
   PASS bench (66 s)
   PASS check-targets (2 s)
   PASS flat_timing (69 s)
   signoff: 0 open
   signoff: 14 passed, 0 failed

The final DEF and netlist of both levels equal release 1.0.1's byte for
byte (bank ``final.def`` ``37098e1e0059362b...``, netlist
``bfc3076a18788b2a...``; top ``final.def`` ``076dcda338adbf5d...``,
netlist ``fac559ae76dba7a8...``), so the 1.45 GHz grade's settings leave
the 1.35 GHz grade's layouts as released. Every figure equals release
1.0.1's, and no margin shrank:

======================================== ================ ================
Figure (sign-off's reports)              1.0.1            ``d3b43a7``
======================================== ================ ================
bank setup at SS, hold at FF             +18.8, +15.0 ps  +18.8, +15.0 ps
top setup at SS, hold at FF              +27.8, +4.1 ps   +27.8, +4.1 ps
top shift setup at SS                    +337.6 ps        +337.6 ps
flat func setup at SS, hold at FF        +18.4, +4.1 ps   +18.4, +4.1 ps
flat shift setup at SS, hold at FF       +337.6, +4.1 ps  +337.6, +4.1 ps
static drop, bank and top                0.66%, 1.70%     0.66%, 1.70%
power on the workload, bank and top      36.60, 317.92 mW 36.60, 317.92 mW
top clock at SS, skew                    538.6, 155.1 ps  538.6, 155.1 ps
port registers from the mean, bank, top  16.5, 19.7 ps    16.5, 19.7 ps
SLVT share, bank and top                 10.3%, 17.1%     10.3%, 17.1%
======================================== ================ ================

1.35 GHz grade, ``make signoff`` on ``d680d1c``
-----------------------------------------------

::

   PASS signoff-clean (1 s)
   PASS final-bank (97 s)
   PASS views-bank (14 s)
   PASS final-top (228 s)
   PASS signoff-run-bank (1435 s)
   FAIL signoff-run-top (390 s)
   PASS equiv-final-bank (18 s)
   PASS equiv-final-top (248 s)
   PASS scan-shift-bank (13 s)
   PASS scan-shift-top (420 s)
   PASS four-state (0 s)
   PASS bench (92 s)
   PASS check-targets (2 s)
   PASS flat_timing (119 s)
   signoff: 0 open
   signoff: 13 passed, 1 failed

The top's whole run was killed by the kernel's out-of-memory handler
(``Killed`` in its log, after the design, placement, crossings and rtl
checks had passed), while the 1.45 GHz grade's ``make signoff`` ran its own
top run beside it. Run again with ``make signoff-run-top`` in the same
clone, it was killed twice more, each time beside another top run. The
top's release run on the same build then passed::

   signoff run signoff/bfc_bank.toml --release   (79 min)
   SIGNOFF PASS bfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bfc_top.toml --release    (102 min)
   SIGNOFF PASS bfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The build's final DEF and netlist of both levels equal release 1.0.1's byte
for byte (bank ``final.def`` ``37098e1e0059362b...``, top ``final.def``
``076dcda338adbf5d...``), and so do those of a layout-only rebuild at
``30bcc72``: every layout step added for the 1.45 GHz grade is off at
1.35 GHz. Every figure equals release 1.0.1's: setup at SS +18.8 ps (bank)
and +27.8 ps (top), hold at FF +15.0 and +4.1 ps, static drop 0.66% and
1.70%, 317.92 mW at the top on the workload, and flat timing func +18.4 ps
setup at SS and +4.1 ps hold at FF, shift +337.6 and +4.1 ps. No margin
shrank. The flat timing read sign-off's own extraction of the top, which
the first killed run had written before it stopped.

1.35 GHz grade, ``make signoff`` on ``4521a7a``
-----------------------------------------------

::

   PASS signoff-clean (0 s)
   PASS final-bank (129 s)
   PASS views-bank (21 s)
   PASS final-top (306 s)
   PASS signoff-run-bank (1972 s)
   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL signoff-run-top (848 s)
   PASS equiv-final-bank (14 s)
   PASS equiv-final-top (212 s)
   PASS scan-shift-bank (15 s)
   PASS scan-shift-top (361 s)
   PASS four-state (0 s)
   PASS bench (109 s)
   PASS check-targets (3 s)
   PASS flat_timing (104 s)
   signoff: 0 open
   signoff: 13 passed, 1 failed

The top's whole run was killed by the out-of-memory handler after its grid
check (``Killed``; the kernel log names the run's own process, 9.0 GB
resident), while the 1.45 GHz grade's bank whole run and its bank release
run shared the machine. The final DEF and netlist of both levels again
equal release 1.0.1's (bank ``final.def`` ``37098e1e0059362b...``, top
``final.def`` ``076dcda338adbf5d...``), and so do those of a layout-only
rebuild at ``5fb0ee4``, whose pins stage draws the shared pin plan at the
1.45 GHz grade only. Flat timing read the same figures as on ``d680d1c``:
func +18.4 ps setup at SS and +4.1 ps hold at FF, shift +337.6 and +4.1 ps.
The top's whole run was then made again in the same clone, with no other
whole sign-off run beside it (the 1.45 GHz grade's project steps, a layout
chain and an early sign-off run shared the machine)::

   make signoff-run-top                             (3,876 s)
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with release 1.0.1's figures: +27.8 ps of setup at SS, +4.1 ps of hold at
FF, 1.70% drop and 317.92 mW. Every step of this ``make signoff`` has so
passed on one build, the top's in a second call.

1.45 GHz grade, ``make signoff GRADE=1450``
-------------------------------------------

Four whole runs were made. Each judged a top whose pins the grade's own pin
placer had placed; see Pins below.

* ``d680d1c``: the top run failed ``ir`` (VSS 2.2553%, 15.8 mV at
  ``clkbuf_leaf_10_clk`` in the west edge site) with 24 checks passed, and
  was stopped before drc. The bank's whole run and release run passed (29
  checks at release).
* ``30bcc72`` (port clock buffers on the export port only, closure run
  g-t7): ``SIGNOFF PASS bfc_bank_1450`` (28 checks) and ``SIGNOFF FAIL
  bfc_top_1450`` with 28 checks passed and ``ir`` failed: VSS 2.0071%, 14.1
  mV at ``clkbuf_leaf_125_clk`` (332.262, 136.08) um, at a hub row's end.
* ``a4af2ad`` (M3 straps along the hub edges, g-t9): bank PASS (28 checks);
  top ``SIGNOFF FAIL`` with 28 checks passed and ``ir`` failed only because
  ``signoff/pending`` still held the ``bfc_top_1450:ir`` row (``nothing
  fails under the pending row``): VSS read 1.82% (12.7 mV) and VDD 1.55%,
  against 2%. Its project steps passed (13 of 14 steps).
* ``0da0f8c`` (the row removed), below.

::

   make signoff GRADE=1450 on 0da0f8c
   PASS signoff-clean_1450 (0 s)
   PASS final-bank_1450 (153 s)
   PASS views-bank_1450 (20 s)
   PASS final-top_1450 (311 s)
   PASS signoff-run-bank_1450 (1956 s)
   SIGNOFF PASS bfc_bank_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff-run-top_1450 (4282 s)
   SIGNOFF PASS bfc_top_1450: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS equiv-final-bank_1450 (7 s)
   PASS equiv-final-top_1450 (1190 s)
   PASS scan-shift-bank_1450 (15 s)
   PASS scan-shift-top_1450 (425 s)
   PASS four-state_1450 (0 s)
   PASS bench_1450 (76 s)
   PASS check-targets_1450 (2 s)
   PASS flat_timing_1450 (82 s)
   signoff: 0 open
   signoff: 14 passed, 0 failed

   signoff run signoff/bfc_bank_1450.toml --release  (a4af2ad's build, the same bank DEF; 2,953 s)
   SIGNOFF PASS bfc_bank_1450: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bfc_top_1450.toml --release   (0da0f8c's build; 4,328 s)
   SIGNOFF PASS bfc_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts of ``a4af2ad`` and ``0da0f8c`` are the same byte for byte
(final DEF of both levels), and the bank's final DEF equals that of
``30bcc72`` and ``d680d1c``. The whole top run's timing, from its own
reports (``build/1450/signoff/bfc_top/timing/MODE/CORNER/sta.tsv``): setup
at SS +16.4 ps in func and +311.9 ps in shift, hold at FF +2.6 ps in both
modes. Flat timing across both levels, on sign-off's own extraction of
each level: func +12.1 ps of setup at SS and +3.2 ps of hold at FF, shift
+311.9 and +3.2 ps. Scan shift: the top's 17 chains (64,969 flops) and the
bank's 2 chains (6,264) shift as listed.

1.45 GHz grade with the shared pins, ``make signoff GRADE=1450`` on ``67a33a0``
-------------------------------------------------------------------------------

``67a33a0`` adds the row gap's M3 straps to ``ccf3092`` (closure run
g-t18). Its build's top equals that of the scratch run g-t18 (final DEF
``e705fe7028324ff4...``, netlist ``8bdba4138f419f59...``), and its bank
that of ``0da0f8c``::

   PASS signoff-clean_1450 (1 s)
   PASS final-bank_1450 (101 s)
   PASS views-bank_1450 (14 s)
   PASS final-top_1450 (272 s)
   PASS signoff-run-bank_1450 (1539 s)
   SIGNOFF PASS bfc_bank_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff-run-top_1450 (3668 s)
   SIGNOFF PASS bfc_top_1450: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS equiv-final-bank_1450 (6 s)
   PASS equiv-final-top_1450 (1024 s)
   PASS scan-shift-bank_1450 (12 s)
   PASS scan-shift-top_1450 (303 s)
   PASS four-state_1450 (0 s)
   PASS bench_1450 (66 s)
   PASS check-targets_1450 (1 s)
   PASS flat_timing_1450 (69 s)
   signoff: 0 open
   signoff: 14 passed, 0 failed

The top's timing from its own reports: setup at SS +7.7 ps in func and
+311.8 ps in shift, hold at FF +3.1 ps in func and +3.3 ps in shift; flat
timing across both levels on sign-off's extraction: func +8.4 ps of setup
at SS and +1.6 ps of hold at FF, shift +311.8 and +1.7 ps. Static drop
1.78% on VSS (12.46 mV at ``clkbuf_leaf_70_clk``, the row gap's west end)
and 1.75% on VDD (12.23 mV at the west edge's input buffers). Power on the
workload 344.71 mW at the top and 38.83 mW in a bank; the top's registers
see ``clk`` after 552.2, 411.8 and 332.1 ps at SS, TT and FF with 152.6,
113.4 and 97.8 ps of skew, and the port registers stand up to 28.6 ps
from the mean (bar 34.5 ps). SLVT is 25.4% of the top's 63,610 cells and
10.5% of the bank's 37,374.

Both levels' release runs were then made on this build, each with an
output folder of its own, the top's alone on the machine and the bank's
beside the 1.35 GHz grade's ``make signoff``::

   signoff run signoff/bfc_top_1450.toml --release   (3,912 s, 13.9 GB at most)
   SIGNOFF PASS bfc_top_1450: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/bfc_bank_1450.toml --release  (2,210 s)
   SIGNOFF PASS bfc_bank_1450: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run read the whole run's figures again: setup at SS
+7.694 ps, hold at FF +3.122 ps, 344.71 mW, and every release bar passed
(``record`` 17 of 17). The clone's working tree held the whole run's
uncommitted table rows (committed since), and they were set aside for both
release runs, so each judged ``67a33a0`` as committed. The bank's release
run on ``c70f071``'s build, with the same bank DEF (``57bb04909aea18ed...``),
had passed before (its verdict is under the run on ``ccf3092`` below).

1.45 GHz grade with the shared pins, ``make signoff GRADE=1450`` on ``ccf3092``
-------------------------------------------------------------------------------

The grade's first whole runs with the 1.35 GHz grade's top pins, after the
closure runs g-t11 to g-t17 (1.45 GHz grade: closure runs). Its build's
top equals that of the scratch run g-t17 (final DEF ``775c3d7bc9bc27aa...``,
netlist ``7cb61806e4cbcdeb...``), and its bank that of ``0da0f8c`` (final
DEF ``57bb04909aea18ed...``)::

   PASS signoff-clean_1450 (0 s)
   PASS final-bank_1450 (95 s)
   PASS views-bank_1450 (14 s)
   PASS final-top_1450 (268 s)
   PASS signoff-run-bank_1450 (1494 s)
   SIGNOFF PASS bfc_bank_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL signoff-run-top_1450 (3704 s)
   SIGNOFF FAIL bfc_top_1450 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
       fail drop/VSS: 2.2226 % (at most 2), 15.6 mV at clkbuf_leaf_70_clk (8.154, 162.54)
   PASS equiv-final-bank_1450 (6 s)
   PASS equiv-final-top_1450 (983 s)
   PASS scan-shift-bank_1450 (11 s)
   PASS scan-shift-top_1450 (314 s)
   PASS four-state_1450 (0 s)
   PASS bench_1450 (64 s)
   PASS check-targets_1450 (2 s)
   PASS flat_timing_1450 (68 s)
   signoff: 0 open
   signoff: 13 passed, 1 failed

   signoff run signoff/bfc_bank_1450.toml --release  (c70f071's build, the same bank DEF; 2,149 s)
   SIGNOFF PASS bfc_bank_1450: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's timing from its own reports: setup at SS +8.6 ps in func and
+311.8 ps in shift, hold at FF +3.1 ps in both modes; flat timing across
both levels on sign-off's extraction: func +8.6 ps of setup at SS and +1.5
ps of hold at FF, shift +311.8 and +1.5 ps. Power on the workload 344.71
mW; the top's registers see ``clk`` after 552.3, 411.8 and 332.1 ps at SS,
TT and FF, with 152.6 ps of skew at SS, and the port registers stand up to
28.7 ps from the mean (bar 34.5 ps). SLVT is 25.4% of the top's cells
(63,613) and 10.5% of the bank's. The one failing check is the static drop
at the row gap's west end (1.45 GHz grade: closure runs, Static drop at
the top); ``67a33a0`` draws a pair of M3 straps there, and no whole run of
that commit has finished.

A scratch run of sign-off's timing group on the same build before the
whole run (``--only timing``, g-t16's layout, ``c70f071``) had failed hold
at FF by 0.34 ps from ``exp_ready`` to ``u_export_port.count[1]``; that
end's short branch got its buffer in ``ccf3092`` (g-t17), and the timing
group on g-t17's and g-t18's layouts passed.

Pins
----

The 1.45 GHz grade's runs up to ``0da0f8c`` judge a top whose pins are
not those of the 1.35 GHz grade. The
top's pins stage ran the pin placer at each grade, the placer follows the
netlist, and the grade's synthesis at 689.7 ps gives a netlist of its own:
the final DEFs of ``4521a7a`` (1.35 GHz) and ``0da0f8c`` (1.45 GHz) place
542 of the top's 575 pins differently (the bank's 1,692 pins are the same).
One chip floorplan must serve both grades, so the passes above do not sign
off the 1.45 GHz grade. ``5fb0ee4`` makes both grades draw one pin plan;
the runs on ``ccf3092`` above are the first with it.

Figures
-------

Of ``make signoff GRADE=1450`` on ``0da0f8c``, with its own top pins:

======================================== ============================ ============================
Figure                                   bank                         top
======================================== ============================ ============================
setup at SS, 689.7 ps                    +15.6 ps                     +16.4 ps
hold at FF                               +18.4 ps                     +2.6 ps
static IR drop (share)                   0.72%, 5.06 mV (1%)          1.82%, 12.7 mV (2%)
power on the workload                    38.83 mW                     344.50 mW
port registers from the mean             14.4 ps                      32.1 ps (bar 34.5 ps)
clock arrival at SS, TT, FF              267.6, 196.2, 155.8 ps       516.3, 385.1, 311.0 ps
clock skew at SS, TT, FF                 32.6, 28.8, 26.4 ps          182.5, 136.3, 114.3 ps
cells after routing                      37,374                       63,844
======================================== ============================ ============================

Against the 1.35 GHz grade the bank's setup slack went from +18.8 to
+15.6 ps on a period 51 ps shorter, its hold from +15.0 to +18.4 ps and its
drop from 0.66 to 0.72%; its power rose from 36.60 to 38.83 mW, mostly the
SRAMs at the faster clock (4.09 to 4.21 mW each against 3.80 to 3.93 mW).
At the top the registers see ``clk`` after 516.3 ps at SS (538.6 ps at
1.35 GHz), with 182.5 ps of skew (155.1 ps), and the port registers stand
up to 32.1 ps from the mean (19.7 ps), near the bar of 5% of 689.7 ps; the
top's power on the workload is 344.50 mW (317.92 mW), and its drop 1.82%
(1.70%).

Setup-critical ends (under 50 ps at SS) that carry hold buffers
(``make hold-buffer-ends`` on each build):

============== ==================== ======================== ========================
Level          1.35 GHz (release)   1.45 GHz (``30bcc72``)   1.45 GHz (``0da0f8c``)
============== ==================== ======================== ========================
bank           177 of 1,132         89 of 1,712              89 of 1,712
top            2 of 67              22 of 517                23 of 517
============== ==================== ======================== ========================
