bfc_top floorplan
=================

The top level is a die of 723.456 x 327 um (2.21:1) holding the eight bank
partitions in two rows of four, a hub column at the middle and a 12 um row
gap between the rows. Table A is the north row and table B the south row.
Columns 0 and 1 lie west of the hub and columns 2 and 3 east of it. The hub
holds all of the top's logic but the edge units, which sit at the two ends
of the row gap. The scripts are in ``flow/top`` (floorplan, scan swap, pins,
power grid, placement, scan stitching, clock trees, routing, a timing ECO on
the routed database and the final database) and every object is found by
query, so the numbers below follow from the bank abstract and the die size.
Figures without a run name are those of run t21, the flow as committed.

.. image:: images/bfc_top_placed.png
   :width: 100%

The picture is drawn by ``make picture-top`` from the placed DEF of
release 1.3's build at 1.35 GHz (``9609f3a``). It shows
the banks, the hub column, the row gap with its repeaters, the two register
sites at the ends of the gap and the result feed site east of the hub. The
tie rows beside the outer banks are 0.378 um wide and too thin to show at
this scale.

Placement of the banks
----------------------

The bank abstract is 160.704 x 155.520 um. Its width is a multiple of
1.728 um and its height of 8.64 um, so the site, M5 and M7 grids and the row
grid line up with every copy. Across the die we have four banks, two 8 um
channels and two edge strips of 2.268 um, which leaves the hub::

   723.456 - 4 x 160.704 - 2 x 8 - 2 x 2.268 = 60.104 um

The edge strips hold the tie rows of the outer banks' die-side pins (see
Ties of the outer banks). Each strip is 0.54 um plus one bank step of
1.728 um, so every copy keeps its place on the site, M5 and M7 grids. Until
run t20 the strips were 0.54 um wide and the die 720 um.

The rows take ``327 - 2 x 155.52 = 15.96`` um of which 12 um is the row
gap. The rest is split between the north and south edges (about 2 um each,
with no rows).

========= ============ ================ =================================
Instance  Orientation  Origin (um)      Note
========= ============ ================ =================================
u_bank_a0 R0           2.268, 169.488   outer, feeds through u_bank_a1
u_bank_a1 R0           170.972, 169.488 inner, abuts the hub
u_bank_a2 MY           391.762, 169.488 inner, abuts the hub
u_bank_a3 MY           560.466, 169.488 outer, feeds through u_bank_a2
u_bank_b0 MX           2.268, 2.040     outer, feeds through u_bank_b1
u_bank_b1 MX           170.972, 2.040   inner, abuts the hub
u_bank_b2 R180         391.762, 2.040   inner, abuts the hub
u_bank_b3 R180         560.466, 2.040   outer, feeds through u_bank_b2
========= ============ ================ =================================

The abstract is drawn as the north-west copy, with its pins on the east edge
near the south end. The mirrored copies make every bank face the hub with
its pin edge and keep all pins within 56.3 um of the row gap. The banks are
placed with ``place_macro``, which moves each copy by a few nanometres so
that its pins land on the top's tracks. This makes the row gap 11.928 um,
the hub 60.086 um (331.676 to 391.762 um) and the east strip 2.286 um. The
channels are 8.000 um wide.

A mirrored copy can have its pins on track on only one horizontal layer. The
M4 tracks are at 0.012 + 0.048 n um and the M6 tracks at 0.016 + 0.064 n um,
both in the bank and at the top. For an R0 copy at y0 and an MX copy at y1, a
pin on the bank's own track is on a top track in both copies only if
``y1 + H - y0`` is 0.024 modulo 0.048 (M4) and 0.032 modulo 0.064 (M6).
Taken modulo 0.016, the first is 0.008 and the second 0, so no placement
meets both. All of the bank's signal pins are therefore on M4 (see the bank
floorplan, section Pins).

Rows and regions
----------------

Standard cell rows exist in the hub column (south edge to north edge), in
the row gap (west edge to east edge) and in the short tie rows beside the
outer banks' tied pins. Apart from the tie rows, the channels and the edge
strips have no rows, so no other cell can stand there, repeaters included.

