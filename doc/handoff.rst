Hand-off views
==============

Blueberry-FC is handed over as two levels. ``bfc_bank`` is a hardened
partition with eight SRAMs, and ``bfc_top`` places eight copies of it with
its own logic around them. The chip team gets the GDS, abstract, timing
views, netlists, parasitics and constraints of both levels, so that it can
place ``bfc_top`` as one macro or time it down to the banks.

Building the views
------------------

The views come from the databases that sign-off judged, so they are built
after the sign-off run of the same checkout::

   make signoff
   make handoff

``make handoff`` rebuilds nothing of the layout. It reads the final database,
DEF and GDS of each level and writes the views to ``build/handoff/``, which is
never committed. The recipes are in ``flow/handoff.mk`` and the scripts in
``flow/handoff/``. Every step is content-stamped, so a second call after no
change does nothing. ``build/handoff/MANIFEST.rst`` lists each file with its
size and the commit and build that it came from, and it is written only when
the checks below have passed.

The 1.45 GHz grade has views of its own, from its own build::

   make signoff GRADE=1450
   make handoff GRADE=1450

which writes them to ``build/1450/handoff/``; the manifest names that folder.
The files and checks are the same as below, with the grade's period in the
constraints. The checks compare the views with a level's whole sign-off run
(``build/signoff/LEVEL``); ``HANDOFF_SIGNOFF_bfc_top=PATH`` (and likewise for
the bank) names another run of the same build instead, such as a release
run.

The views
---------

============================= ================================================================
File                          Contents
============================= ================================================================
``gds/LEVEL.gds``             Layout of the level. The top's holds the bank's layout once, as
                              cell ``bfc_bank``, and every standard cell once.
``lef/bfc_bank.lef``          Bank abstract, the one that all eight placements use
``lef/bfc_top.lef``           Top abstract for the chip, written from the final database
``lib/LEVEL_CORNER.lib``      Timing view at SS and FF
``verilog/LEVEL.v``           Netlist without supply pins, fill and tap cells left out
``verilog/LEVEL_pg.v``        Netlist with supply pins, fill cells left out
``spef/LEVEL_CORNER.spef``    Extracted parasitics at sign-off's corners SS, TT and FF
``sdc/LEVEL_MODE_CORNER.sdc`` Stand-alone constraints of mode ``func`` or ``shift`` at SS, TT
                              or FF
============================= ================================================================

Times are in ps and capacitances in fF, as in the Liberty files of the kit.

The bank's abstract and timing views are the ones that the top was built
and signed off with. The top's timing views are written the same way, one
corner a session from the final database and the extracted parasitics. With
several corners loaded, every view would take the slow corner's
clock-to-output, which hides hold misses one level up. Both levels' views
are written from constraints without ``set_driving_cell``, because the chip
gives its own drivers, and a view written with one counts the driver into
every arc (about 25 ps on ASAP7).

The netlists are written from the final databases. Tap cells have no Liberty
view, so the netlist for timing leaves them out and the one with supply pins
keeps them. Neither holds the fill cells, which have no function and no
devices.

The parasitics are extracted as sign-off extracts them: by openroad from
the DEF, with the kit's extraction rules and its via resistances from
``setRC.tcl``. The bank's files are equal to sign-off's, line for line,
except for the date. The kit has one set of rules, so the three corners'
files are the same wires. The top's file holds the top's wires only. For
flat timing the bank's file is read once a copy, with ``-path`` naming the
instance (``u_bank_a0`` to ``u_bank_b3``).

Constraints
-----------

Our committed constraints place every port budget at the mean clock arrival
of the level's registers. They find that arrival at run time, through a
helper of the sign-off tool that the receiving team does not have. The
hand-off SDCs are therefore written by reading the constraints as sign-off
reads them, in openroad on the layout from the DEF, with the tree built, the
parasitics read and the mode set, and writing them back. Each port delay then
refers to a register clock pin near the mean arrival (``-reference_pin``), and
the file needs nothing but the netlist and the Liberty files. The two modes
differ in their periods, their budgets and the case analysis on ``scan_en``:

