Integration notes
=================

A chip places four copies of ``bfc_top``, one for each switch pipeline. Each
copy is a hard block of 723.456 x 327.000 um that holds its own eight bank
partitions (``bfc_bank``, 160.704 x 155.520 um each), its clock trees and
its power grid up to M9. Records come in from the parser stage on the west
edge, results leave for the next match-action stage and exports for the
collector on the east edge, and the clocks, resets, configuration ring and
scan ports are on the north edge. The chip connects these pins, brings
supply to the bump sites and delivers both clocks. Nothing inside the block
needs the chip's attention beyond that, the banks included.

The ports and their behaviour are given in Blueberry-FC interface, and the
floorplan and its derivation in bfc_top floorplan. These notes
give what the chip must match at the boundary. The measured tables come
from ``scripts/integration_figures.py``, which reads a build folder after a
whole sign-off run (``python3 scripts/integration_figures.py build``) and
writes ``doc/integration_figures.rst``. The run that they come from is:

.. include:: integration_figures.rst
   :start-after: .. begin run
   :end-before: .. end run

Outline and pins
----------------

========================== ========================== ======================
Item                       Value                      Note
========================== ========================== ======================
``bfc_top`` die            723.456 x 327.000 um       west to east 2.212:1
``bfc_bank`` die           160.704 x 155.520 um       eight inside each top
signal layers              M1 to M7                   the banks M1 to M6
supply mesh                M8 and M9 over the die     bumps on M9
========================== ========================== ======================

Our signals use M1 to M7 and our supply mesh M8 and M9 over the whole die,
so the chip has no layer on which to route across the block. The signal
pins sit on three edges. On the west and east edges they stand on the
horizontal layers M4 and M6 over the 11.928 um row gap between the two rows
of banks, and on the north edge on M5 over the hub column at the middle of
the die. Pins use every track
(M4 at 0.012 + 0.048 n um, M6 at 0.016 + 0.064 n um), so a neighbour's pins
must meet them on the same tracks. The south edge has no pins.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The supply shapes on M1 and M2 are the row gap's rails, which end at the
west edge, and those on M8 are the ends of the M8 straps. They are pins only
because they touch the die edge. The chip supplies the block through the
M9 bump sites alone (see Power).

West edge, the parser
~~~~~~~~~~~~~~~~~~~~~

The parser stage abuts our west edge. All 193 record pins lie within the row
gap, so the parser must abut at least over the gap, from 157.560 to
169.488 um above our south edge, and its ``rec_`` outputs must land on our
pins' tracks and layers as the DEF gives them. North and south of the gap
the west edge is a 2.268 um strip beside the outer banks, which holds only
their tie rows.

Our input registers stand in the west edge site, within 24 um of the edge,
and each record pin reaches its register through its input buffer and the
hold buffers that the layout added. The parser's own clock-to-output time
and its wire up to our pin must therefore fit the 300 ps of the ``rec_``
budget, counted from the mean clock arrival at our registers. The budget
table shows how much of our side stays unused.

The row gap's M1 and M2 rails run to the west edge at the 0.27 um row pitch.
Where the parser's rows meet them they must continue the same rails with
the same supply order, or keep the kit's spacing from them. This was not
checked, because no layout of the parser was at hand.

East edge, the next stage and the collector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result and export pins face east over the row gap. Their output
registers, and the export port's two-entry skid buffer, stand in the east
edge site within 60 um of the edge. The result port has 300 ps outside the
block and a test load of 5 fF. The export port has 370 ps outside in both
directions (``exp_valid`` and ``exp_data`` out, ``exp_ready`` in) and a test
load of 15 fF.

The collector can be as far from our east edge as its wire, repeaters, own
setup time and clock offset fit into those 370 ps, and for ``exp_ready`` its
ready register's clock-to-output time and wire. For scale, the record feed
and the result path cross about 360 um of repeated row gap wire in one 740.7
ps cycle from register to register (Blueberry-FC specification, section
Pipeline), so 370 ps reaches about 150 um. That distance is an estimate, not
a timed path. A collector farther away needs a register slice of the chip's
own on ``exp_valid`` and ``exp_data`` and a skid register on ``exp_ready``.
Blueberry-FC interface (section Export) allows that, because ``exp_valid``
never depends on ``exp_ready`` in the same cycle, and no export latency is
specified. Note that ``exp_ready`` leaves little of our side of its budget
unused (budget table), so it must not get more than its 370 ps.

Clocks
------

