Bank floorplan
==============

The bank partition ``bfc_bank`` is drawn once and placed eight times. The
abstract drawn at R0 is the north-west placement, so its hub edge is east and
the row gap is south. The floorplan follows the data flow: a request enters at
the east pins near the south end, crosses the band to the macros, is read from
all eight SRAMs, compared and merged in the way columns, and leaves as a
response at the same east pins. The feedthrough buses of the outer bank cross
the band from east to west without a register.

.. image:: images/bfc_bank_placed.png
   :width: 100%

The picture is written by ``make picture-bank`` from the placed DEF. It shows
cells and macros over the M5 and M6 straps, with the pins on the east and west
edges. The routed picture at the end of this page comes from the final DEF.

Die and core
------------

========================== ============================================
Item                       Value
========================== ============================================
die                        160.704 x 155.520 um
core                       (0.216, 1.080) to (160.488, 153.360) um
core area                  24,406 um2
macros                     8 x fakeram_256x128, 16.72 x 84 um, 11,236 um2
rows                       564 of 2,968 sites before the macros cut them
routing                    M1 to M6 for signals, M6 straps for supply pins
========================== ============================================

The width is a multiple of 1.728 um (the site and the M5 and M7 pitches) and
the height a multiple of 8.64 um (the row and the M4 and M6 pitches). A pin
that is on track in the R0 abstract therefore stays on track in the MX, MY and
R180 placements at the top. Four banks and the 60 um hub with two 8 um
channels take 719 um of the 720 um die width.

Macros
------

Each way group is its key macro at MY and its counter macro at R0. The
fakeram pins are all on the macro's left edge, so the two pin edges face each
other across a column of 6.554 um that holds the way's read registers, the
key compare and the merge select. The four groups stand back to back along
the north edge. The SRAM's M4 obstruction counts as wide metal, which needs
0.072 um to the next macro, so each counter macro stands one site west of its
group's east end and the back-to-back gap is 0.074 um. Key macro 0 is flush
with the west core edge, and counter macro 3 ends 0.074 um short of the east
one, too little for a row.

======== ================= ================= ============
Way      Key macro (MY)    Counter (R0)      Column (x)
======== ================= ================= ============
0        (0.216, 69.12)    (23.490, 69.12)   16.936 to 23.490
1        (40.284, 69.12)   (63.558, 69.12)   57.004 to 63.558
2        (80.352, 69.12)   (103.626, 69.12)  97.072 to 103.626
3        (120.420, 69.12)  (143.694, 69.12)  137.140 to 143.694
======== ================= ================= ============

The macro bottom at 69.12 um lies on a row edge and on the M4 grid, so the
SRAM pins are on track. The macro tops end 0.24 um under the core top, less
than one row.

Rows, taps and keep-outs
------------------------

Rows stop 1.08 um under the macros, so a strip of four rows under every macro
stays empty. At the macros' sides the rows stop one site (0.054 um) short of
the macro, and the M1 and M2 rails end with them. A rail that reached the
macro edge touched the SRAM's M1 and M2 obstruction, which the router counted
as a short on every rail of every column. In column 0 the rows run from
17.010 to 23.436 um (119 sites). Such short rows would get no tap from a plain
tap pass, but every row piece begins and ends with a tap cell used as an
endcap, so each cell is within 6.5 um of a tap there. In the band the taps
stand 25 um apart, inside the kit's 30 um.

Each column has a soft keep-out of 1.08 um along both pin edges. The placer
keeps its logic out of it, and hold repair can still use it. The two strips
of a column hold about 2,500 ``BUFx2`` cells, which is about five for each of
the 276 SRAM inputs that the column serves at 60% fill. The fakeram needs
50 ps of hold at every input, so this room is wanted after the clock tree.

The band from the core bottom to the keep-out under the macros is
160.3 x 67.0 um (10,730 um2). It holds the request registers, the write
buffer, the response logic and the feedthrough buffers.

Pins
----

