Project checks
==============

Sign-off judges timing, layout, power and the testbench, but a few of the
specification's targets and two simulations are left to the project. We run
them with ``make scan-shift-bank``, ``make scan-shift-top``, ``make four-state``
and ``make check-targets`` (all four with ``make project-checks``). Each one
reads what the flow has already built and rebuilds nothing. Each prints its
figures and exits non-zero on any miss, and a missing input is a failure, never
a pass. The recipes are in ``scripts/checks.mk``, and the simulator command
they use is in ``tools/checks.mk``. Work files go to ``build/checks/``.

Scan shift
----------

The scan shift simulation runs a stitched netlist in shift mode
(``scan_en`` = 1) with a 10 ns clock, through every chain at once. The
testbench (``tests/scan/scan_shift_tb.sv``) first shifts zeros through every
chain, then a pseudo-random pattern whose first bit is a one. The cycle at
which that one reaches ``scan_out`` is the measured length, and the rest of
the pattern must follow it exactly. Functional inputs are left unconnected,
so they are unknown throughout, because shift must not depend on them.

Before the simulation, ``scripts/scan_shift.py prepare`` reads the chain list
that the stitch writes (chain, position, instance) and checks it against the
netlist. Every listed instance must be a scan flop of the netlist, none may be
listed twice, positions must run from 0 without gaps, and the number of scan
flops in the netlist must equal the number listed. The expected length of a
chain is its number of flops. Its expected polarity follows from the number of
inverting flops on it. The kit's ``SDFHx*`` has only a QN output, so every flop
inverts, and a chain of even length comes out unchanged.

The cell models are written at run time by ``scripts/cell_models.py`` from the
kit's slow-corner Liberty (LVT and SLVT), for exactly the cells that the
netlist uses. Combinational cells come from their ``function``, flops from
their ``ff`` group, and the clock gate from its gating type. Fill and tap cells
become empty modules. The SRAM model is ``tb/models/fakeram_256x128.sv``.

A chain passes when its measured length equals the listed length, its
polarity is the expected one, no sample after the first *length* cycles is
unknown, and no bit of the pattern is wrong.

==================== =================================================
Level                Inputs
==================== =================================================
``bfc_bank``         ``build/bank/final.v``, ``build/bank/scan_chains.txt``
``bfc_top``          ``build/top/final.v`` with ``build/bank/final.v``,
                     ``build/top/stitch_chains.txt``
==================== =================================================

The top's list must name every flop of its 17 chains, the bank flops on each
core chain included, with ``/`` between the bank instance and the flop. The
ring chain (bit 16) is clocked by ``ring_clk``, which the testbench drives
with the same 10 ns clock as ``clk``.

The check does not cover capture, the scan enable tree's timing, or hold on
the chains. Those are timing questions for sign-off's shift mode.

Four-state reset
----------------

The four-state simulation runs the RTL of ``bfc_top`` with every register
unknown at time 0 (``tests/four_state/four_state_tb.sv``). Both resets are
held low from time 0 for exactly their minimum lengths from the interface
specification, section Resets: ``rst_n`` for 64 ``clk`` cycles (longer than
its 6 ``ring_clk`` cycles) and ``ring_rst_n`` for 16 ``ring_clk`` cycles
(longer than its 64 ``clk`` cycles). Every input is at a defined value the
whole time. Three edges after each pin rises the reset has ended, and from
then on a monitor samples its signals at every rising edge of its clock:

* ``res_valid`` and ``exp_valid`` on ``clk``, ``ring_out_valid`` on ``ring_clk``,
* ``rsp_valid`` of each of the eight ``bfc_bank`` instances,
* ``ce_in`` and ``we_in`` of each of the 64 ``fakeram_256x128`` instances.

The bank and SRAM monitors are bound into every instance of the module, and
each one registers itself, so the run fails unless all 74 monitors exist and
each saw at least one edge. After 600 idle cycles, 2,400 records of 96 flows
arrive one per cycle, with ``exp_ready`` high, and three ring frames (a read
of ``ID``, a write of ``PKT_LIMIT`` with its reset value, and its read-back)
pass on the ring. The run also fails unless the start was unknown, every
record gave a result and all 21 ring bytes came back. Any unknown sample is
printed with the monitor's instance path and time, which names the control
output that an unreset register reaches.