====== ====================== ================= =================================
Mode   ``clk`` / ``ring_clk``  ``scan_en``       Port budgets
====== ====================== ================= =================================
func   740.7 / 4,000 ps       0                 as in ``constraints/LEVEL.sdc``
shift  10,000 / 10,000 ps     1                 30% of the shift period
====== ====================== ================= =================================

The bank's constraints have only ``clk``. Sign-off picks the reference pin
of each clock in a session with one corner loaded, and the register nearest
the mean arrival is a different one at each corner. A file holds one pin a
port, so each mode gets a file per corner, written in a session with that
corner alone. A pin picked elsewhere in the tree changes the common clock path
that a port path shares with its register, which moves port-path slack by a
few picoseconds. At the top, for example, ``clk`` refers to
``u_request_xbar.request_entry[1965]$_DFF_P_/CLK`` at SS and to
``u_request_xbar.request_entry[1681]$_DFF_P_/CLK`` at FF. The pins of a
corner are the same in both modes.

Shift mode needs care with the kit's clock gates (``ICGx*``). Their view
gives the falling arc from ``CLK`` to ``GCLK`` the condition
``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 that condition
is true, and OpenSTA then disables the gate's unconditional arc, so no rising
edge passes the gate and its registers are left untimed. Sign-off times a
copy of the view with that one condition removed, in which a gate held open
passes both edges. The SDCs are therefore written with the case analysis set
after the reference pins are picked, which gives sign-off's pins, and the
check times them with sign-off's mended copies. A team that times shift mode
must remove the same condition from its own copy of the kit's register views
(``asap7sc7p5t_SEQ_*``). With the kit's views as they are, the top's worst
shift hold at FF comes out at +9.20 ps instead of +6.51, and the bank's at
+23.93 ps instead of +14.85.

To time a level, read the corner's standard-cell Liberty (LVT and SLVT), the
SRAM's ``fakeram_256x128.lib`` and, for the top, the bank's view of the same
corner, then the netlist, the SPEF and the SDC of that corner. For example,
in sta at SS::

   read_liberty ...asap7sc7p5t_*_SS_*.lib  ;# and fakeram_256x128.lib
   read_liberty bfc_bank_SS.lib
   read_verilog bfc_top.v
   link_design bfc_top
   read_spef bfc_top_SS.spef
   read_sdc bfc_top_func_SS.sdc
   report_checks

Checks
------

``make handoff`` runs two checks of its own, and fails if either does. A
check that can't run, a missing file or a line it can't parse fails as well.

* ``flow/handoff/check_gds_cells.py`` reads each GDS with KLayout and fails
  on a cell defined more than once, or on a cell name ending in ``$1``,
  ``$2`` and so on, which KLayout gives a second cell of a taken name.
* ``flow/handoff/check_sdc.py`` compares the reference pin of every port
  delay in each SDC with sign-off's ``effective.sdc`` of the same level, mode
  and corner, and fails on any difference.
* ``flow/handoff/check_sdc.tcl`` reads the SS and FF files in a fresh sta
  session on the hand-off netlist, SPEF and Liberty, and ``check_sdc.py``
  judges the log. Any warning or error while the SDC is read fails the check.
  The worst setup slack of the SS file and the worst hold slack of the FF
  file must equal sign-off's figures of the same mode and corner
  (``report.json``) within 1 ps.

The results are in ``build/handoff/checks/`` and in the manifest. The record
of the run, with the failures that each check was seen to give, is
``runs/handoff.rst``.

Estimates
---------

* The SRAM ``fakeram_256x128`` has a typical Liberty view only. Every corner
  times it with that view, derated by 10% early and late where other cells
  get 5%. Paths through the SRAMs, and the bank's timing views, rest on this.
* The SRAM has no layout in the kit, so its cells are empty in both GDS files.
  The chip must merge the memory's own layout.
* The shift-mode constraints were checked with sign-off's copies of the kit's
  register views, in which the clock gates' conditional falling arc has no
  condition (see Constraints).
* Sign-off's LVS on ASAP7 traces metal and vias to the cells' pins and
  extracts no devices, because the kit has no LVS deck.
* The top's timing views time the banks by their Liberty views, so a path
  inside a bank counts only through the bank's own arcs.