The pins are placed by script after the power grid. Every signal pin is on M4,
on the tracks at 0.012 + 0.048 n um. One layer is needed because the top
mirrors the south row top to bottom, and a mirrored copy can have its pins on
the top's tracks on only one horizontal layer (the M4 and M6 track offsets
differ by 0.008 um modulo 0.016 um, so no bank height suits both). M4 has no
power straps in the bank, so every track is free for pins.

================================ ====== ========================================
Group                            Pins   Place
================================ ====== ========================================
``req_*``, ``rsp_*``             561    east, from 2.0 um up, bus order
``ft_req_in``, ``ft_rsp_out``    561    east, each on the track above its own
                                        bit
``ft_req_out``, ``ft_rsp_in``    561    west, at the height of the matching
                                        ``req_`` or ``rsp_`` bit
``clk``, ``rst_n``, ``scan_*``   7      east, two tracks above the links
================================ ====== ========================================

The links are laid bit by bit in the order of the feedthrough buses. Each
request or response bit takes two neighbouring M4 tracks on the east edge,
first the bank's own pin and then the feedthrough's hub-side pin of the same
bit. The feedthrough's outer pin on the west edge repeats the own pin's
height, so it faces the same pin of the outer bank across the channel, and
every crossing is a straight M4 wire. For example, ``req_valid`` and
``ft_req_out[0]`` are both at 2.028 um, with ``ft_req_in[0]`` at 2.076 um.
The west edge therefore uses every second track and the east edge every
track.

The 1,129 pins of the east edge take 1,131 tracks (two are left free between
the links and the control pins), from 2.028 um to 56.268 um, and the highest
pin ends 56.28 um above the south edge. That is 11.8 um below the top of the
band (68.04 um), where the keep-out under the macros begins. The script
stops if the tracks would reach the band top, and reads every pin back to
check that it is on an M4 track. The clock, reset and scan pins are on the
east edge above the link pins, not on the north edge, because the macros
cover the north edge from corner to corner.

Power grid
----------

========= ============================================== ==================
Layer     Shapes                                         Joins
========= ============================================== ==================
M1, M2    rails of 0.018 um on every row edge             M2 to M5
M5        VDD and VSS straps of 0.12 um, 5.4 um pitch     M4 rails of the
                                                          SRAMs, M6
M6        VDD and VSS straps of 0.288 um, 5.4 um pitch    supply pins
========= ============================================== ==================

The M5 straps run over the macros, where the SRAMs' M4 rails meet them, so
each macro is joined by three straps of each supply. The M6 straps are the
bank's supply pins, and the top drops its M7 straps onto them. The strap near
x = 16.85 um lies on the ends of key macro 0's M4 rails and gets no vias
there, and the grid builder warns of each; the other straps over that macro
join it.

Scan
----

Right after the floorplan every plain flop is replaced by its scan twin
(``DFFHQNx*`` to ``SDFHx*``, both with a QN output). SE is tied to
``scan_en``. Until the chains are stitched after placement, SI is tied low by
one tie cell per flop, about 270 um2 in all. The ties also keep room between
the flops that the clock tree and the hold buffers take later, and a run
without them overflowed the router by 3,300 tracks. Flops of ``bfc_sync``
(registers ``stage1`` and ``stage2``) stay plain.

After placement the flops are stitched into two chains of 3,132 in the order
of a Hilbert curve over the die, which starts and ends at the east edge. The
ties go, and ``scan_en`` gets a tree of its own, three buffers deep to each
of its 6,297 pins. Once the clock tree is built, the chains are ordered
again by leaf: the flops of one leaf buffer follow each other, and the
leaves follow the same curve, so that most hops need no hold buffer for the
skew between two leaves. The chains keep their ports, the flop next to each
port and their 3,132 flops each, so that the paths at ``scan_in`` and
``scan_out`` stay as short as the stitching made them. The final order is written to ``scan_chains.txt`` for the shift test
and the top's stitching. SDFH has only QN, so a bit shifted through a chain
is inverted at every flop.

Placement
---------

These are the figures of the placed bank netlist (25,616 cells after
synthesis, 6,264 flops).