Every cell of the netlist belongs to one of four regions, and the placer and
the legalizer keep a region's cells inside its box. The hub is a region too,
so no hub logic can be legalized into the row gap. Cells that repair adds
after global placement join the region they are placed in, before
legalization, so repair buffers can still go into the hub and the edge
sites. Those placed in the open row gap stay in no region and are its
repeaters.

=========== ================================================ ================== =========== ========
Region      Members                                          Box x (um)         Cells       Area
=========== ================================================ ================== =========== ========
hub         everything else                                  331.676 to 391.762 60,978      47%
west_edge   ``u_input``                                      0 to 24            737         36%
result_feed ``u_result_out.u_gap``                           517.609 to 537.609 209         13%
east_edge   ``u_result_out.u_edge`` and ``u_export_port``    663.456 to 723.456 2,646       60%
=========== ================================================ ================== =========== ========

The hub box runs the full die height and the three sites the height of the
row gap. Cells and area are those after placement, with the area as a share
of the region's box. The 2,107 placed cells in no region are the row gap's
1,295 repeaters and 812 tie cells, the 804 of the tie rows and the 8 that
hold the outer banks' scan inputs until stitching. The members are found by name, so synthesis keeps the
modules ``bfc_pipe_register``, ``bfc_result_out``, ``bfc_export_port``,
``bfc_config`` and the two crossbars, and writes a flat netlist in which
every cell of a kept module begins with its path (``u_export_port._12_``).
Only the edge units need this for the regions. The other kept modules make
the reports readable by group.

Ties of the outer banks
-----------------------

The outer banks (columns 0 and 3) have no use for their feedthrough inputs,
which are tied low. That is 561 pins on each outer bank, 294 ``ft_req_in``
pins on the channel edge and 267 ``ft_rsp_in`` pins on the die edge. Their
two ``scan_in`` pins stay on the tie cells from synthesis until the chains
are stitched.

Each tied pin's row gets a short row piece of its own at the bank edge, in
the channel for ``ft_req_in`` and in the edge strip for ``ft_rsp_in``. The
piece is seven sites (0.378 um) wide and holds an end cap, one
``TIELOx1_ASAP7_75t_L`` and another end cap. It stands one site off the
bank, because rails flush with the bank edge touch the bank's obstruction.
The tie cell drives the pins whose centres lie within its row, at most three
(the pins are on M4 at a pitch of 0.048 um and a row is 0.27 um high), so
every tie wire is a short stub. The farthest load is 0.42 um from its tie
cell:

================================= ==============================
Figure                            Value
================================= ==============================
tied pins, four outer banks       2,244
tie cells (and tie rows)          804, 201 on each outer bank
tie cells of one bank             105 in the channel, 96 in the strip
pins on one tie cell, most        3
farthest load                     0.42 um
================================= ==============================

The tie cells are fixed and their nets are kept out of repair, so they are
neither split nor buffered. The rows' rails reach the grid through M3 straps
(see Power grid).

Up to run t20 each run of up to 96 neighbouring pins shared one of 28 tie
cells in the row gap, whose wire climbed beside the pins in the 0.54 um strip
or in the channel. Those wires were long enough for 2,220 slew violations of
up to 2.28 ns at the final stage. Smaller runs crowded the strip with wires,
and a buffer after each tie cell left the slews almost unchanged, which is
why the tie cells moved next to their pins (see the run records of t16 to
t19 and of t21).

Pin plan
--------

Pins on the west and east edges use the horizontal layers M4 and M6, and
pins on the north edge use M5. Pins may stand on every track.

====== =========================================== ===== ========= =====
Edge   Ports                                       Pins  Tracks    Use
====== =========================================== ===== ========= =====
west   ``rec_*``, at the row gap                   193   434       44%
east   ``res_*``, ``exp_*``, at the row gap        323   434       74%
north  ``clk``, ``ring_clk``, ``rst_n``,           57    1251      5%
       ``ring_rst_n``, ``scan_*``, ``ring_*``,
       at the hub
====== =========================================== ===== ========= =====

The 434 tracks of the row gap are 248 on M4 (pitch 0.048 um) and 186 on M6
(pitch 0.064 um) in 11.93 um. The east edge does not fit at two tracks a
pin (217 places), which is why the pins are allowed on adjacent tracks.

