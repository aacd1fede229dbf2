bfc_top floorplan
=================

The top level is a die of 720 x 327 um (2.2:1) holding the eight bank
partitions in two rows of four, a hub column at the middle and a 12 um row
gap between the rows. Table A is the north row and table B the south row.
Columns 0 and 1 lie west of the hub and columns 2 and 3 east of it. The hub
holds all of the top's logic but the edge units, which sit at the two ends
of the row gap. The scripts are in ``flow/top`` (floorplan, scan swap, pins,
power grid, placement, scan stitching, clock trees, routing and the final
database) and every object is found by query, so the numbers below follow
from the bank abstract and the die size.

.. image:: images/bfc_top_placed.png
   :width: 100%

The picture is drawn by ``make picture-top`` from the placed DEF. It shows
the banks, the hub column, the row gap with its repeaters, the two register
sites at the ends of the gap and the result feed site east of the hub.

Placement of the banks
----------------------

The bank abstract is 160.704 x 155.520 um. Its width is a multiple of
1.728 um and its height of 8.64 um, so the site, M5 and M7 grids and the row
grid line up with every copy. Across the die we have four banks, two 8 um
channels and two edge strips of 0.54 um, which leaves the hub::

   720 - 4 x 160.704 - 2 x 8 - 2 x 0.54 = 60.10 um

The rows take ``327 - 2 x 155.52 = 15.96`` um of which 12 um is the row
gap. The rest is split between the north and south edges (about 2 um each,
with no rows).

========= ============ ================ =================================
Instance  Orientation  Origin (um)      Note
========= ============ ================ =================================
u_bank_a0 R0           0.540, 169.488   outer, feeds through u_bank_a1
u_bank_a1 R0           169.244, 169.488 inner, abuts the hub
u_bank_a2 MY           390.034, 169.488 inner, abuts the hub
u_bank_a3 MY           558.738, 169.488 outer, feeds through u_bank_a2
u_bank_b0 MX           0.540, 2.040     outer, feeds through u_bank_b1
u_bank_b1 MX           169.244, 2.040   inner, abuts the hub
u_bank_b2 R180         390.034, 2.040   inner, abuts the hub
u_bank_b3 R180         558.738, 2.040   outer, feeds through u_bank_b2
========= ============ ================ =================================

The abstract is drawn as the north-west copy, with its pins on the east edge
near the south end. The mirrored copies make every bank face the hub with
its pin edge and keep all pins within 56.3 um of the row gap. The banks are
placed with ``place_macro``, which moves each copy by a few nanometres so
that its pins land on the top's tracks. This makes the row gap 11.928 um,
the hub 60.086 um (329.948 to 390.034 um) and the east strip 0.558 um. The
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

Standard cell rows exist only in the hub column (south edge to north edge)
and in the row gap (west edge to east edge). The channels and the edge
strips have no rows, so no cell can stand there, repeaters included.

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
hub         everything else                                  329.948 to 390.034 60,873      46%
west_edge   ``u_input``                                      0 to 24            571         33%
result_feed ``u_result_out.u_gap``                           515.017 to 535.017 202         13%
east_edge   ``u_result_out.u_edge`` and ``u_export_port``    660 to 720         2,320       57%
=========== ================================================ ================== =========== ========

The hub box runs the full die height and the three sites the height of the
row gap. Cells and area are those after placement, with the area as a share
of the region's box. The members are found by name, so synthesis keeps the
modules ``bfc_pipe_register``, ``bfc_result_out``, ``bfc_export_port``,
``bfc_config`` and the two crossbars, and writes a flat netlist in which
every cell of a kept module begins with its path (``u_export_port._12_``).
Only the edge units need this for the regions. The other kept modules make
the reports readable by group.

Ties of the outer banks
-----------------------

The outer banks (columns 0 and 3) have no use for their feedthrough inputs
and scan inputs, which are tied low. That is 563 pins on each outer bank,
296 on the channel edge (``ft_req_in`` and ``scan_in``) and 267 on the die
edge (``ft_rsp_in``). A tie cell for each pin would put 2,252 tie cells in
the row gap, far from most of their pins.

