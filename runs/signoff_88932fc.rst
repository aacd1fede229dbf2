Whole sign-off from a clean checkout, commit 88932fc
===================================================

``make signoff`` ran on commit ``88932fc`` in a fresh clone with an empty
``build/``. It rebuilt both levels from synthesis to GDS, ran the bank's and
then the top's whole sign-off run with ``--record``, and then the project's
own checks on the same databases. Every step passed::

   PASS final-bank (154 s)
   PASS views-bank (21 s)
   PASS final-top (278 s)
   PASS signoff-run-bank (1858 s)
   PASS signoff-run-top (3214 s)
   PASS equiv-final-bank (8 s)
   PASS equiv-final-top (16 s)
   PASS scan-shift-bank (15 s)
   PASS scan-shift-top (383 s)
   PASS four-state (0 s)
   PASS bench (74 s)
   PASS check-targets (2 s)
   PASS flat_timing (80 s)
   signoff: 14 passed, 0 failed

The rebuilt layouts are the ones recorded before: the bank's DEF is byte for
byte that of layout run r09, and the top's that of back-end run t25, which
had passed nine checks in an ``--only`` run. The four-state step built and
ran its simulation afresh, in under a second of wall time.

Verdicts and figures
--------------------

::

   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3205 s     (bfc_top)
   PASS  levels       1 of 1 items passed, 0 s        (bfc_top)
   PASS  goals        4 of 4 items passed, 0 s        (bfc_top)

========================== ============ ============
Figure                     bfc_bank     bfc_top
========================== ============ ============
setup slack, SS (ps)       +25.0        +17.3
hold slack, FF (ps)        +14.9        +6.5
port skew (ps)             14.3         12.0
static drop                0.69%        1.60% (11.2 mV)
power, workload (mW)       36.6         317.8
cells after routing        41,616       59,547
cells, all levels          .            244,418
mutants, all / control     96.7 / 95.0% 93.3 / 90.0%
lines / branches           100 / 98.6%  99.8 / 99.4%
die area (um2)             24,992.7     236,570.1
========================== ============ ============

The top's run read 12.0 ps of port skew against 20.1 ps on t24, and +17.3
ps of setup against +5.4 ps, because t25's ECO started from another routed
database (see the top run records). Both runs are in ``signoff_runs.csv``
(written by ``scripts/signoff_report.py row``) and their figures in
``signoff.csv`` (written by the sign-off command's ``--record``).

Flat timing
-----------

``make flat-timing`` linked the top's final netlist with eight copies of the
bank's, with sign-off's extraction of each level::

   mode func
   corner check        WNS          TNS
   SS     setup       17.4          0.0
   SS     hold        17.4          0.0
   FF     setup      159.4          0.0
   FF     hold         6.5          0.0
   failing endpoints: setup 0, hold 0
   flat timing func: passed
   flat timing shift: passed

The worst setup end is ``u_resolver.u_transit.gen_slot[3].held_entry[156]``
(+17.36 ps) and the worst hold end the scan input of
``u_export_port.exp_data[242]`` (+6.51 ps), both on the top's own paths.
Against t24 (+5.4 ps setup, +2.7 ps hold) both margins grew. The figures of
each bank's path are in the bank-path note.