The north pins keep 0.1 um clear of every M7 strap over the hub. The straps'
via stacks reach down to the rails of the top row at the die edge, and in a
first try of run t21 an M5 pin under one of them shorted to it.

Link routing
------------

Each outer bank reaches the hub through the inner bank beside it. The outer
bank's own request and response pins face the inner bank's ``ft_req_out``
and ``ft_rsp_in`` pins across the 8 um channel at the same heights, so the
561 links of each outer bank are straight M4 wires across the channel. The
inner bank carries them to ``ft_req_in`` and ``ft_rsp_out`` on its hub edge,
next to its own pins. On each of the four hub edges we therefore have 1,122
bus pins on consecutive M4 tracks over 54 um, and no link runs along a
channel.

The row gap carries the record feed (193 wires, west half) and the result
and export (323 wires, east half). Over the banks M1 to M6 are blocked and
M7 runs north to south, so these wires can only use the horizontal layers
of the gap:

===== ========= ======= =====================================
Layer Direction Pitch   Tracks in 11.93 um
===== ========= ======= =====================================
M2    across    0.036   331, shared with the cell rails and pins
M4    across    0.048   248
M6    across    0.064   186
===== ========= ======= =====================================

Inside the east register site each exported bit has an input wire from the
hub, two skid registers, a 2:1 select and the output register. The 16:1 read
select of the export FIFO stays in the hub, in the cycle before the FIFO's
head register, so only one wire per bit crosses the gap. The placer keeps
each bit's three registers within a few rows of each other and its output
register near the height of its pin, so a vertical cut through the site
crosses about one net per bit. In the placement of run t21, 306 to 343
nets cross each 1 um cut of the east site and 154 to 177 each cut of the
west site, against the 434 tracks of M4 and M6. The trial placement on a
throwaway netlist had seen 873 to 889 nets there. The real netlist needs no
change to the export port for this.

Power grid
----------

The bank's supply pins are its M6 straps. The top grid is:

====== ========= ======== ============ ================================
Layer  Direction Width    Pitch        Joined to
====== ========= ======== ============ ================================
M1, M2 rails     0.018    0.54         each other, and M2 to M3 and M7
M3     up        0.018    4 pairs      tie row rails, row gap rails
M7     up        0.544    10.8         rails (hub, row gap, channels)
M7     up        0.416    5.4          bank M6 straps, over each bank
M8     across    1.6      12.5         M7, M9
M9     up        1.6      12.5         M8, bumps
====== ========= ======== ============ ================================

VDD and VSS alternate within each pitch. The rails join M7 through stacked
vias, with no M5 or M6 straps, because those layers carry the hub's pin
escapes and the row gap wires. Over the banks the core grid's M7 straps give
way to the bank grid's own, which are wider and twice as dense and join the
bank's M6 straps and M8. The M6 to M7 vias, over the banks and in the
rails' stacks alike, use a cut pitch of 0.34 by 0.08 um, since the default
arrays stand 34 nm apart against the 45 nm of the V6 spacing rule. Under the
0.288 um straps a stack had one V6 cut; under the 0.544 um straps of run t24
the default gave two, and DRC counted 53,133 markers (rule V6.S.1-2-3). The M8 to M9 vias use 0.114 um to pass the GDS wire
rules. Each net has 203 bump sites on a 25 x 50 um grid, on every other M9
strap of the net and at its crossings with M8 straps of the same net. The
power grid script writes them in the form of the sign-off's power sources
to ``build/top/bumps.toml``, and the stage fails while that list differs from
the copy that sign-off reads (``signoff/bfc_top_bumps.toml``).

The grid took its present form in run t22. With the t21 grid (M7 only at
0.288 um every 10.8 um, M8 and M9 every 25 um) the whole sign-off run read
a static drop of 2.47% on VDD and 2.36% on VSS against the top's 2%, with
every M9 strap as a feed point. The analysis draws each bank's current from
the middle of its M6 straps, and the nearest M7 strap of the same net was up
to 5.4 um away along a bank strap. A scratch run of the same analysis on the
bump sites compared the candidates with the banks' currents alone:

=================================================== ======= =======
Grid                                                VDD     VSS
=================================================== ======= =======
t21                                                 2.75%   2.81%
M8 and M9 every 12.5 um                             1.99%   1.86%
the same, M7 every 5.4 um over the whole die        1.39%   1.42%
the same, M8 and M9 as t21 but bank grid M7         1.90%   2.04%
M8 and M9 every 12.5 um and bank grid M7 (taken)    1.47%   1.56%
=================================================== ======= =======

In the second and third rows every M9 strap carried bumps, twice as many
as in the others, so they read low. The third also puts via stacks 1.5 um
from the inner banks' pin edges and twice as many across the row gap, so
the last was taken. On t22's final layout, with t21's instance powers, the scratch run
read 1.48% on VDD and 1.80% on VSS, the worst point at the west end of the
row gap. The whole sign-off run on t22 then read 2.18% on VSS there (VDD
passed): the input registers and their clock and hold buffers draw their
current up the row gap's 0.288 um M7 straps to the M8 strap at the gap's top.
The same scratch analysis, calibrated on that run (2.16% against 2.18%),
read 1.70% on VSS and 1.63% on VDD with the core's M7 straps at 0.544 um,
and 1.55% and 1.46% on t23's final layout, so the core straps are 0.544 um
wide from t23 on. An M8 pitch of 6.25 um left pieces of strap unconnected at
the die edge and was dropped.

The first core M7 strap's centre line is 4.428 um from the west edge, so
the straps keep their place against the banks (``flow/top/grid.tcl``, read by
the power grid and the pin plan). Over the hub's edges the via stacks would
block the M4 tracks into the inner banks' pins. In a first try of run t21
the straps kept their old offset of 2.7 um after the strips were widened,
and the router counted 1,633 shorts at the via stacks over the hub's new
edges.

No M7 strap crosses the tie rows beside the outer banks. Each of their four
columns (west strip, west channel, east channel, east strip) therefore gets
one pair of M3 straps, 0.054 um apart, down the middle of its tie rows for
the full die height. The pair joins the tie rows' M2 rails to those of the
row gap and leaves M4 to the banks' pins.

Scan
----

Right after the floorplan every plain flop is replaced by its scan twin
(``DFFHQNx*`` to ``SDFHx*``), in the same region as the flop it replaces.
SE is tied to ``scan_en`` and SI low, with one tie cell per flop, until the
chains are stitched. The flops of ``bfc_sync`` (registers ``stage1`` and
``stage2``) stay plain. The 76 clock gates come from the netlist, behind
``bfc_clock_gate``, and are in place from the first placement.

Placement
---------

Placement is timing driven at the functional clock (740.7 ps), followed by
two rounds of repair and legalization, at the slow corner with estimated
wires, 22 ps of setup uncertainty and 5% derates. The second round is
needed because repair places buffers on the straight line between driver
and load, which often runs over a bank, and the legalizer then moves them
up to 220 um. A second repair sees the legal places and mends the wires.

Repair may swap cells to SLVT, unlike the bank's, because the top starts
far under the 35% cap. In the first placements of the real netlist this took
the worst setup slack from -137.7 to -66.4 ps (p01 and p02 in the runs
table). The misses left in p02 lay in the resolver and led to its registered
rule-2 blocked and at-limit bits per transit slot (p03).

The figures of the placement in run t21 are:

========================================= ==============
Figure                                    Value
========================================= ==============
cells (without 5,830 taps)                66,677
scan flops, plain synchronizer flops      14,857, 16
tie cells (scan inputs, outer banks)      15,695
SLVT share of cells                       5.0%
worst setup slack                         +55.8 ps
total negative slack                      0
global route overflow                     0
========================================= ==============

Worst path of each group:

============== ========= ========================================================
Group          Slack     Path
============== ========= ========================================================
feed           +281.8 ps ``u_input`` to ``u_feed``, along the west half of the gap
request links  +135.4 ps ``u_request_xbar.limit[23]`` to ``u_bank_b3/req_limit[23]``
response links +74.9 ps  ``u_bank_a0/rsp_entry[74]`` through ``u_bank_a1`` to
                         ``u_response_xbar``
resolver       +55.8 ps  ``u_transit.candidate[1]`` to ``u_transit.round_robin[1]``
export         +75.8 ps  ``exp_ready`` to ``u_export_port.fifo_ready``
result         +221.6 ps ``hub_reset_n`` to ``u_result_out.u_gap.valid_out``
============== ========= ========================================================

