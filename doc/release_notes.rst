Release 1.0
===========

Release 1.0 of Blueberry-FC is the build of commit ``d112bee``: ``make
signoff`` from a clean checkout rebuilt both levels from the RTL to GDS and
signed them off, and the sign-off command's release runs on that same build
passed at both levels. The hand-off views were built from it by ``make
handoff`` (Hand-off views, ``doc/handoff.rst``). Later commits add only
records, documents and the hand-off scripts; the RTL, constraints and
layout flow are those of ``d112bee``.

Verdicts
--------

::

   SIGNOFF PASS bfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   signoff run signoff/bfc_bank.toml --release
   SIGNOFF PASS bfc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bfc_top.toml --release
   SIGNOFF PASS bfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the whole runs of ``make signoff``
(runs/signoff_d112bee.rst), the others the release runs, each with an output
folder of its own on the same build.

Targets
-------

======================================== ============================= ==================================
Target                                   Specification                 Measured (``d112bee``)
======================================== ============================= ==================================
sustained rate                           1 record per clock            1.0000
record-to-result latency                 one value, at most 16         13 cycles in all eight banks
setup at SS, 740.7 ps                    no negative slack             bank +18.8 ps, top +27.8 ps
hold at FF                               no negative slack             bank +15.0 ps, top +4.1 ps
flat timing, func and shift              no negative slack             func +18.4 / +4.1 ps, shift
                                                                       +337.6 / +4.1 ps (SS setup /
                                                                       FF hold)
port registers near the mean arrival     37.0 ps                       bank 16.5 ps, top 19.7 ps
outline                                  about 2.2:1                   723.456 x 327.000 um, 2.212
bank utilization at start                62%                           63.0%
SLVT share                               at most 35%                   bank 10.3%, top 17.1%
static IR drop                           2% top, 1% bank, 3% together  top 1.70%, bank 0.66%
SRAM power                               at least 3 mW each            3.80 to 3.93 mW
cells                                    about 30,000 a bank, 35,000   bank 36,712, top 57,291 after
                                         at the top                    routing (25,608 and 44,205
                                                                       synthesized)
mutants caught                           85% of 30, 70% of 20          bank 100%, 100%; top 93.3%, 90%
coverage                                 90% of lines and branches     bank 100%, 98.6%; top 99.8%,
                                                                       99.4%
DRC and LVS                              no class beyond a stock       pass at both levels
                                         block's
scan                                     every chain shifts            17 top chains and both bank
                                                                       chains
reset                                    no control output unknown     74 monitors, none unknown
======================================== ============================= ==================================

Power on the workload is 36.60 mW a bank and 317.92 mW for the top with
its eight banks, at TT.

Views handed off
----------------

============================= =============
File (in ``build/handoff/``)  Bytes
============================= =============
``gds/bfc_bank.gds``             91,715,068
``gds/bfc_top.gds``             241,286,654
``lef/bfc_bank.lef``                268,973
``lef/bfc_top.lef``                 101,368
``lib/bfc_bank_SS.lib``           3,832,198
``lib/bfc_top_SS.lib``            1,430,097
``lib/bfc_bank_FF.lib``           3,629,779
``lib/bfc_top_FF.lib``            1,425,289
``verilog/bfc_bank.v``            4,856,998
``verilog/bfc_bank_pg.v``         6,248,866
``spef/bfc_bank_SS.spef``       114,110,010
``spef/bfc_bank_TT.spef``       114,110,010
``spef/bfc_bank_FF.spef``       114,110,010
``sdc/bfc_bank_func_SS.sdc``        738,604
``sdc/bfc_bank_func_TT.sdc``        741,982
``sdc/bfc_bank_func_FF.sdc``        738,604
``sdc/bfc_bank_shift_SS.sdc``       740,295
``sdc/bfc_bank_shift_TT.sdc``       743,673
``sdc/bfc_bank_shift_FF.sdc``       740,295
``verilog/bfc_top.v``             9,257,320
``verilog/bfc_top_pg.v``         11,436,387
``spef/bfc_top_SS.spef``        159,462,078
``spef/bfc_top_TT.spef``        159,462,078
``spef/bfc_top_FF.spef``        159,462,078
``sdc/bfc_top_func_SS.sdc``         244,655
``sdc/bfc_top_func_TT.sdc``         241,401
``sdc/bfc_top_func_FF.sdc``         238,067
``sdc/bfc_top_shift_SS.sdc``        245,207
``sdc/bfc_top_shift_TT.sdc``        241,953
``sdc/bfc_top_shift_FF.sdc``        238,619
============================= =============

The manifest ``build/handoff/MANIFEST.rst`` lists them with their sources,
and every hand-off check passed: no cell defined twice in either GDS, and
each stand-alone SDC reads cleanly in a fresh timing session on the
hand-off netlist, SPEF and Liberty, with sign-off's reference pins and worst
slacks (setup at SS, hold at FF, in both modes, 0.00 ps apart).

Estimates
---------

* The SRAM (``fakeram_256x128``) has a typical view only. Its timing at SS
  and FF is that view derated by 10% in the constraints, and its power is
  the typical view's. Every path that starts or ends at a macro, and the
  macro share of the power figures, are therefore estimates.
* The kit has one set of extraction rules, so the SPEF of each corner holds
  the same wires.
* The kit's clock gate model has a falling arc whose condition is always
  true with ``scan_en`` high, and a timer then passes no rising edge
  through the gate in shift mode. The hand-off SDC check times with the
  corrected Liberty that sign-off writes for its own runs, and the
  receiving team must make the same correction (Hand-off views, section
  Constraints).
* Budgets across the chip boundary are our assumptions about the
  neighbouring stages (Integration notes, ``doc/integration.rst``, section
  Not checked).

Open items
----------

* The project's own equivalence check of the top's final netlist with the
  RTL (``make equiv-final-top``) ended inconclusive in the release build
  after 811 s: ``no relation between the registers was found``. It passed
  in 16 s before the clock gates of the hub were copied by band. Sign-off's
  own equivalence (final netlist against the synthesized one, clock gates
  proved as enables) and its RTL check both passed on the same netlist.
* The top's four surviving mutants (4, 13, 99 and 106) stay, each explained
  in the verification page (``doc/verification.rst``). Both bars are met.