Instead, each run of up to 96 neighbouring pins on one bank edge shares one
tie cell, which gives 28 tie cells (4 on each channel edge, 3 on each die
edge). The tie cells are fixed in the gap rows next to the bank, one row
each, 0.54 um into the channel or just inside the end cap at the die edge.
The tie wire climbs beside the pin column on M5 and reaches each pin with a
short M4 stub on the pin's own track. On the channel edge these tracks are
free, because the straight links use the other tracks. On the die edge the
bank stands 0.54 um inside the die for this wire, since a pin flush with the
die edge could not be reached from outside the bank's obstruction. The tie
nets are kept out of repair, so they are neither split nor buffered.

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
each bit's three registers within a few rows of each other (0.81 um apart in
the median bit, 2.16 um at most) and its output register near the height of
its pin (0.36 um in the median bit), so a vertical cut through the site
crosses about one net per bit. In the
placement below 330 to 357 nets cross each cut of the east site and 181 to
183 each cut of the west site, against the 434 tracks of M4 and M6. The
trial placement on a throwaway netlist had seen 873 to 889 nets there. The
real netlist needs no change to the export port for this.

Power grid
----------

The bank's supply pins are its M6 straps. The top grid is:

====== ========= ======== ======= ================================
Layer  Direction Width    Pitch   Joined to
====== ========= ======== ======= ================================
M1, M2 rails     0.018    0.54    each other, and M2 to M7
M7     up        0.288    10.8    bank M6 straps, M8
M8     across    1.6      25      M7, M9
M9     up        1.6      25      M8, bumps
====== ========= ======== ======= ================================

VDD and VSS alternate within each pitch. The rails join M7 through stacked
vias, with no M5 or M6 straps, because those layers carry the hub's pin
escapes and the row gap wires. The M6 to M7 vias use a cut pitch of 0.34 by
0.08 um, since the default arrays stand 34 nm apart against the 45 nm of
the V6 spacing rule. The M8 to M9 vias use 0.114 um to pass the GDS wire
rules. Bump sites stand 50 um apart along every M9 strap, at its crossings
with M8 straps of the same net, which gives 203 sites for each net. The power
grid script writes them in the form of the sign-off's power sources to
``build/top/bumps.toml``. The drop has not been analysed yet.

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

The figures below are from the first run on the real netlist: the top
netlist of ``make synth-top`` (44,087 cells, 14,745 registers, 6.7% SLVT),
the bank abstract of ``make place-bank``, and a bank timing model written
from the placed bank at the slow corner with ideal clocks, which stands in
for the bank's own Liberty view. The first column keeps every cell's
threshold flavour in repair, as the bank does. The second, which is the
flow as it stands, lets repair swap cells to SLVT, because the top starts
far under the 35% cap.

========================================= ============== ==============
Figure                                    Flavours kept  SLVT swaps
========================================= ============== ==============
cells (without 4,222 taps)                65,835         65,234
scan flops, plain synchronizer flops      14,729, 16     14,729, 16
tie cells (scan inputs, outer banks)      14,783         14,783
SLVT share of cells                       7.9%           13.0%
worst setup slack                         -137.7 ps      -66.4 ps
total negative slack                      -107,966 ps    -8,076 ps
endpoints that miss                       2,353          697
global route overflow                     0              0
========================================= ============== ==============

Worst path of each group in the flow as it stands:

============== ========= ========================================================
Group          Slack     Path
============== ========= ========================================================
feed           +293.3 ps ``u_input`` to ``u_feed``, along the west half of the gap
request links  +177.0 ps ``u_request_xbar`` to ``u_bank_b0/req_limit``
response links +156.5 ps ``u_bank_a3/rsp_entry`` through ``u_bank_a2`` to
                         ``u_response_xbar``
resolver       -66.4 ps  ``u_transit.candidate`` to ``u_transit.candidate_blocked``
export         -2.8 ps   export FIFO head register to the skid registers
result         +260.1 ps ``u_result_out.u_edge`` to ``res_valid``
============== ========= ========================================================

All endpoints that miss but two lie in the resolver: the transit slots'
``held_entry`` registers (573, worst -28.0 ps), the export FIFO's staging
register (105, worst -37.4 ps), a few counters and the candidate check. Two
paths need RTL changes:

* ``candidate_blocked`` (-66.4 ps, 24 logic levels) picks the next transit
  slot, selects its key and compares it with the seven window keys in one
  cycle. A blocked bit kept for each slot, updated as the window moves, would
  leave only a 16:1 select of that bit after the pick.
