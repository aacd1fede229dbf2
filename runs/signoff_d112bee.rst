Whole sign-off from a clean checkout, commit d112bee
====================================================

``make signoff`` ran on commit ``d112bee`` in a fresh clone with an empty
``build/``. It rebuilt both levels from synthesis to GDS with the hold
repair fixed at its causes (runs/hold_repair.rst), ran the bank's and the
top's whole sign-off runs with ``--record``, and then the project's own
checks on the same databases. Thirteen of its fourteen steps passed::

   PASS final-bank (111 s)
   PASS views-bank (16 s)
   PASS final-top (266 s)
   PASS signoff-run-bank (1672 s)
   PASS signoff-run-top (3704 s)
   PASS equiv-final-bank (9 s)
   FAIL equiv-final-top (811 s)
   PASS scan-shift-bank (14 s)
   PASS scan-shift-top (375 s)
   PASS four-state (0 s)
   PASS bench (103 s)
   PASS check-targets (2 s)
   PASS flat_timing (99 s)
   signoff: 13 passed, 1 failed

The whole step took 120 minutes of wall time. An earlier start of the same
commit was stopped by hand, and its leftover files made the bank's run
refuse its output folder, so the run was started again in a new clone.

Verdicts and figures
--------------------

::

   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 214 s     (bfc_top)
   PASS  rtl          6 of 6 items passed, 436 s     (bfc_top)
   PASS  drc          3 of 3 items passed, 3694 s    (bfc_top)
   PASS  levels       1 of 1 items passed, 0 s       (bfc_top)
   PASS  goals        4 of 4 items passed, 0 s       (bfc_top)

========================== ============ ============
Figure                     bfc_bank     bfc_top
========================== ============ ============
setup slack, SS            +18.8 ps     +27.8 ps
hold slack, FF             +15.0 ps     +4.1 ps
port skew                  16.5 ps      19.7 ps
clock slew, worst          25.8 ps      37.6 ps
cells after routing        36,712       57,291
cell area                  5,798.1 um2  10,146.1 um2
power on the workload      36.60 mW     317.92 mW
static IR drop             0.66%        1.70%
mutants, all / control     100%, 100%   93.3%, 90%
coverage, lines / branches 100%, 98.6%  99.8%, 99.4%
========================== ============ ============

Flat timing across both levels (``build/flat/*/summary.txt``)::

   mode func                          mode shift
   SS     setup       18.4            SS     setup      337.6
   SS     hold         9.0            SS     hold         9.0
   FF     setup      171.3            FF     setup      354.1
   FF     hold         4.1            FF     hold         4.1

The one failure
---------------

The project's own equivalence check of the top's final netlist with the RTL
(``make equiv-final-top``) ended without an answer after 811 s::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It had proved the same check on ``88932fc`` in 16 s. The largest change
of structure since is that the new flow copies 38 of the top's clock gates
(one copy for each 80 um band of their registers). We suspected the copies'
own latches, which may power up apart where the RTL has one gate, but
reading the gates as enables did not help, so the cause is not found.
Sign-off's own ``equiv`` (final netlist against the synthesized one, clock
gates proved as enables) and ``rtl`` (final netlist against the RTL) both
passed on the same netlist. Four other settings of the job were tried on the same
netlist (cloned gates allowed, gates read as enables, the same with both
resets named, and mode settled), and each ended inconclusive as well. The
step stays open, as a row of the project's own in ``signoff/pending``.