``clk`` (740.7 ps) and ``ring_clk`` (4 ns) enter at single M5 pins on the
north edge over the hub, where each drives the root buffer of its tree. In
shift mode both run at 10 ns through the same trees. Both trees are built
and balanced inside the block, so the chip delivers each clock to one pin.

The port budgets count from the mean clock arrival at our own registers, not
from the pin. The chip must therefore balance its clock so that the
parser's, the next stage's and the collector's registers see ``clk`` at the
same time as our registers' mean arrival, which is later than our pin by
the insertion delay below. That delay changes a good deal between SS and FF,
so a neighbour whose own insertion delay is shorter needs a delay that
follows ours over the corners, or the skew left at one corner must be taken
from the budgets. The registers at our ports keep close to our mean arrival,
well inside sign-off's bar of 5% of the period (second table).

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The bank's rows give its own tree from its ``clk`` pin. The top's tree
reaches each bank pin earlier by about that much, so that the banks'
registers line up with the top's. Sign-off counts only a level's own
registers, so the arrival at the bank pins is not among its figures. The
flat timing of both levels checks every path into and out of the banks
(Bank paths, section Timing).

Port budgets
------------

Every budget is an external delay against the mean clock arrival at our
registers, with a minimum of 0. A minimum of 0 means that the chip must not
change one of our inputs before that arrival, and must not sample one of our
outputs after it, in terms of its own clock at our boundary. Inputs are
driven in our analysis by a ``BUFx4_ASAP7_75t_L`` and outputs carry the test
loads given. In shift mode every port has 30% of the 10 ns period.

The two resets have no budget. They are asynchronous at the pins, and the
only bound is the wire inside the block from the north pins to the first
stages of the synchronizers.

.. include:: integration_figures.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

The chip does not see the bank budgets. They are listed because the bank
abstract is part of the hand-off, and they must hold in all eight
placements of the one abstract. An inner bank's request and response pins
face the hub. An outer bank's request pins are driven by the inner bank's
``ft_req_out`` and its response pins drive the inner bank's ``ft_rsp_in``,
across the 8 um channel between the two banks, so on an outer bank's link
four shares follow one another within one period less the 22 ps of
uncertainty. The bank's sign-off meets the two bank shares of each path, and
the top's two shares are what is left:

=========================================== ========== ========== ==========
Request to an outer bank                    Share      1.35 GHz   1.45 GHz
=========================================== ========== ========== ==========
hub register to the inner ``ft_req_in``     25%        185.2 ps   172.4 ps
crossing of the inner bank                  31% less u 207.6 ps   191.8 ps
channel to the outer ``req_*``              2% plus u  36.8 ps    35.8 ps
outer ``req_*`` to its register             42% less u 289.1 ps   267.7 ps
total                                       T less u   718.7 ps   667.7 ps
=========================================== ========== ========== ==========

=========================================== ========== ========== ==========
Response from an outer bank                 Share      1.35 GHz   1.45 GHz
=========================================== ========== ========== ==========
outer register to its ``rsp_*``             50% less u 348.4 ps   322.9 ps
channel to the inner ``ft_rsp_in``          2% plus u  36.8 ps    35.8 ps
crossing of the inner bank                  28% less u 185.4 ps   171.1 ps
inner ``ft_rsp_out`` to the hub register    20%        148.1 ps   137.9 ps
total                                       T less u   718.7 ps   667.7 ps
=========================================== ========== ========== ==========

Here T is the period and u the setup uncertainty. The bank's external delays
follow from these shares: 58% on ``req_*`` (the hub, the crossing and the
channel), 44% on ``ft_req_out``, 52% on ``ft_rsp_in`` and 20% on
``ft_rsp_out``. An inner bank's request pins then leave the hub 58% of the
period and its responses 50%. The reset ``rst_n`` of the bank comes from the
top's synchronizer, is never fed through and keeps 45%. The flat timing of
both levels times every link of the eight banks as built (Bank paths,
section Timing).

Power
-----

The top's mesh runs M8 straps west to east and M9 straps south to north,
1.6 um wide at a pitch of 12.5 um, with VDD and VSS alternating. It drops
onto the banks' M6 straps through M7 straps over every bank, and onto the
top's rails through stacked vias. Each net has 203 bump sites on every other
M9 strap of the net, on a grid of 25 um west to east and 50 um south to
north (VDD from 12.5, 12.5 um and VSS from 6.25, 6.25 um above our south-west
corner). ``signoff/bfc_top_bumps.toml`` lists them, and the power grid stage
fails while its own list differs from that file.