* The packet limit compare (``at_limit`` in the transit unit) feeds the
  decision, which then steers the entry into the staging register and the 16
  transit slots (worst -37.4 ps from ``pkt_limit``). A registered
  ``at_limit`` bit for each slot, set when the slot's packet count or the
  limit is written, would take the 24-bit compare out of that cycle.

The export path misses by 2.8 ps on two bits because the FIFO's head
register stands 120 um north of the row gap in the hub and the wire then
runs about 330 um east. Holding the head register near the gap would mend
it.

The trial global route (clock nets left for the tree) has no overflow on
any layer:

===== ======== =====
Layer Usage    Over
===== ======== =====
M2    16.6%    0
M3    17.9%    0
M4    27.2%    0
M5    17.4%    0
M6    24.1%    0
M7    2.7%     0
===== ======== =====

The tightest global route cell is at (387.6, 153.9) um, at 113% of what
detailed routing can fill, where the pins of ``u_bank_b2`` meet the hub.
The floorplan check (``make check-floorplan-top``) passes on this run. It
holds the placed database to the outline, the bank orientations, the
channels and hub width, the regions (no member outside its box), the row gap
(only repeaters, tie cells and edge units outside the hub), the pin sides
and the routing layers. The tie wires and the pin access at the hub edges
are not checked before detailed routing.

Scan chains
-----------

The chains are stitched by location after placement (``make stitch-top``).
Each of the 16 core chains runs through one bank chain, with about an eighth
of the top's ``clk`` flops split around it. Chain 16 holds the ``ring_clk``
flops alone.

======= ============================================ ============== ==============
Chain   Path                                         Flops          Top share
======= ============================================ ============== ==============
c < 16  ``scan_in[c]``, top flops, lockup latch,     4,013 or 4,014 881 or 882
        bank ``u_bank_*`` chain ``c % 2`` of bank
        ``c / 2`` (a0 to a3, then b0 to b3), lockup
        latch, top flops, ``scan_out[c]``
16      ``scan_in[16]``, ``ring_clk`` flops,         628            628
        ``scan_out[16]``
======= ============================================ ============== ==============

A bank chain holds 3,132 flops. The top's 14,101 ``clk`` flops are sorted
along a Hilbert curve over the die, with the flops behind one clock gate
kept together in the order of the curve. The sorted list is cut into 16
stretches of equal length, and each bank chain takes the stretch whose
centre lies nearest its ``scan_in`` pin. The stretch is split at the flop
nearest that pin, so the chain leaves the top's flops for the bank and comes
back at one place. The grouping by clock gate matters for hold. With the
curve alone, neighbours in a chain often sat under different gates, whose
subtrees reached one such pair 54 ps apart at the fast corner, and 5,400
shift paths missed hold there before repair. With the grouping, seven did.

A lockup latch (``DLLx1_ASAP7_75t_L``, transparent while ``clk`` is low)
stands where a chain enters and where it leaves a bank, 32 in all. It holds
the bit for half a period past the launching edge, so hold across the
crossing does not depend on the skew between the top's tree and the bank's.
The latches of the inner banks stand in the hub beside the pins. The outer
banks' scan pins face the channel, which has no rows, so their 16 latches
stand in the row gap near the channel. The floorplan check runs on the
placed database and does not see them. After routing, the paths into and
out of the latches meet setup at the functional period by 12.6 ps or more
at SS and hold by 21.4 ps or more at FF, and a latch gives the flop after it
about 350 ps of hold.

Stitching removes the 14,740 tie cells that held SI and the banks' scan
inputs low. The outer banks' tie cells that serve other pins too stay. The
old ``scan_en`` buffers of placement are removed and a new tree is built
(one root at the pin, 32 group and 461 leaf buffers of up to 40 pins), which
repair then buffers to 10 levels over the 14,813 loads (flops, clock gates
and bank pins).

The chain list ``build/top/stitch_chains.txt`` has the bank's own format,
one line per flop with chain, position and instance. A bank's flops are
listed as ``u_bank_a0/<flop>``, taken from the bank's list. The latches have
no position, because they neither delay nor invert a bit. The final stage
traces every chain in the routed database, through buffers, latches and
the bank, and stops if a chain differs from the list. The scan shift
simulation of the project checks (``scripts/scan_shift.py``) passes on the
routed netlists of the top and the bank, with every one of the 17 chains as
long as listed and of the listed polarity.

