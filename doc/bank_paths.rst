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

The figures below come from one run of ``make flat-timing`` on run t21 of
the top (see the top run records):

* the top's final netlist and SPEF of run t21 (``build/top/final.v``,
  SHA-256 ``09dc5d004e9abf86...``, 59,759 cells without taps and fill),
  whose SPEF served both corners;
* the bank's final netlist (``build/bank/final.v``) with sign-off's
  extraction of the bank (``build/signoff/bfc_bank/parasitics``).

Both layouts are routed and extracted, so no figure rests on placement
alone. The SRAM has only a typical view, derated by 10 % at both corners, so
the figures of the SRAM and read register stages, whose paths end at or
start from the macros, are estimates. The wire lengths were read from the
final databases of the same top run and of the bank. An earlier form of the
script, which gave each corner's parasitics a name, ran in OpenSTA on the
inputs of top run t14 and agreed with it within 6 ps on every slack.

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
u_bank_a0 outer  191 / 250          192 / 346          165 / 173
u_bank_a1 inner  13 / 33            4 / 11             .
u_bank_a2 inner  13 / 46            29 / 63            .
u_bank_a3 outer  189 / 237          223 / 391          165 / 173
u_bank_b0 outer  192 / 226          209 / 340          165 / 173
u_bank_b1 inner  16 / 51            22 / 37            .
u_bank_b2 inner  13 / 88            30 / 57            .
u_bank_b3 outer  189 / 237          222 / 351          165 / 173
========= ====== ================== ================== =============

The feedthrough column gives the request and the response crossing. A
request bit takes one repeater at the top (median), whether its bank is
inner or outer, and one to an outer bank takes two more inside the inner
bank. Most response bits take none at the top. The packet limit's nets run
up to 299 um at the top, from the one register to all eight banks.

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
u_bank_a0 83.6 / 580.4     135.2 / 503.0    59.2 / 590.5     99.0 / 108.8
u_bank_a1 73.5 / 590.4     261.9 / 395.3    168.8 / 453.6    23.8 / 44.9
u_bank_a2 78.7 / 586.6     238.0 / 403.7    221.0 / 407.3    25.8 / 39.2
u_bank_a3 78.6 / 586.5     134.8 / 500.7    59.9 / 565.3     90.2 / 107.1
u_bank_b0 78.5 / 588.3     89.8 / 541.0     97.8 / 553.8     107.4 / 108.0
u_bank_b1 76.4 / 589.5     190.0 / 449.4    249.8 / 400.4    31.1 / 39.5
u_bank_b2 82.2 / 584.0     182.1 / 470.8    274.5 / 344.0    28.1 / 35.4
u_bank_b3 81.9 / 583.4     70.5 / 568.4     123.5 / 509.6    86.7 / 96.6
========= ================ ================ ================ ============

The worst request into every bank is a bit of the packet limit (for example
``u_request_xbar.limit[0]`` to ``u_bank_a0/in_limit[0]``), whose one
register drives all eight banks. The worst response is an entry bit in seven
banks (``u_merge.rsp_entry``) and a status bit in ``u_bank_b2``. The outer
banks' links are slower than those of the inner bank beside them by 100 to
127 ps on the request and 110 to 161 ps on the response, and they still keep
at least 59 ps. The request crossbar stage is the hub's own logic, from the
resolver's transit entries (``u_transit.candidate``) to the bank's request
register, so its slack follows where those registers sit in the hub rather
than the bank's distance.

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

Every bank path therefore meets setup at SS and hold at FF in run t21, with
25.1 ps at the SRAM stage as the least setup margin and 23.8 ps as the least
link hold (the request of ``u_bank_a1``). The functional run as a whole
passes, with a worst setup slack of +6.6 ps at SS (into the resolver's
``u_transit.match[8]``) and a worst hold slack of +6.9 ps at FF (the scan
path into the export port's ``exp_data[121]``), both on the top's own paths.
The shift mode passes too, with +338.6 ps of setup at SS and +6.4 ps of hold
at FF. Its FF figures read the top's parasitics from sign-off's extraction
of the top, which appeared while the run went on, and not from the final
stage's SPEF.
