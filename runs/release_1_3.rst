Layout runs of release 1.3
==========================

Release 1.3 changes only the resolver's transit set
(``rtl/bfc_resolver_transit.sv``), which lies in the top level (Design
review, rows 49 and 50). The bank's netlists did not change, and the bank's
final DEFs of commit ``9609f3a`` equal those of release 1.2 byte for byte at
both grades. The top was laid out again from the changed RTL with release
1.2's flow at both grades. Each grade ran in a clean clone of ``9609f3a``
with an empty ``build/``, step by step rather than in one call of ``make
signoff``: the steps of ``make signoff``'s build lane, then the bank's
whole run beside the top's build, the top's whole run once the bank's
report was written, and the project steps. The two grades ran side by side
on a machine of 15 cores and 48 GB.

Top build
---------

The layout tool's own readings of the top after its ECO, against release
1.2's build of the same flow:

=========  ========  ===============  ===============  ===================
Grade      Build     Setup at SS      Hold at FF       Clock mean at SS
=========  ========  ===============  ===============  ===================
1.35 GHz   1.2       +12.3 ps         +4.7 ps          555.1 ps
1.35 GHz   1.3       +13.3 ps         +5.2 ps          585.0 ps
1.45 GHz   1.2       +10.3 ps         -3.1 ps (1 end)  568.8 ps
1.45 GHz   1.3       +12.9 ps         +0.3 ps          576.1 ps
=========  ========  ===============  ===============  ===================

At 1.35 GHz the top's clock tree came out 30 ps later than in release
1.2's build (mean register arrival at SS 585.0 ps against 555.1 ps), which
is the spread from build to build that release 1.2 recorded at 1.45 GHz;
its setup and hold still gained. At 1.45 GHz the layout tool read +0.3 ps
of hold at FF after its second hold round, where release 1.2's build read
-3.1 ps on one end that sign-off then read as +3.1 ps. Both tops routed
with no router violation after the ECO. Both grades' tops passed
``check-floorplan-top``.

Bank whole runs
---------------

The bank's whole runs started as soon as the bank's views were written,
beside the top's build and two early sign-off runs of the top (``--only
slack,clocks,electrical,ir``), with 3 cores each. Both passed, with release
1.2's figures, since the layouts are the same::

   PASS signoff-run-bank (12130 s)
   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff-run-bank_1450 (11413 s)
   SIGNOFF PASS bfc_bank_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bank +26.3 ps of setup at SS and +16.3 ps of hold at FF at 1.35 GHz, +24.4
ps and +0.8 ps at 1.45 GHz; mutants 30 of 30 and 20 of 20 at both grades.
With 3 cores each the runs took more than twice as long as release 1.2's
(3,112 to 5,291 s with 6 cores), since the DRC windows waited behind the
gate-level benches.

The early top runs read the top's slack at both grades (1.35 GHz +10.4 ps
of setup at SS and +2.1 ps of hold at FF; 1.45 GHz +15.2 ps and +4.1 ps)
and passed ``slack`` and ``electrical``. Their ``ir`` check needs the
bank's sign-off report, which the bank's run writes only at its end, so the
1.45 GHz early run ended with ``ERROR ir: macro.report: there is no file
build/1450/signoff/bfc_bank/report.json`` and both early runs were
stopped. For the same reason a first top whole run at 1.35 GHz, started
before the bank's run had ended, was stopped 45 minutes in, after 13
checks had passed, and started again once the bank's report was written.
The top's whole run must follow the bank's, as ``make signoff`` orders
them.

Top whole runs
--------------

Each top's whole run started as the bank's run of its grade ended, with 7
cores each, side by side::

   PASS signoff-run-top (9353 s)
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS signoff-run-top_1450 (10062 s)
   SIGNOFF PASS bfc_top_1450: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ================================  ================================
Figure (sign-off's reports)   1.35 GHz                          1.45 GHz
============================  ================================  ================================
setup at SS, hold at FF       +10.4, +2.1 ps                    +15.2, +4.1 ps
static drop                   1.89% (13.3 mV)                   1.76% (12.3 mV)
power                         316.18 mW                         345.69 mW
clock at SS, skew             593.3, 152.4 ps                   583.8, 132.4 ps
port registers from the mean  24.3 ps                           17.4 ps
mutants, control mutants      93.3%, 95% (28 of 30, 19 of 20)   93.3%, 95% (28 of 30, 19 of 20)
============================  ================================  ================================

Against release 1.2's tops the 1.35 GHz grade lost 1.7 ps of setup and 2.4
ps of hold, and its drop fell from 1.91% to 1.89%. The 1.45 GHz grade lost
1.0 ps of setup, gained 1.0 ps of hold, and its drop fell from 1.94% to
1.76%.

Sign-off's ``bench`` check noted that the bench's runs took 52 s in all at
1.35 GHz and 56 s at 1.45 GHz, over the 40 s above which it warns that
``gatesim`` and ``mutants`` get slow. The cases added for release 1.3
(about 50,000 cycles in run ``review``) account for most of the increase.
The mutants check ended 6,154 s and 6,851 s into the two runs. Shorter
cases (fewer than 1,800 cycles before each check record) would serve the
same faults.

Project steps
-------------

The project steps of ``make signoff`` ran in each clone beside the whole
runs, and flat timing and the targets ran again once the top's whole run
had written its extraction, which flat timing reads::

   1.35 GHz: PASS equiv-final-bank (15 s), equiv-final-top (437 s),
             scan-shift-bank (25 s), scan-shift-top (826 s), four-state (1 s),
             bench (406 s), flat-timing (253 s), check-targets (5 s)
   1.45 GHz: PASS equiv-final-bank (14 s), equiv-final-top (2802 s),
             scan-shift-bank (24 s), scan-shift-top (816 s), four-state (1 s),
             bench (386 s), flat-timing (248 s), check-targets (6 s)

Flat timing in func read +18.0 ps of setup at SS and +2.1 ps of hold at FF
at 1.35 GHz, and +23.1 ps and +0.8 ps at 1.45 GHz, whose hold end is the
bank's own, as in release 1.2. In shift it read +337.5 ps and +2.1 ps, and
+310.6 ps and +0.8 ps. The 1.35 GHz top's least hold, +2.1 ps, is a scan
input of the export FIFO timed in func mode.

``make hold-buffer-ends`` lists 21 of 667 bank ends and 5 of 65 top ends
at 1.35 GHz, and 157 of 1,384 and 81 of 185 at 1.45 GHz. The 1.45 GHz top
has fewer ends under 50 ps than release 1.2's (284) but more of them carry
hold buffers (4 before).

``.ci/run`` on ``9609f3a``, from a clean checkout with an empty HOME, passed
all 22 steps in 4,733 s beside these runs. Its function checks of the top
read 28 of 30 and 19 of 20 mutants caught, with survivors 4, 13 and 99.

Not run
-------

``make signoff`` in one call, the release runs (``signoff run
--release``) and ``make handoff`` were not run on release 1.3.