The trial global route (clock nets left for the tree) has no overflow on
any layer:

===== ======== =====
Layer Usage    Over
===== ======== =====
M2    15.9%    0
M3    18.8%    0
M4    27.1%    0
M5    18.4%    0
M6    23.9%    0
M7    2.8%     0
===== ======== =====

The tightest global route cell is at (355.7, 51.3) um in the hub's south
half, at 115% of what detailed routing can fill. The floorplan check (``make
check-floorplan-top``) passes on this placement. It holds the placed
database to the outline, the bank orientations, the channels and hub width,
the regions (no member outside its box), the row gap (only repeaters, tie
cells and edge units outside the hub), the tie cells beside the outer banks
(no load farther than 3 um), the pin sides and the routing layers. The pin
access at the hub edges is not checked before detailed routing.

Scan chains
-----------

The chains are stitched by location after placement (``make stitch-top``).
Each of the 16 core chains runs through one bank chain, with about an eighth
of the top's ``clk`` flops split around it. Chain 16 holds the ``ring_clk``
flops alone.

======= ============================================ ============== ==============
Chain   Path                                         Flops          Top share
======= ============================================ ============== ==============
c < 16  ``scan_in[c]``, top flops, lockup latch,     4,021 or 4,022 889 or 890
        bank ``u_bank_*`` chain ``c % 2`` of bank
        ``c / 2`` (a0 to a3, then b0 to b3), lockup
        latch, top flops, ``scan_out[c]``
16      ``scan_in[16]``, ``ring_clk`` flops,         628            628
        ``scan_out[16]``
======= ============================================ ============== ==============

A bank chain holds 3,132 flops. The top's 14,229 ``clk`` flops are sorted
along a Hilbert curve over the die, with the flops behind one clock gate
kept together in the order of the curve. The sorted list is cut into 16
stretches of equal length, and each bank chain takes the stretch whose
centre lies nearest its ``scan_in`` pin. The stretch is split at the flop
nearest that pin, so the chain leaves the top's flops for the bank and comes
back at one place. The grouping by clock gate matters for hold. With the
curve alone (run t02), neighbours in a chain often sat under different
gates, whose subtrees reached one such pair 54 ps apart at the fast corner,
and 5,400 shift paths missed hold there before repair. With the grouping
(t03), seven did.

A lockup latch (``DLLx1_ASAP7_75t_L``, transparent while ``clk`` is low)
stands where a chain enters and where it leaves a bank, 32 in all. It holds
the bit for half a period past the launching edge, so hold across the
crossing does not depend on the skew between the top's tree and the bank's.
The latches of the inner banks stand in the hub beside the pins. The outer
banks' scan pins face the channel, which has only the tie rows, so their 16
latches stand in the row gap near the channel. The floorplan check runs on the
placed database and does not see them. In the flat timing of run t21 (see
the bank paths note), the paths from the latches into the banks meet setup
at the functional period by 38.6 ps or more at SS and hold by 385.2 ps or
more at FF, and those from the banks into the latches by 60.2 ps and
82.9 ps.

Stitching removes the 14,876 tie cells that held SI and the banks' scan
inputs low. The tie rows of the outer banks' feedthrough inputs stay. The
old ``scan_en`` buffers of placement are removed and a new tree is built
(one root at the pin, 30 group and 452 leaf buffers of up to 40 pins), which
repair then buffers to 9 levels over the 14,941 loads (flops, clock gates
and bank pins).

The chain list ``build/top/stitch_chains.txt`` has the bank's own format,
one line per flop with chain, position and instance. A bank's flops are
listed as ``u_bank_a0/<flop>``, taken from the bank's list. The latches have
no position, because they neither delay nor invert a bit. The final stage
traces every chain in the routed database, through buffers, latches and
the bank, and stops if a chain differs from the list. The scan shift
simulation of the project checks (``scripts/scan_shift.py``) passes on the
routed netlists of run t21 and of the bank, with every one of the 17 chains
as long as listed and of the listed polarity.

