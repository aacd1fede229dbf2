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
constraints. It fails on any negative setup or hold slack.

The figures below come from one run of ``make flat-timing-func`` on these
inputs:

* the top's final netlist, SPEF and database of a top back-end run later
  than t13 in the top back-end runs record, whose ``final.v`` has SHA-256
  ``c7672b674016b875...`` (61,392 cells without taps and fill), taken from
  ``build/top`` as that run left it;
* the bank's final netlist (``build/bank/final.v``) with sign-off's
  extraction of the bank (``build/signoff/bfc_bank/parasitics``).

Both layouts are routed and extracted, so no figure rests on placement
alone. The SRAM has only a typical view, derated by 10 % at both corners, so
the figures of the SRAM and read register stages, whose paths end at or
start from the macros, are estimates. The top is still being closed, so the
figures must be taken again on the committed top. The wire lengths were read
from the routed database of the same top run and from the bank's final
database. An earlier form of the script, which gave each corner's
parasitics a name, ran in OpenSTA on the same inputs. It read the same worst
slack at SS (-109.0 ps), and every slack in the tables below within 6 ps.

Links
-----

The wire of a link is the routed length of every net that one bit takes,
from the hub register's output through the repeaters to the bank's pin for
a request, and from the bank's pin to the first hub cell that is not a
repeater (the response crossbar's selection) for a response. For an outer
bank it adds the feedthrough's own wire inside the inner bank, between its
``ft_*_in`` and ``ft_*_out`` pins. The table gives the median and the
longest bit. The request counts the 270 bits of valid, operation, bucket,
way, grant and entry. The packet limit (24 bits) is left out, because one
hub register drives it to all eight banks over the same nets. Bits
that the hub never reads are left out of the response (the valid mask, for
example).

========= ====== ================== ================== =============
Bank      Place  Request (um)       Response (um)      Feedthrough
                 median / longest   median / longest   (um, median)
========= ====== ================== ================== =============
u_bank_a0 outer  191 / 245          194 / 312          165 / 172
u_bank_a1 inner  14 / 59            8 / 20             .
u_bank_a2 inner  13 / 56            32 / 64            .
u_bank_a3 outer  189 / 238          224 / 371          165 / 172
u_bank_b0 outer  193 / 246          191 / 320          165 / 172
u_bank_b1 inner  15 / 71            4 / 14             .
u_bank_b2 inner  15 / 49            33 / 65            .
u_bank_b3 outer  189 / 248          223 / 344          165 / 172
========= ====== ================== ================== =============

The feedthrough column gives the request and the response crossing. A
request bit to an outer bank takes two repeaters at the top (median) and two
more inside the inner bank, and one to an inner bank takes one. Most
response bits take none at the top. The packet limit's nets run up to
275 um, from the one register to all eight banks.

Timing
------

The delay of a stage is the arrival of its worst path at the capturing
register, counted from the launching register's clock pin, so it holds the
clock-to-output time, the logic and the wire. Slack is setup slack at SS in
functional mode, at 740.7 ps with 22 ps of uncertainty and the 5 % derate.
Hold slack is at FF. All values are in ps.

========= ================ ================ ================ ============
Bank      Request crossbar Request link     Response link    Link hold at
          (edge 4)         (edge 5)         (edge 10)        FF, request /
          slack / delay    slack / delay    slack / delay    response
========= ================ ================ ================ ============
u_bank_a0 63.6 / 614.5     92.6 / 515.8     90.6 / 563.6     104.5 / 96.2
u_bank_a1 38.3 / 630.7     251.5 / 379.3    242.4 / 424.4    48.9 / 16.2
u_bank_a2 52.4 / 609.0     259.0 / 386.1    274.7 / 396.8    52.0 / 12.7
u_bank_a3 65.2 / 604.4     106.8 / 502.6    136.4 / 510.0    111.7 / 89.4
u_bank_b0 70.0 / 612.4     80.2 / 562.5     84.3 / 524.5     86.4 / 118.1
u_bank_b1 68.1 / 613.7     174.6 / 457.3    265.9 / 372.6    44.7 / 38.4
u_bank_b2 71.3 / 617.9     191.3 / 449.4    286.9 / 353.5    37.5 / 28.1
u_bank_b3 72.3 / 616.3     103.3 / 550.4    123.7 / 493.7    85.4 / 113.3
========= ================ ================ ================ ============

The worst request into ``u_bank_a0`` and ``u_bank_a3`` is an entry bit (for
example ``request_entry[86]`` to ``u_bank_a0/in_entry[86]``). Into the other
six banks it is a bit of the packet limit, whose one register drives all
eight banks. The outer banks' links are slower than those of the inner bank
beside them by 100 to 140 ps on the request and 110 to 155 ps on the
response, and they still keep at least 80 ps. The request crossbar stage is
the hub's own logic, from the resolver's transit entries and the hash
register to the bank's request register, so its slack follows where those
registers sit in the hub rather than the bank's distance.

The stages inside a bank read the same in all eight copies, within 0.1 ps,
because each copy has its own clock tree and wires, and the top's clock
reaches it through one pin:

==== ====================== ======= ====== =========================================
Edge Stage                  Slack   Delay  Worst path
==== ====================== ======= ====== =========================================
6    SRAM and ``sram_*``    25.1    545.0  write buffer slot to a key macro's write
                                           data (an estimate)
7    read register          49.2    644.8  ``sram_bucket`` to ``read_mask`` (an
                                           estimate for the macros' read data)
8    compare register       38.4    639.0  ``read_entry`` to ``cmp_base``
9    response register      27.9    668.9  ``cmp_bypass_way`` to ``rsp_entry``
==== ====================== ======= ====== =========================================

Every bank path therefore meets setup at SS and hold at FF in this run, with
25.1 ps at the SRAM stage as the least setup margin and 12.7 ps as the least
link hold (the response of ``u_bank_a2``). The run as a whole fails: setup at
SS has a worst slack of -109.0 ps and 2,194 failing endpoints. Its worst
paths are in the hub (the resolver's clock gate enables and the export
FIFO's stage), not on the bank paths above. In shift mode the same inputs
pass, with 344.9 ps of setup slack at SS and 2.5 ps of hold slack at FF.