This is not the sign-off testbench. It checks only that the named controls
are known, not their values, and it leaves data buses unchecked. Note that
RTL simulation takes the else branch of an ``if`` whose condition is unknown,
so an unknown that reaches a control only through such a condition can be
missed here. In the failing run below, the unknown ``rsp_valid`` of every bank
still let every record through to a known ``res_valid``.

Targets
-------

``scripts/check_targets.py`` checks the targets that sign-off does not
measure, one line each with its figure and PASS, FAIL or MISSING.

=================================== ================================== ============
Target                              Read from                          Bound
=================================== ================================== ============
SLVT share, each level synthesized  ``build/synth/LEVEL/vt.txt``       at most 35%
SLVT share, each level placed       ``build/bank/final.def`` or        at most 35%
                                    ``place.def``, ``build/top/`` the
                                    same
Top outline, west-east to           the top's DEF ``DIEAREA``          2.1 to 2.3
south-north
Bank utilization at the floorplan   synthesized bank netlist, its      60% to 64%
                                    cells' LEF areas over the core of
                                    ``build/bank/place.def``
Record-to-result latency            ``FIGURE latency_cycles`` in       one value,
                                    ``build/tb/workload.log``          at most 16
SRAM power in the bank's power run  sign-off's                         3 mW each,
                                    ``build/signoff/bfc_bank/power/``  8 SRAMs
                                    ``instances.tsv``
=================================== ================================== ============

The placed SLVT share leaves out fill, tap and decap cells, the SRAMs and the
bank partitions at the top. The utilization target is the one that the
floorplan starts from, so it is taken from the netlist that enters the
floorplan. The figure after placement is printed as well, but it is not
judged, because repair adds cells there. The latency figure counts only when
the workload run ended with ``BENCH PASS``, because that run fails on any bank
whose latency differs from the others. The SRAM power is the timer's figure
for each macro on the workload, before any power that a configuration adds
for a macro.

Results
-------

These are the runs on the final databases of bank run r09 and top run t22
(``make project-checks``), after the bank's second whole sign-off run.

====================== =====================================================
Check                  Result
====================== =====================================================
``scan-shift-bank``    PASS: chains 0 and 1 each 3,132 flops, measured
                       3,132, unchanged, no unknown or wrong bit; 6,264 scan
                       flops in ``final.v``, all on the chains
``scan-shift-top``     PASS: 17 chains, 4,021 or 4,022 flops in chains 0 to
                       15 and 628 in chain 16, each measured as listed with
                       its listed polarity; 64,969 scan flops in the top's and
                       the banks' netlists, all on the chains
``four-state``         PASS: 74 monitors, 265,875 edges checked, none
                       unknown; 2,400 results, 21 ring bytes
``check-targets``      PASS: 8 of 8
====================== =====================================================

=================================== ===============================
Target                              Figure
=================================== ===============================
SLVT share, bfc_bank synthesized    3.5% (892 of 25,608)
SLVT share, bfc_top synthesized     4.1% (1,831 of 44,205)
SLVT share, bfc_bank ``final.def``  8.9% (3,697 of 41,616)
SLVT share, bfc_top ``final.def``   13.4% (7,835 of 58,406)
Top outline                         2.212 (723.5 x 327.0 um)
Bank utilization at the floorplan   63.0% (15,383 of 24,406 um2)
Bank utilization after placement    68.0% (not judged)
Record-to-result latency            13 cycles, bench passed
SRAM power                          3.80 to 3.93 mW, each of 8
=================================== ===============================

The bank's scan shift run was repeated by hand in Icarus Verilog with the
same testbench, models and netlist, and gave the same two passing lines.

Each check was also run once on a bad input, and each failed as it should:

====================== =====================================================
Check                  Bad input and result
====================== =====================================================
``scan-shift-bank``    A copy of ``final.v`` in which the SI of chain 0,
                       position 5 was moved to the QN of position 3, so
                       position 4 is skipped. Chain 0 measured 3,131,
                       inverted, and failed; chain 1 passed.
``four-state``         A copy of ``bfc_bank_merge.sv`` in which the response
                       valid register has no reset and loads only when the
                       pipeline is valid. All eight ``rsp_valid`` monitors
                       reported unknown from the first checked edge.
``check-targets``      A build folder with a synthesized SLVT share of 40%,
                       a top die of 720 x 360 um, a workload log without its
                       latency line, a power table with one SRAM at 2.1 mW,
                       and then a netlist read twice (126.1% utilization)
                       and a latency of 17. Each of these lines failed.
====================== =====================================================

Grades
------

The project builds two grades from one checkout: ``make`` builds the
1.35 GHz grade in ``build/`` and ``make GRADE=1450`` the 1.45 GHz grade in
``build/1450/``, with the configurations ``signoff/bfc_bank_1450.toml`` and
``signoff/bfc_top_1450.toml`` and the design files
``designs/bfc_bank_1450.json`` and ``designs/bfc_top_1450.json``. Every
check above runs on the grade that make is called with, in that grade's
build folder, and the 1.45 GHz grade's steps in ``make signoff`` carry the
suffix ``_1450`` in their keys.

``make check-grades`` (``scripts/check_grade_configs.py``) checks that the
1.45 GHz grade's configurations and design files are the 1.35 GHz grade's
with only the grade's own differences: its locked limits and design file,
the build folder, ``BFC_GRADE = "1450"`` in every mode, the top's pointer to
the grade's bank report, and the core clock's period and target of
0.6897 ns. Each file prints PASS or FAIL with the first line that differs. It
was seen to fail on a copy in which a bank budget was changed from 45 to
40% and the top's target left at 0.7407 ns. CI runs it in the function lane.

One chip floorplan serves both grades, so both grades' top pins come from
one plan, ``flow/top/pin_plan.tsv``: port, layer and pin shape in database
units. Each grade's pins stage draws the plan's shapes and writes the pins
as drawn, in the plan's form, to the build folder. ``make pins-top`` (and
every target that needs the top's pins) fails at either grade while that
copy differs from the plan. ``make pin-plan`` runs the pin placer at the
1.35 GHz grade instead and copies its result into ``flow/top/``, for a
change of the plan itself. The check was seen to fail on the 1.45 GHz grade
with its own pin placement, which put 542 of the 575 top pins elsewhere, and
on the 1.35 GHz grade with the pin placer run on the RTL of release 1.2. The bank's pins are placed by a plan of their own at both
grades; their final DEFs on ``4521a7a`` and ``0da0f8c`` had the same 1,692
pins.

Setup-critical ends with hold buffers
-------------------------------------

``make hold-buffer-ends`` (``scripts/hold_buffer_ends.tcl``) lists, for each
level's final database, the ends whose worst setup path at SS has less than
50 ps of slack on the final stage's extracted wires and passes through a
buffer that hold repair added (a cell named ``hold...``), with the buffers'
delay at SS. It reports and judges nothing; a missing database or parasitics
file stops it. On the release build (1.35 GHz) it lists 177 of 1,132 such
ends in the bank and 2 of 67 at the top; on the 1.45 GHz grade's build of
``30bcc72`` 89 of 1,712 in the bank and 22 of 517 at the top (23 on that of
``0da0f8c``, whose ECO rerouted the nets under the hub-edge straps), 12 of the
latter being record input registers ``u_input.data_out`` whose path from
the pin has no other branch. On the build of ``d680d1c``, which gave every
port register ahead of the mean a clock buffer, the top had 143 of 632.
On the builds of release 1.2 (``make signoff`` on ``295044b``, whose
layouts equal those of ``3e1d210`` at 1.35 GHz and of ``244bb55`` at
1.45 GHz byte for byte) it lists 21 of 667 in the bank and 13 of 206 at the
top at 1.35 GHz, and 157 of 1,384 in the bank and 4 of 284 at the top at
1.45 GHz.