The constraints hold ``scan_en`` by case analysis in each mode. The layout
frees it, so that the shift paths (QN to SI) are timed at the functional
period and get hold repair. Its own paths are cut in the layout only,
because sign-off never times them.

Clock trees
-----------

The ``clk`` tree has 14,275 sinks (the scan flops, 32 lockup latches, 6
synchronizer flops and the 8 bank pins) and 1,662 buffers (``BUFx12``), 6
to 17 levels deep. The bank views carry the bank's insertion delay
(``max_clock_tree_path``, 269 ps at SS and 166 ps at FF for a sharp edge),
and the tree builder reaches each bank pin about that much earlier than the
top's registers. It is asked for at most 30 ps of skew (``tools/hooks``),
and after extraction the top's registers span 58 ps at SS. The ``ring_clk``
tree has 638 sinks and 113 buffers in 5 levels.

The regions of the placement are removed before the tree is built. The tree
builder and the repairs legalize their new cells inside the call, and the
legalizer keeps cells of no region out of every region's box. With the
regions kept, the hub's tree buffers went into the open row gap, one leaf
280 um from its registers, with 800 ps of slew and 650 ps of skew. From this
stage on, cells move only by legalization.

Before the tree is built, each of the 76 clock gates moves to the middle of
the registers that it drives. Bit by bit, the registers of an export FIFO
entry or a transit slot are spread over the whole hub column (up to 299 um),
while the placer had left their gates beside the enable logic, up to 120 um
from the middle. Each gated branch then ran the length of the hub, and its
gate saw ``clk`` up to 250 ps before its registers, which took that much
from every enable path. With the gates moved (run t15), the worst setup
slack of ``clk`` at SS after extraction went from -109 to -95 ps and the
total from -59.4 to -36.4 ns (see the run records).

Clock arrival after extraction, midway between early and late, in ps:

================================= =============== ===============
Sinks                             SS              FF
================================= =============== ===============
top registers, mean               532.2           322.0
top registers, earliest to latest 499.2 to 557.5  304.7 to 345.1
bank ``clk`` pins                 264.1 to 294.6  162.4 to 179.3
bank pins plus bank insertion     534 to 564      328 to 345
``ring_clk`` registers            141.9 to 145.2  83.4 to 86.4
``u_input`` registers             499.2 to 514.4  305.0 to 312.8
``u_export_port`` registers       501.3 to 527.8  305.7 to 321.6
``u_result_out.u_edge`` registers 501.6 to 518.3  305.9 to 315.0
================================= =============== ===============

The bank's registers thus see ``clk`` up to 32 ps after the top's mean at SS
and 23 ps at FF (the bank's own spread comes on top). The registers on port
paths (``u_input``, ``u_export_port`` and ``u_result_out.u_edge``) all see
it early, by up to 33 ps at SS and 17 ps at FF.

The gates still see ``clk`` early, because the tree builder puts most of a
gated branch below its gate: the gate of transit slot 2 at 374 ps (SS,
midway between early and late) against 532 ps for the mean register. The
enable paths lose that time, and in run t21 they still meet setup.

Hold is repaired at both corners after the tree with 5 ps in hand, which
took 1,996 buffers. With the chains in curve order alone (run t01), a margin
of 10 ran into the repair's cap of 20% of the cells (11,400 buffers).

Routing
-------

Global routing uses M2 to M7 and keeps back 5% of M2 for pin access and
nothing on the layers above. M8 and M9 carry only the power grid. On the
global routes, setup is repaired at SS and FF and hold with a margin of 0,
which still pads the ends that meet hold narrowly (2,701 buffers). Without
the padding (a margin just under 0) the fast corner read -0.2 to -6.3 ps
after extraction in runs t08, t09 and t11. The kit's LEF has no antenna
rules, so the antenna check counts nothing, and the stage stops if it ever
does. Detailed routing is followed by fill, and the stage fails on any
router violation.

Timing ECO
----------

The routed database then goes through a timing ECO (``make eco-top``). The
stage extracts the wires as the final stage does and times both corners. If
setup at SS or hold at FF is under 2 ps, it first takes hold buffers off the
paths that miss setup, where the path's hold slack at FF pays for them
(12 ps a buffer, 10 ps kept in hand), and then repairs setup and hold with
2 ps of margin, which covers the difference we have seen between this
extraction and sign-off's. Only new and resized cells may move, since every
other cell is locked while the legalizer runs. The nets of the cells that
were added, resized or moved, and the nets that a removed buffer joined,
lose their wires and are routed again, and the stage fails on any router
violation.

Before it repairs, the stage also looks at the registers on port paths
(those that the record, result and export ports reach without passing
another register). Each is timed against the registers' mean clock arrival,
and sign-off allows it 5% of the period from that mean. One that the tree
reaches more than 25 ps ahead of the mean at SS gets a clock buffer of its
own (``BUFx2``, named ``port_clock*``) beside it. The whole sign-off run on
t23 found the record input's valid register 38.7 ps early, 1.7 ps over the
bar; in run t24 the stage gave 52 of the 506 port registers such a buffer.

The hold buffers come from the hold repair on the global routes, which pads
ends against clock arrivals that the tree no longer has once the wires are
extracted. In run t22 the paths from ``exp_ready`` into ``u_export_port``
carried four such buffers each and read -107.7 ps of setup at SS, while
their hold slack at FF was +63 ps. The ECO took 27 hold buffers off, and the
repair changed 329 cells. In run t23 the hold repair on the global routes
added 4,630 buffers (1,573 in t22) and the routed database read -61.4 ps on
486 ends. The ECO took 1,151 hold buffers off, changed 787 cells and routed
1,202 nets again with no violation. In run t21, before buffers could be
taken off, the repair alone closed -17.1 ps.

Final figures
-------------

The figures of run t23, with the bank's views (t24 is t23's routed
database through the ECO with the port register clock buffers, and reads
+2.33 ps at SS and +7.58 ps at FF, 62,677 cells):

