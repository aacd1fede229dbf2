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

The figures below come from the run of ``make flat-timing`` inside the
whole sign-off run ``make signoff`` on commit ``88932fc``, built from a clean
checkout. Its top is back-end run t25 (the same DEF), and its bank is run
r09:

* the top's final netlist (``build/top/final.v``, SHA-256
  ``ba03589610818747...``, 59,547 cells without taps and fill) with
  sign-off's extraction of the top (``build/signoff/bfc_top/parasitics``);
* the bank's final netlist (``build/bank/final.v``, SHA-256
  ``db20f73eaeb9f96e...``, 41,616 cells) with sign-off's extraction of the
  bank (``build/signoff/bfc_bank/parasitics``).

The kit has one set of extraction rules, so each level's extraction serves
both corners.

Both layouts are routed and extracted, so no figure rests on placement
alone. The SRAM has only a typical view, derated by 10 % at both corners, so
the figures of the SRAM and read register stages, whose paths end at or
start from the macros, are estimates. The wire lengths below were read from
the final databases of top run t22 and have not been measured again on t25,
whose hub and links were placed and routed anew. An earlier form of the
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
u_bank_a0 outer  191 / 250          192 / 350          165 / 173
u_bank_a1 inner  13 / 33            4 / 11             .
u_bank_a2 inner  13 / 49            29 / 61            .
u_bank_a3 outer  189 / 253          223 / 391          165 / 173
u_bank_b0 outer  192 / 226          208 / 339          165 / 173
u_bank_b1 inner  16 / 52            22 / 36            .
u_bank_b2 inner  13 / 96            30 / 58            .
u_bank_b3 outer  189 / 237          222 / 350          165 / 173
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
u_bank_a0 98.0 / 589.2     132.5 / 485.3    55.7 / 610.3     95.2 / 109.2
u_bank_a1 96.4 / 589.9     248.8 / 383.9    212.6 / 462.4    50.6 / 32.1
u_bank_a2 91.4 / 597.2     245.5 / 385.1    243.0 / 420.0    47.3 / 31.5
u_bank_a3 93.8 / 596.5     153.2 / 482.8    62.7 / 559.5     82.9 / 110.3
u_bank_b0 79.5 / 583.8     118.2 / 520.7    63.7 / 592.0     87.2 / 119.0
u_bank_b1 101.6 / 585.2    203.3 / 421.3    237.9 / 392.9    40.1 / 30.4
u_bank_b2 72.2 / 588.9     167.5 / 453.3    266.0 / 368.5    33.6 / 28.0
u_bank_b3 77.8 / 585.2     91.6 / 542.0     85.5 / 534.5     85.1 / 108.3
========= ================ ================ ================ ============

The worst request into every bank is a bit of the packet limit (for example
``u_request_xbar.limit[5]`` to ``u_bank_a0/in_limit[5]``), whose one
register drives all eight banks. The worst response is an entry bit
(``u_merge.rsp_entry``) in every bank. The outer banks' links have less
slack than those of the inner bank beside them, by 76 to 116 ps on the
request and 157 to 181 ps on the response, and they still keep at least
55.7 ps. The request crossbar stage is the hub's own logic, from the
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

Every bank path therefore meets setup at SS and hold at FF on t25 and r09,
with 25.1 ps at the SRAM stage as the least setup margin and 28.0 ps as the
least link hold (the response of ``u_bank_b2``). The functional run as a
whole passes, with a worst setup slack of +17.4 ps at SS (into the
resolver's ``u_transit.gen_slot[3].held_entry[156]``) and a worst hold slack
of +6.5 ps at FF (the scan path into the export port's ``exp_data[242]``),
both on the top's own paths. The shift mode passes too, with +4,651 ps of
setup at SS on the clock's own paths (into ``u_bank_b1`` behind
``scan_lockup_in11``) and +6.5 ps of hold at FF.