================================= =========================================
Figure                            Value
================================= =========================================
cells after placement             35,958 (6,265 tie cells, 1,121 port buffers)
utilization (cells and macros)    68.0%
setup slack, slow corner          +11.9 ps worst, 0 total negative
SLVT share                        14.4% of cells
global route overflow             445 tracks on 422 gcell edges, with the
                                  router's layer adjustments
tightest global route cell        114% at (91.2, 70.7) um, the mouth of
                                  column 2
hold reserve in use               13.3%
================================= =========================================

Timing was checked at 740.7 ps with 22 ps setup uncertainty, 5% derates and
10% on the SRAMs, with ideal clocks and wires estimated from placement.
Placement repairs only slew, capacitance and fanout. Setup is repaired after
the clock tree, with the real arrivals, because a setup repair here resized
3,700 cells, took the utilization over the plan and crowded the router. The
floorplan check (``make check-floorplan-bank``) held the placed DEF to the
plan: utilization, macro orientations, keep-outs, pin sides and layers,
routing layers and the SLVT share. It passed with no miss on that
placement.

Release 1.2's RTL adds 747 cells to the placed bank: the placement of
``3e1d210`` has 36,705 cells and 5,440.6 um2 of them, 68.3% utilization,
and that of the 1.45 GHz grade 36,502 cells, also 68.3%. The check's bound
on placed utilization is the project's own room for the clock tree, the
scan enable tree and the hold buffers, with the tie cells counted; the
specification sets only the 62% that the floorplan starts from, which
``make check-targets`` judges (63.2% on ``3e1d210``). The bound was 68.0%
through release 1.1, and that placement missed it by 0.3 point; since both grades' banks
of that placement routed with no violation and passed sign-off, it is 68.5%
from release 1.2 on. The check was seen to fail on a copy of that placed
DEF with 1,000 more port buffers (68.7%).

Routed bank
-----------

The clock tree is built on the register sinks, and the eight SRAM clock pins
hang on their own two buffers below the tree's root. Setup is repaired next,
and hold with 10 ps in hand, and again on the global routes with 25 ps, because
extraction takes 5 to 8 ps off the fast corner's hold on these wires and flat
timing at the top reads hold inside a block a few ps worse still.

============================== ==============================================
Figure                         Value
============================== ==============================================
cells after routing            41,616, besides 3,774 taps and endcaps
hold buffers                   about 9,800, most on scan paths (QN to SI)
design area                    17,489 um2, 72% of the core
setup slack, SS, extracted     +16.3 ps
hold slack, FF, extracted      +16.2 ps
clock arrival, SS              264.8 ps mean, 189.8 to 289.1 ps
router violations              0
global route overflow          14 tracks before the repair on global routes,
                               61 after it
============================== ==============================================

The earliest clock arrivals are the SRAMs' (75 ps before the mean at SS).
Sign-off holds the registers at the ports to 37 ps of the mean arrival of the
registers, and they lie within 14.3 ps of it at SS, 10.1 ps at TT and 7.4 ps
at FF. Sign-off's own extraction reads +25.0 ps of setup at SS and +14.9 ps
of hold at FF, on a scan path. The overflow sits in the gcells of the M5
straps near x = 54.3, 102.9 and 113.7 um, where the via stacks down to the
rails block M4 tracks. Each edge is over by one track, and the detailed router
clears them all.

.. image:: images/bfc_bank_routed.png
   :width: 100%

``make picture-routed-bank`` writes the routed picture from the final DEF,
with the signal wires on M2 to M6 and without rails, vias and fill. The
picture is of the release build (``make signoff`` on ``d112bee``), whose
chains are ordered by leaf after the tree; the figures above are those of
r09, and the release build's are in the README.

.. image:: images/bfc_bank_routed_1450.png
   :width: 100%

The 1.45 GHz grade's bank (``make picture-routed-bank GRADE=1450``, from the
final DEF of ``make signoff GRADE=1450`` on ``a4af2ad``, the same layout as
``0da0f8c``) keeps the outline,
pins, SRAM places and grid; its SRAM clock padding, SLVT swaps and hold
repair are the grade's settings (1.45 GHz grade: clock plan, As built).