The drop limit of 3% per rail is split between the levels, 2% at the top and
1% in a bank, because their drops add. The analysis holds each bump site at
its ideal supply, so the chip's bumps must land on these sites (more are
fine), and the drop in the package and in the chip's bump layers is outside
the 3%. Each SRAM must count at least 3 mW in the bank's power run, which is
the requirement's assumption of 3 mW per macro at one access per clock.

.. include:: integration_figures.rst
   :start-after: .. begin ir
   :end-before: .. end ir

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

Both results rest on the typical-only view of the SRAMs and on one
workload, so they are estimates. The four pipelines of a chip share no
supply inside our blocks, and their currents were never analysed together.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are active
low and asynchronous at the pins, and each passes a two-flop synchronizer on
its own clock before it resets the logic behind it synchronously. Both
clocks must therefore run while either reset is low, because each minimum
low time below counts cycles of both. A reset takes hold within eight
rising edges of its own clock.

At the functional clocks the minimum low times of Blueberry-FC interface
(section Resets) come to:

============== ===================================== ==========
Reset          Condition                             Low for
============== ===================================== ==========
``rst_n``      64 ``clk`` and 6 ``ring_clk`` cycles  47.4 ns
``ring_rst_n`` 16 ``ring_clk`` and 64 ``clk`` cycles 64.0 ns
============== ===================================== ==========

The resets may be asserted together or alone, in any order and in any
cycle. At power-up we expect the chip to start both clocks, hold both resets
low for at least 64 ns and release them in either order. Whenever either
reset ends, the core takes the full set of settings from the ring side
again, so no ring write is needed after a core reset alone. A ring reset
returns the settings to their reset values, so software must write
``PKT_LIMIT`` again after it. A reset ends three rising edges after its pin
rises (with ``rst_n`` high at edges *k*, *k* + 1 and *k* + 2, the first
record is taken at edge *k* + 2), and the same holds for the first ring
byte. While a reset lasts, the block accepts nothing on the ports behind
it.

A ring reset in one pipeline holds its ``ring_out_valid`` at 0, so it cuts
the ring for every block after it until it ends (see below).

Configuration ring
------------------

The four pipelines sit on one daisy chain. The ring master's output drives
``ring_in_valid`` and ``ring_in_data`` of the first pipeline, the first
pipeline's ``ring_out_valid`` and ``ring_out_data`` drive the second's
inputs, and so on back to the master. All four take the same ``ring_clk``,
which is asynchronous to ``clk``.

Every block forwards each byte two ``ring_clk`` cycles after it arrives. A
frame is seven bytes on consecutive cycles, and its first byte is a hop
count. A block serves a frame whose hop count is 0 and forwards every other
frame with the count less one. The master reaches a pipeline by its
position on the ring, and a byte leaves that pipeline a fixed number of
cycles after the master sent it:

================= ========= ===========================================
Block on the ring Hop count Byte leaves it after (``ring_clk`` cycles)
================= ========= ===========================================
first pipeline    0         2
second pipeline   1         4
third pipeline    2         6
fourth pipeline   3         8
================= ========= ===========================================

A served frame comes back with bit 7 of its command byte set, and with bit 6
too if the address is unknown. Reading ``ID`` (0x42464301) with hop counts 0
to 3 tells the master that all four are in place. A frame with a hop count
of 4 or more passes all four and reaches whatever follows them.

The ring ports have 2.0 ns outside the block in each direction, which adds
up to the whole 4 ns period. On budgets alone the wire between two
neighbouring pipelines therefore gets nothing. The budget table shows that
the blocks leave most of their side unused, on the output of one block and
on the input of the next, and that unused time is what a direct connection
spends. The chip must time these nets with both blocks' netlists and
parasitics, setup at SS and hold at FF with its own ``ring_clk`` skew
between the pipelines.

Scan
----

Each pipeline has 17 scan chains with their own ports, ``scan_in[16:0]`` and
``scan_out[16:0]``, and one ``scan_en``. Chains 0 to 15 shift on ``clk`` and
chain 16 on ``ring_clk``, so a tester pulses both clocks together (at 10 ns
in shift mode). With ``scan_en`` at 0 the block ignores ``scan_in``, while
``scan_out`` still follows the last flop of each chain and carries no
function.

