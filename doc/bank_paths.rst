Bank paths
==========

A record's lookup leaves the hub in the request crossbar register, crosses
to one bank of each table, takes the bank's five stages and comes back to
the hub in the response crossbar register. Every bank has the same register
stages, whatever its distance from the hub, so every record gets its result
13 cycles after it was presented, whichever two banks it meets. This page
follows that path for each of the eight banks: the stages, the wire of the
two links and the delay and slack of each stage at the slow corner.

Stages
------

Edges are counted from the cycle in which ``rec_valid`` is sampled high, as
in the top-level units page. Edges 4 to 10 are the bank path.

==== =============================== ===========================================
Edge Register                        Where
==== =============================== ===========================================
1    input register                  west end of the row gap
2    feed register                   hub
3    hash register                   hub
4    request crossbar register       hub, one set a bank (``u_request_xbar``)
5    bank input register (``in_*``)  bank, at its pins
6    SRAM clocked, ``sram_*``        bank macros and the pin band
7    read register (``read_*``)      beside the macros
8    compare register (``cmp_*``)    way columns
9    response register               bank, at its pins (``u_merge.rsp_*``)
10   response crossbar register      hub (``u_response_xbar``)
11   resolver decision               hub
12   result feed                     row gap
13   output register                 east end of the row gap
==== =============================== ===========================================

Each link is one cycle, flop to flop. An outer bank's request and response
cross the inner bank beside it on the feedthrough buses, which are wires and
buffers only, so the outer banks keep the same count of stages as the inner
ones. The latency is therefore 13 cycles for every bank: four edges up to
the request crossbar register, five in the bank from its input register to
its response register, the response crossbar register and three edges to the
output register.

Source of the figures
---------------------

The timing is taken by ``make flat-timing`` (``scripts/flat_timing.tcl``
and ``scripts/flat_timing.mk``, with the timer named in ``tools/``). It
links the top's final netlist with the bank's final netlist in all eight
places, reads each level's extracted parasitics (the bank's once for each
copy) and times each mode at SS and FF with propagated clocks and the top's
constraints. It fails on any negative setup or hold slack. The wire is read
from the two levels' final databases by ``scripts/bank_paths_wires.tcl`` in
the layout tool.

The tables on this page are generated. ``make bank-paths`` measures the
wire and runs ``scripts/bank_paths_figures.py``, which reads the flat timing
reports and the wire tables of a build folder and writes
``doc/bank_paths_figures.rst``. It stops without writing anything when a
report, a section of one or a line in it is missing or does not parse. We
run it after every whole sign-off run, so that each table names its run:

.. include:: bank_paths_figures.rst
   :start-after: .. begin run
   :end-before: .. end run

.. include:: bank_paths_figures.rst
   :start-after: .. begin source
   :end-before: .. end source

The layout runs that made the two databases are listed by commit in
``runs/runs.rst``. The kit has one set of extraction rules, so each level's
extraction serves both corners.

Both layouts are routed and extracted, so no figure rests on placement
alone. The SRAM has only a typical view, derated by 10 % at both corners, so
the figures of the SRAM and read register stages, whose paths end at or
start from the macros, are estimates. An earlier form of the flat timing
script, which gave each corner's parasitics a name, ran in OpenSTA on the
inputs of top run t14 and agreed with it within 6 ps on every slack.

Links
-----

The wire of a link is the routed length of every net that one bit takes,
from the hub register's output through the repeaters to the bank's pin for
a request, and from the bank's pin to the first hub cell that is not a
repeater (the response crossbar's selection) for a response. Buffers and
inverters both count as repeaters. For an outer bank it adds the
feedthrough's own wire inside the inner bank, between its ``ft_*_in`` and
``ft_*_out`` pins. The table gives the median and the longest bit. The
request counts the bits of valid, operation, bucket, way, grant and entry,
and leaves out the packet limit, whose hub registers each drive all eight
banks. Bits that the hub never reads are left out of the response (the
valid mask, for example).

.. include:: bank_paths_figures.rst
   :start-after: .. begin links
   :end-before: .. end links

The feedthrough column gives the request and the response crossing inside
the inner bank, and the last column the repeaters that a bit passes at the
top. A bank is outer when its links cross the inner bank's feedthrough.

Timing
------

The delay of a stage is the arrival of its worst path at the capturing
register, counted from the launching register's clock pin, so it holds the
clock-to-output time, the logic and the wire. Slack is setup slack at SS in
functional mode, at 740.7 ps with 22 ps of uncertainty and the 5 % derate.
Hold slack is at FF. All values are in ps.

.. include:: bank_paths_figures.rst
   :start-after: .. begin links_timing
   :end-before: .. end links_timing

A packet limit bit loads its one hub register with all eight banks, so it
is a likely worst request for any bank. An outer bank's links are longer by
the inner bank's feedthrough, so they have less slack than those of the
inner bank beside them. The request crossbar stage is the hub's own logic,
from the resolver to the bank's request register, so its slack follows
where those registers sit in the hub rather than the bank's distance.

The stages inside a bank read nearly the same in all eight copies, because
each copy has its own clock tree and wires, and the top's clock reaches it
through one pin. The table gives the worst copy and how far the others
differ from it. The paths are named inside the bank:

.. include:: bank_paths_figures.rst
   :start-after: .. begin stages
   :end-before: .. end stages

Each mode is also timed as a whole. The table gives the worst slack over all
path groups beside that of ``clk``, the clock of the bank paths, because the
reset synchronizers' path delay constraints and the ring clock are timed in
groups of their own. In shift mode ``clk`` runs at the slow shift period of
the top's constraints, so its setup slack is large.

.. include:: bank_paths_figures.rst
   :start-after: .. begin modes
   :end-before: .. end modes

The 1.45 GHz grade
------------------

The 1.45 GHz grade (core clock 689.7 ps) keeps the RTL, so the stages and
the latency of 13 cycles in every bank are those above; its layouts differ.
``make bank-paths GRADE=1450`` measures its build (``build/1450/``) and
writes ``doc/bank_paths_figures_1450.rst``. Slack is setup slack at SS in
functional mode at 689.7 ps, with the same uncertainty and derate, and hold
slack at FF. The tables are of release 1.2's build of ``make signoff
GRADE=1450`` on ``244bb55``, whose flat timing was made on that build at
``247a095`` (``make bank-paths GRADE=1450 BANK_PATHS_COMMIT=244bb55``).
The 1.35 GHz grade's tables above are of ``make signoff`` on ``3e1d210``.

.. include:: bank_paths_figures_1450.rst
   :start-after: .. begin run
   :end-before: .. end run

.. include:: bank_paths_figures_1450.rst
   :start-after: .. begin links
   :end-before: .. end links

.. include:: bank_paths_figures_1450.rst
   :start-after: .. begin links_timing
   :end-before: .. end links_timing

.. include:: bank_paths_figures_1450.rst
   :start-after: .. begin stages
   :end-before: .. end stages

.. include:: bank_paths_figures_1450.rst
   :start-after: .. begin modes
   :end-before: .. end modes
