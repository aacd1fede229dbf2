Hand-off views
==============

``make handoff`` ran twice in a clone of commit ``157aef0`` with this change
in its working tree, against the signed-off build of ``88932fc`` (bank and top final
databases, DEFs and views of that build, read where they lie). Only the GDS
of the top was streamed again, with the new stream-out. Views, sizes and
check lines are in ``build/handoff/MANIFEST.rst`` of the second run, which
wrote the constraints per corner.

Top GDS
-------

The top's stream-out copied the bank's GDS tree whole, so each standard cell
and five vias came in twice, the second copy renamed with ``$1``. The merge
now copies a library cell's own shapes and resolves its children by name to
the cells already in the layout, and stops if a resolved cell draws anything
other than the library's own. The bank's GDS came out equal to the signed-off
one but for the dates in its header, so the signed-off file was kept, because
sign-off matches a macro's earlier run by the file's hash.

================================ ============ ==========
Top GDS                          Old          New
================================ ============ ==========
cells                            367          212
defined more than once           155          0
bytes                            243,854,294  240,941,986
``check_gds_cells.py``           FAIL         PASS
================================ ============ ==========

Sign-off on the new GDS (``--only drc,lvs``, 4 cores, 67 minutes)::

   PASS  lvs          7 of 7 items passed, 574 s
   PASS  drc          3 of 3 items passed, 4014 s
         note: the deck ran on 482 of the die's 2409 windows; --seed draws others
         note: 372397 markers lie in 16 rules that stock blocks break too, and are not judged

The windows and the markers not judged are those of the whole sign-off run.

Constraints check
-----------------

The first run wrote one SDC a mode, with the reference pins picked at FF, and
the top's shift file missed sign-off's hold at FF (+8.13 ps against +6.51).
Its shift pins were not sign-off's at any corner, while sign-off's shift
pins are its func pins at every corner of both levels.

The cause is the kit's clock gate view. Its falling arc from ``CLK`` to
``GCLK`` has the condition ``when : "(ENA) + (!ENA * SE)"``, which holds
once the shift constraints set ``scan_en`` to 1, and OpenSTA then disables
the gate's unconditional arc. No rising edge passes the gate, so the gated
registers dropped out of the mean arrival that picks the pins, and the check
session left them untimed. Sign-off times a copy of the register views with
that condition removed (``build/signoff/LEVEL/liberty/``), where a gate held
open passes both edges. Trial sessions on the top's shift mode at FF showed
each part:

================================= ============= ============== ==========
Pins picked                       Timed with    Reference pins Worst hold
================================= ============= ============== ==========
after the case analysis (first)   kit's views   not sign-off's +8.13
before the case analysis          kit's views   sign-off's     +9.20
before the case analysis          mended views  sign-off's     +6.51
================================= ============= ============== ==========

With the kit views, ``report_checks -to u_export_port.exp_data[242]$_DFF_P_/D``
found no path, and that register ends sign-off's worst shift hold path.

The hand-off script now writes one file per level, mode and corner, each in
a session with that corner alone, and holds the constraints' case analysis
back until the reference pins are picked. The check compares every port
delay's reference pin with sign-off's ``effective.sdc`` of the same level,
mode and corner, and times the SS and FF files with sign-off's mended copies
of the register views. The kit's own views stay a caveat for the receiving
team, which ``doc/handoff.rst`` states.

Worst slacks in ps from ``make handoff`` on the same clone and build (4 jobs,
one thread each), against sign-off's ``report.json``, within 1 ps. Every
one of the twelve files, TT included, has sign-off's reference pins on all
its port delays (3,378 at the bank, 1,140 at the top).

======== ===== ====== ======== ========== ========== ========== ======
Level    Mode  Corner Check    First run  Hand-off   Sign-off   Result
======== ===== ====== ======== ========== ========== ========== ======
bfc_bank func  SS     setup    +25.05     +25.05     +25.05     PASS
bfc_bank func  FF     hold     +14.85     +14.85     +14.85     PASS
bfc_bank shift SS     setup    +2,827.33  +2,827.33  +2,827.33  PASS
bfc_bank shift FF     hold     +15.68     +14.85     +14.85     PASS
bfc_top  func  SS     setup    +17.26     +17.26     +17.26     PASS
bfc_top  func  FF     hold     +6.51      +6.51      +6.51      PASS
bfc_top  shift SS     setup    +336.77    +336.77    +336.77    PASS
bfc_top  shift FF     hold     +8.13      +6.51      +6.51      PASS
======== ===== ====== ======== ========== ========== ========== ======

The hold figures at SS, which are not judged, now equal sign-off's as well:
+25.17 at the bank in both modes (sign-off +25.18) and +20.71 at the top
(sign-off +20.71), where the first run gave +28.67 and +19.98 at the bank.
With the kit's views as they are, the new shift files give a worst hold at
FF of +9.20 ps at the top and +23.93 ps at the bank.

The reference-pin comparison was seen to fail on a bad input, the top's
shift TT file with the minimum input delay of ``exp_ready`` moved to another
register (``build/handoff_fail/moved_reference_pin.sdc``)::

   check_sdc: bfc_top shift TT: reference pins differ from sign-off's on 1 of 1140 port delays: FAIL
     hand-off: set_input_delay -clock clk add_delay min exp_ready -reference_pin u_core_reset_sync.stage1$_DFF_P_/CLK
     sign-off: set_input_delay -clock clk add_delay min exp_ready -reference_pin u_resolver.u_export_fifo.gen_entry[4].held[255]$_DFF_P_/CLK