A core chain starts at ``scan_in[c]``, runs through a share of the top's
``clk`` flops, enters chain *c* mod 2 of bank *c* / 2 (``u_bank_a0`` to
``a3``, then ``b0`` to ``b3``) through a lockup latch, leaves it through a
second latch and ends through more top flops at ``scan_out[c]``. The 32
lockup latches (``DLLx1_ASAP7_75t_L``, transparent while ``clk`` is low)
hold each bit for half a period across a bank boundary, so hold there does
not rest on the skew between the top's tree and the bank's. Chain 16 holds
the ``ring_clk`` flops alone. Each bank has two chains of its own, which
are reached only through the top's chains.

The scan flop of the kit has only an inverted output, so every flop inverts
the bit that it passes on, and a chain of odd length delivers the
complement of what entered it. The layout writes every chain in shift order
to ``build/top/stitch_chains.txt`` (chain, position, instance, with a bank's
flops as ``u_bank_a0/<flop>``), from which the pattern generator takes the
order, length and polarity.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

No lockup latch stands at our scan ports. A chain starts and ends at one
of our own flops, and the ports have the same minimum of 0 as the others.
Where the chip joins our chains to those of another pipeline or to its own
logic on another clock tree, it must add a lockup latch of its own between
them.

Hand-off files
--------------

``make handoff``, run after ``make signoff`` on the same checkout, writes
every view of both levels to ``build/handoff/``: the GDS (each cell defined
once), the bank abstract and an abstract of the top, Liberty at SS and FF,
netlists with and without supply pins, SPEF at each extraction corner, and
stand-alone SDCs for each mode and corner whose budgets refer to register
pins near the mean clock arrival, so that no helper of the sign-off command
is needed. ``bfc_top`` can therefore be placed as one macro with its own views,
or timed flat down to the banks from the netlists and parasitics, as our
own flat timing does. The views, their checks and what rests on estimates
are given in Hand-off views (``doc/handoff.rst``), and
``build/handoff/MANIFEST.rst`` names the commit and build of each file.

The 1.45 GHz grade
------------------

The 1.45 GHz grade (``make GRADE=1450``, core clock 689.7 ps) is the same
block with the same outline, pins, banks, supply mesh and bump sites, the
same port budgets in picoseconds, the same ring and scan clocks and the
same latency. Everything above holds for it except the figures that follow
from its period and its own tree: ``clk`` runs at 689.7 ps, the registers at
our ports must stay within 5% of that (34.5 ps) of the mean arrival, and
the handshake bound is one period and the reset bound half a period (344
ps). The chip must deliver the grade's clock with the grade's insertion
delay below, which differs from the 1.35 GHz grade's, so a chip that takes
either grade must balance its neighbours' clocks to the grade it places.
The tables below come from the same script run on release 1.2's build of
``make signoff GRADE=1450`` on ``244bb55``, whose whole sign-off runs of
both levels passed on that build at ``247a095`` (``python3
scripts/integration_figures.py build/1450 --commit 247a095 --output
doc/integration_figures_1450.rst``, with the build's record of its
stopped ``make signoff`` set aside so that the script names the whole
runs).

.. include:: integration_figures_1450.rst
   :start-after: .. begin run
   :end-before: .. end run

.. include:: integration_figures_1450.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

.. include:: integration_figures_1450.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

.. include:: integration_figures_1450.rst
   :start-after: .. begin ir
   :end-before: .. end ir

.. include:: integration_figures_1450.rst
   :start-after: .. begin power
   :end-before: .. end power

.. include:: integration_figures_1450.rst
   :start-after: .. begin scan
   :end-before: .. end scan

``make handoff GRADE=1450`` writes the grade's views to
``build/1450/handoff/``, each checked as the 1.35 GHz grade's are; the
release notes say on which build it ran.

Not checked
-----------

* The block in its place on a chip. The budgets are our assumptions about
  the parser, the next stage, the collector and the ring neighbours, and no
  path across the boundary was timed with their layouts.
* Abutment with the parser. No DRC ran across our west edge, where the row
  gap's rails end.
* The distance to the collector that 370 ps covers, which is an estimate
  from our own links.
* Drop and current of the four pipelines together, the package and the
  bumps themselves, dynamic drop and electromigration. The static analysis
  holds every bump site at its ideal supply.
* SRAM timing and power beyond their typical-only view, and power on other
  workloads or corners.
* Scan beyond shifting through each chain of one block (capture, pattern
  generation, and chains joined across pipelines), and the reset sequence
  of a whole chip.
* The arrival of ``clk`` at the bank pins, which sign-off does not report
  and only the flat timing covers.