=============================== ========================================
Figure                          Value
=============================== ========================================
global route overflow           0 after repair (usage 15.5%, M4 the
                                fullest at 30.5%)
router violations               0 after routing, 0 after the ECO
hold buffers                    2,640 (tree), 4,630 (routes), 1,151
                                taken off by the ECO
cells (taps and fill left out)  62,627, with 5,830 taps
setup WNS at SS                 +1.53 ps (-61.44 ps before the ECO)
setup TNS at SS                 0
hold WNS at SS and FF           +22.40 ps and +5.00 ps
slew, load and fanout misses    0
=============================== ========================================

Setup and hold are after extraction at the final stage. The worst setup
ends are the resolver's export FIFO and transit slot registers (+1.53 to
+2.42 ps). The closest hold at FF is on the shift paths into the export
port's output registers (``exp_data[180]``, +5.00 ps). The bound from
``rst_n`` to its synchronizer meets by far, because the reset pins' paths
start on the ideal clock edge. The whole sign-off run on t23 gives the
signed figures (README).

The final stage writes ``build/top/final.odb``, DEF, netlist (also with
supplies), SDC and SPEF, and ``make final-top`` streams the GDS with the
bank's own GDS as the layout of ``bfc_bank``. The extracted limits report
is empty. Up to run t20 it listed 2,220 slew violations of up to 2.28 ns,
all on the long tie nets of the outer banks (see Ties of the outer banks).

.. image:: images/bfc_top_routed.png
   :width: 100%

The routed picture is drawn from the final DEF by
``flow/top/picture_routed.tcl``. It shows the signal wires on M2 to M7
without the rails, the power grid and the vias: the hub column full of
wires, the record, result and export buses along the row gap, and the
straight links across the four channels between the outer and inner banks.
The banks themselves show only their obstructions. The picture is of
release 1.3's build at 1.35 GHz (``9609f3a``); the figures above are those
of the runs they name.

.. image:: images/bfc_top_routed_1450.png
   :width: 100%

The 1.45 GHz grade's top (``flow/top/picture_routed.tcl`` on the final DEF
of release 1.3's build at that grade, ``9609f3a``) has the same outline, banks, pins and grid, with
the M3 strap pairs along both hub edges and across the row gap's west end
that its ECO draws (1.45 GHz grade: closure runs, Static drop at the top);
at this scale they lie on the hub's edges and at the die's west edge. Its
tree, clock gate copies and repairs differ from the 1.35 GHz grade's
(1.45 GHz grade: clock plan, As built).
