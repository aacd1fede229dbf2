Top equivalence and the clock gate copies
==========================================

The project's own equivalence check of the top's final netlist against the
RTL (``make equiv-final-top``) passed on ``88932fc`` in 16 s and ended
without an answer on the release build of ``d112bee`` after 811 s: no
relation between the registers was found, and 7,548 registers had no
partner. The tool's own lines for this record are in tools/README.rst
(Equivalence check, Clock gate copies at the top).

Four changes of the job had been tried before (copied gates allowed, gates
read as enables, the resets named, mode ``settled``) and none proved it.
This time we kept the job as released and moved the netlist instead.

Bisection
---------

Each stage's netlist was written from the release build's database of that
stage (``write_verilog`` after ``read_db``). The clock tree stage was run
again from ``stitch.odb`` with a netlist written after each of its steps. It
reproduced the released ``cts.odb`` exactly (the two netlists are equal byte
for byte). Every netlist got the committed job unchanged, with the same wall
budget of 1800 s and 4 threads. Cells leave out fill, taps and decaps. The
runs overlapped with others, so the times are rough (the last two ran on a
loaded machine, and the release build's own run on ``final.v`` ended after
811 s).

============================== ============================ ====== ============== ======
Stage                          Netlist                      Cells  Verdict        Time
============================== ============================ ====== ============== ======
synthesis                      ``synth/bfc_top/bfc_top.v``  44,205 equivalent     15 s
scan swap                      ``scan.odb``                 59,913 equivalent     16 s
placement                      ``place.odb``                66,655 equivalent     17 s
scan stitching                 ``stitch.odb``               52,118 equivalent     15 s
clock tree: gates copied       after the copies             52,223 no answer      804 s
clock tree: trees built        before the latch moves       53,927 no answer      805 s
clock tree: latches moved      before the repair            53,938 no answer      807 s
clock tree: end                ``cts.odb``                  56,828 no answer      806 s
routing                        ``route.odb``                57,274 no answer      804 s
timing ECO                     ``eco.odb``                  57,291 no answer      1122 s
final                          ``final.v``                  57,291 no answer      1122 s
============================== ============================ ====== ============== ======

The clock tree stage only removes the placement regions before it copies
the gates, which changes no connection, so the first stage that stops
proving is the copy of 38 hub clock gates into 105 more. The smallest edit
that brings the proof back is to fold the copies onto their gate: the
netlist after the copies with each copy removed and its registers put back
on the gate equals the stitched netlist line for line and proves in 17 s.
Folded the same way, the release build's ``final.v`` proves in 12 s. One
copy of one gate is enough to stop it: with all other copies folded the
job ended without an answer (258 s of a 300 s budget).

Cause
-----

A copied clock gate holds a latch of its own. In mode ``replace`` the
equivalence tool lets that latch power up apart from its gate's latch, so that on the first
edge one band of a register group can load and the next not. The RTL has no
such state, so no relation between the registers is found. No circuit
reaches that state, because before every rising edge the clock is low and
both latches are open to the same enable.

The same ending shows on a netlist of 42 cells (``make
equiv-gate-copy-case``, RTL in ``tests/cases/clock_gate_copy/``): one
integrated clock gate with eight registers behind it proves in a second,
and with the gate copied and four registers moved to the copy it ends
without an answer, as the target requires::

   gate copy case, plain: exit 0, 0 expected
   gate copy case, copy: exit 2, 2 expected
   gate copy case, folded: exit 0, 0 expected
   gate copies: 1 copies proved equal to their gate

The tool's own report of what stays open on the copy's job names the two
latches, the gate's and the copy's, as storage cells with no partner, and
every other goal as proved. On that case the tool's default mode
(``settled``) proves the copy, and its setting for cloned gates is described
as taking copies of a gate to power up alike. Both let off more than the released job, as does a named
reset, so none of them was used. The release build's sign-off ``equiv`` and
``rtl`` checks, which prove clock gates as enables, passed on the same final
netlist with all 14,873 registers and their clocks.

Sign-off's ``rtl`` check of the release build left no point to its random
runs: its ``points.txt`` lists only the 16 lockup latches as "only in the
final netlist", and its report has no note of undecided points. No such
point lies in the copied gates' logic.

Fix
---

The copies stay, since they bought the top's setup margin. The top's
equivalence step now runs in three parts (``tools/README.rst``):

1. ``scripts/gate_copies.py`` folds each copy onto its gate.
2. The equivalence tool proves the RTL against the folded netlist, with
   the released job unchanged.
3. Yosys proves by induction on the netlist as built that each of the 105
   copies gives its gate's gated clock (``scripts/gate_copies_proof.tcl``).

On the release build's ``final.v`` the step passed in 4 min::

   gate_copies: 105 copies of 38 of 76 clock gates folded into .../folded.v
   equivalence bfc_top: exit 0
   gate copies: 105 copies proved equal to their gate

It failed on two wrong copies of that netlist from
``scripts/netlist_fault.py``. One AND2 changed to OR2 (``_37665_``) was
found not equivalent (exit 1) in the second part. The copy
``u_resolver.gen_stage[1].u_stage_gate.u_cell_band1`` given the enable of
another gate passed the second part, as it must since the fold removes the
copy, and failed the Yosys part with ``ERROR: Found 1 unproven $equiv cells
in 'equiv_status -assert'``.

============================= ======================= =======================
Figure                        ``d112bee`` (released)  this fix, same netlist
============================= ======================= =======================
verdict                       no answer (exit 2)      proved
time                          811 s                   about 4 min
registers without a partner   7,548                   none
============================= ======================= =======================

Not checked
-----------

The Yosys part takes, as any proof by induction does, a start in which each
copy gives its gate's output. Whether the equivalence tool should prove
copies under mode ``replace`` is the tool's question and stays open there.