The constraints hold ``scan_en`` by case analysis in each mode. The layout
frees it, so that the shift paths (QN to SI) are timed at the functional
period and get hold repair. Its own paths are cut in the layout only,
because sign-off never times them.

Clock trees
-----------

The ``clk`` tree has 14,147 sinks (the scan flops, 32 lockup latches, 6
synchronizer flops and the 8 bank pins) and 1,495 buffers (``BUFx12``), 7
to 17 levels deep. The bank views carry the bank's insertion delay
(``max_clock_tree_path``, 269 ps at SS and 161 ps at FF for a sharp edge),
and the tree builder reaches each bank pin about that much earlier than the
top's registers. It is asked for at most 30 ps of skew (``tools/hooks``),
and after extraction the top's registers span 50 ps at SS. The ``ring_clk``
tree has 638 sinks and 118 buffers in 6 levels.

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
from every enable path. With the gates moved, the worst setup slack of
``clk`` at SS after extraction went from -109 to -95 ps and the total from
-59.4 to -36.4 ns (see the run records).

Clock arrival after extraction, midway between early and late, in ps:

================================= =============== ===============
Sinks                             SS              FF
================================= =============== ===============
top registers, mean               533.2           318.4
top registers, earliest to latest 502.5 to 552.2  304.2 to 335.1
bank ``clk`` pins                 267.3 to 277.9  159.1 to 171.1
bank pins plus bank insertion     536 to 547      320 to 332
``ring_clk`` registers            162.1 to 165.4  95.1 to 98.0
================================= =============== ===============

The bank's registers thus see ``clk`` within about 15 ps of the top's mean
(the bank's own spread comes on top). The registers on port paths
(``u_input``, ``u_export_port`` and ``u_result_out.u_edge``) lie within
26 ps of the mean at both corners.

The gates still see ``clk`` early, because the tree builder puts most of a
gated branch below its gate: the gate of transit slot 2 at 362 ps (SS,
midway between early and late) against 533 ps for the mean register. The
gate enables of the resolver are therefore its worst setup ends (see below).

Hold is repaired at both corners after the tree with 5 ps in hand, which
took 2,192 buffers. With the chains in curve order alone, a margin of 10
ran into the repair's cap of 20% of the cells (11,400 buffers).

Routing
-------

Global routing uses M2 to M7 and keeps back 5% of M2 for pin access and
nothing on the layers above. M8 and M9 carry only the power grid. On the
global routes, setup is repaired at SS and FF and hold with a margin of 0,
which still pads the ends that meet hold narrowly (2,292 buffers). Without
the padding (a margin just under 0) the fast corner read -0.2 to -6.3 ps
after extraction in trial runs. The kit's LEF has no antenna rules, so the antenna check counts
nothing, and the stage stops if it ever does. Detailed routing is followed
by fill.

The figures of the flow as it stands, with the bank's views of its second
route:

=============================== ================================
Figure                          Value
=============================== ================================
global route overflow           0 (usage 14.0%, M4 the fullest)
router violations               0
hold buffers, tree and routes   2,192 and 2,292
cells (taps and fill left out)  57,850
setup WNS at SS                 -95 ps (clk), -215 ps (reset bound)
setup TNS at SS                 -36.4 ns (1,796 ends)
hold WNS at SS and FF           +20.5 ps and +1.4 ps
runtime (4 threads)             stitch 3 s, tree 30 s, route
                                76 s, final 9 s, GDS 60 s
=============================== ================================

Setup and hold are after extraction at the final stage. All but two of the
ends that miss setup lie in the resolver, most of them in the transit unit
(1,508) and the export FIFO (235), led by the gate enables of the export
FIFO's staging register (-95 ps) and of the transit slots (-88 ps). The
worst end of all is the bound on the path from ``rst_n`` to its
synchronizer (-215 ps). Once the tree is built, the input delay of
``rst_n`` counts from a register's clock arrival (``-reference_pin``), so
about 530 ps of clock latency fall within the 370 ps bound.

The final stage writes ``build/top/final.odb``, DEF, netlist (also with
supplies), SDC and SPEF, and ``make final-top`` streams the GDS with the
bank's own GDS as the layout of ``bfc_bank``. The extracted limits report
lists 2,220 slew violations, all on the tie nets of the outer banks
(``ft_req_in`` and ``ft_rsp_in``, up to 2.25 ns), which are constant.
