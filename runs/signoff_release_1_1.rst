Whole sign-off runs of release 1.1
===================================

Both grades were signed off from clean checkouts, each clone with an empty
``build/``, on a machine of 15 cores and 48 GB that the runs shared.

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

1.45 GHz grade, ``make signoff GRADE=1450``
-------------------------------------------

The first whole run, on ``d680d1c``, ended its top run with one failed
check (``ir``: VSS 2.2553%, 15.8 mV at ``clkbuf_leaf_10_clk`` in the west
edge site, against the top's 2%) with 24 checks passed, slack among them;
it was stopped before drc. The bank's whole run and release run on that
build passed (29 checks at release). ``30bcc72`` keeps the port clock
buffers to the export port (1.45 GHz grade: closure runs, g-t7), and its
run is the grade's:

::

   PASS signoff-clean_1450, final-bank_1450, views-bank_1450, final-top_1450
   PASS signoff-run-bank_1450
   SIGNOFF PASS bfc_bank_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL signoff-run-top_1450 (5707 s)
   SIGNOFF FAIL bfc_top_1450 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  ir   1 of 2 items passed
          fail drop/VSS: 2.0071 % (at most 2), 14.1 mV at clkbuf_leaf_125_clk (332.262, 136.08)

The whole top run's timing, read from its own reports
(``build/1450/signoff/bfc_top/timing/MODE/CORNER/sta.tsv``): setup at SS
+16.2 ps in func and +311.9 ps in shift, hold at FF +2.6 ps in both modes.
The project's own steps of this ``make signoff`` (equivalence of both final
netlists, scan shift, the four-state run, the bench, the targets and flat
timing) come after the top's run and had not ended when this record was
written.

Figures
-------

======================================== ============================ ============================
Figure                                   bank                         top
======================================== ============================ ============================
setup at SS, 689.7 ps                    +15.6 ps                     +16.2 ps
hold at FF                               +18.4 ps                     +2.6 ps
static IR drop (share)                   0.72%, 5.06 mV (1%)          2.0071%, 14.1 mV (2%), fails
power on the workload                    38.83 mW                     344.50 mW
port registers from the mean             14.4 ps                      32.1 ps (bar 34.5 ps)
clock arrival at SS, TT, FF              267.6, 196.2, 155.8 ps       516.3, 385.1, 311.0 ps
cells after routing                      37,374                       63,844
SLVT share                               10.5%                        29.0%
======================================== ============================ ============================

Against the 1.35 GHz grade the bank's setup slack went from +18.8 to
+15.6 ps on a period 51 ps shorter, its hold from +15.0 to +18.4 ps and its
drop from 0.66 to 0.72%; its power rose from 36.60 to 38.83 mW, mostly the
SRAMs at the faster clock (4.09 to 4.21 mW each against 3.80 to 3.93 mW).

Setup-critical ends (under 50 ps at SS) that carry hold buffers
(``make hold-buffer-ends`` on each build):

============== ==================== ====================
Level          1.35 GHz (release)   1.45 GHz (``30bcc72``)
============== ==================== ====================
bank           177 of 1,132         89 of 1,712
top            2 of 67              22 of 517
============== ==================== ====================

At the top the 1.45 GHz grade's registers see ``clk`` after 516.3 ps at SS
(538.6 ps at 1.35 GHz), with 182.5 ps of skew (155.1 ps), and its port
registers stand up to 32.1 ps from the mean (19.7 ps), near the bar of 5%
of 689.7 ps; its power on the workload is 344.50 mW (317.92 mW).