and on a missing ``effective.sdc``. The first run's shift file failed it on
1,138 of 1,140 port delays.

In the first run the timing part was seen to fail on three bad inputs, each
on the bank's func SDC at SS (files in ``build/handoff_fail/``)::

   budget altered (ft_rsp_out -max 259.245 to 289.245 ps):
   check_sdc: bfc_bank func SS: worst setup 19.54 ps, sign-off 25.05 ps, difference -5.51 ps (tolerance 1), read clean: FAIL
   unknown port appended:
   check_sdc: bfc_bank func SS: FAIL, 2 warnings or errors while reading, first: Warning 366: unknown_port.sdc line 5091, port 'no_such_port' not found.
   missing SPEF:
   check_sdc: bfc_bank func SS: FAIL, the session did not finish, see build/handoff_fail/missing_spef.log

and the GDS check on the old top GDS::

   check_gds_cells: .../build/top/final.gds: 367 cells, top bfc_top, 155 defined more than once, 155 with a $n suffix: FAIL

Tools
-----

The layout tool was seen to fail at three of the steps, so open tools stand
in for them (excerpts in ``tools/README.rst``). Its extraction gave the
bank's worst SS setup 4.9 ps from sign-off's, so openroad extracts as
sign-off does, and the bank's SPEF equals sign-off's but for the date. Its
timer gave the bank's feedthrough paths no common-path credit between the
reference pins (+12.53 ps against +49.54), so sta runs the check. Its SDC for
the bank's shift mode referred to a pin that a fresh session reaches on the
falling edge only, leaving the mode's port paths untimed, so openroad writes
the SDCs.

Run times on 4 threads, beside the DRC run: from an empty ``build/handoff/``
the views up to the first check took 7 minutes (the six extractions about 3
of them), and a later call that wrote the four SDCs again and ran the eight
checks took 11. The top's stream-out takes 95 s. In the second run, writing
the twelve SDCs and running the thirteen checks took 6 minutes with 4 jobs of
one thread each, beside a sign-off run of the bank.

Release build
-------------

``make -j 4 handoff LAYOUT_THREADS=2`` on the build of ``make signoff`` on
``d112bee`` (release 1.0) wrote all 30 views and passed every check in
8.6 minutes of wall time, beside the top's release run::

   check_gds_cells: build/handoff/gds/bfc_top.gds: 218 cells, top bfc_top, 0 defined more than once, 0 with a $n suffix: PASS
   check_sdc: bfc_top func SS: worst setup 27.81 ps, sign-off 27.81 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top func FF: worst hold 4.12 ps, sign-off 4.12 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top shift FF: worst hold 4.12 ps, sign-off 4.12 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_bank func SS: worst setup 18.80 ps, sign-off 18.80 ps, difference +0.00 ps (tolerance 1), read clean: PASS

The reference pins of all twelve SDCs equal sign-off's at their level, mode
and corner. The sizes of the views are listed in the release notes.

Release 1.2
-----------

``make handoff`` on the 1.35 GHz rebuild of ``244bb55`` at ``247a095``,
whose final databases, DEFs and bank views equal those of ``3e1d210`` and
of ``make signoff`` on ``295044b`` byte for byte, wrote all 30 views and
passed every check in 38 minutes, one job at a time beside two whole
sign-off runs. Its manifest names the commit "with uncommitted changes"; the
changes were the two run tables under ``runs/`` that the whole runs had
written there, which no view reads::

   check_gds_cells: build/handoff/gds/bfc_bank.gds: 172 cells, top bfc_bank, 0 defined more than once, 0 with a $n suffix: PASS
   check_gds_cells: build/handoff/gds/bfc_top.gds: 211 cells, top bfc_top, 0 defined more than once, 0 with a $n suffix: PASS
   check_sdc: bfc_bank func SS: worst setup 26.30 ps, sign-off 26.30 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_bank func FF: worst hold 16.33 ps, sign-off 16.33 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top func SS: worst setup 12.07 ps, sign-off 12.07 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top func FF: worst hold 4.50 ps, sign-off 4.50 ps, difference -0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top shift SS: worst setup 335.34 ps, sign-off 335.34 ps, difference +0.00 ps (tolerance 1), read clean: PASS

The reference pins of all twelve SDCs equal sign-off's at their level, mode
and corner.

``make -j 4 handoff GRADE=1450 LAYOUT_THREADS=2`` on the build of ``make
signoff GRADE=1450`` on ``295044b``, with a clean checkout, wrote all 30
views and passed every check in 11.8 minutes, beside the other grade's top
whole run. The manifest names ``295044b``::

   check_gds_cells: build/1450/handoff/gds/bfc_bank.gds: 172 cells, top bfc_bank, 0 defined more than once, 0 with a $n suffix: PASS
   check_gds_cells: build/1450/handoff/gds/bfc_top.gds: 213 cells, top bfc_top, 0 defined more than once, 0 with a $n suffix: PASS
   check_sdc: bfc_bank func SS: worst setup 24.38 ps, sign-off 24.38 ps, difference -0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_bank func FF: worst hold 0.84 ps, sign-off 0.84 ps, difference -0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top func SS: worst setup 16.16 ps, sign-off 16.16 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top func FF: worst hold 3.08 ps, sign-off 3.08 ps, difference +0.00 ps (tolerance 1), read clean: PASS
   check_sdc: bfc_top shift SS: worst setup 308.32 ps, sign-off 308.32 ps, difference -0.00 ps (tolerance 1), read clean: PASS

Here too the reference pins of all twelve SDCs equal sign-off's.

