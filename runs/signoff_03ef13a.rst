Whole sign-off from a clean checkout, commit 03ef13a
====================================================

``make signoff`` ran on commit ``03ef13a`` in a fresh clone with an empty
``build/``. The commit changes the top's equivalence step
(runs/equivalence_copies.rst) and leaves the RTL, constraints and layout
flow of ``d112bee`` as they were. Every one of its fourteen steps passed::

   PASS final-bank (132 s)
   PASS views-bank (31 s)
   PASS final-top (519 s)
   PASS signoff-run-bank (1838 s)
   PASS signoff-run-top (3207 s)
   PASS equiv-final-bank (8 s)
   PASS equiv-final-top (180 s)
   PASS scan-shift-bank (12 s)
   PASS scan-shift-top (328 s)
   PASS four-state (0 s)
   PASS bench (71 s)
   PASS check-targets (1 s)
   PASS flat_timing (83 s)
   signoff: 0 open
   signoff: 14 passed, 0 failed

The whole step took 107 minutes of wall time. Other runs shared the
machine (a CI run in another clone, the bank's release run and scratch
equivalence runs), so some step times are longer than on ``d112bee``.

The rebuilt layouts equal those of ``d112bee`` byte for byte: the final
DEF and netlist of each level have the same sha256 (top ``final.def``
``076dcda338adbf5d...``, ``final.v`` ``fac559ae76dba7a8...``; bank
``final.def`` ``37098e1e0059362b...``, ``final.v`` ``bfc3076a18788b2a...``).
The GDS files are not equal byte for byte to those of ``d112bee`` (their
contents were not compared further), and sign-off's DRC and LVS passed on
them.

Verdicts and figures
--------------------

::

   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 283 s     (bfc_top)
   PASS  rtl          6 of 6 items passed, 422 s     (bfc_top)
   PASS  drc          3 of 3 items passed, 3198 s    (bfc_top)
   PASS  levels       1 of 1 items passed, 0 s       (bfc_top)
   PASS  goals        4 of 4 items passed, 0 s       (bfc_top)

The project's equivalence step of the top's final netlist::

   gate_copies: 105 copies of 38 of 76 clock gates folded into .../folded.v
   equivalence bfc_top: exit 0
   gate copies: 105 copies proved equal to their gate

Every figure of both whole runs equals that of ``d112bee``
(runs/signoff_d112bee.rst): setup at SS +18.8 ps in the bank and +27.8 ps at
the top, hold at FF +15.0 and +4.1 ps, 36,712 and 57,291 cells, 36.60 and
317.92 mW on the workload. Flat timing read the same slacks (func +18.4 ps
setup at SS and +4.1 ps hold at FF, shift +337.6 and +4.1 ps), and
``runs/signoff.csv`` did not change under ``--record``.

============================ ==================== ====================
Top equivalence step         ``d112bee``          ``03ef13a``
============================ ==================== ====================
verdict                      no answer (exit 2)   proved
time                         811 s                180 s
============================ ==================== ====================
