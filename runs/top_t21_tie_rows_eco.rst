t21: tie rows beside the outer banks, and a timing ECO
======================================================

From t16 to t20 the final stage listed 2,220 slew violations of up to
2.28 ns, all on the nets that tie the outer banks' unused feedthrough inputs
low. Each run of up to 96 neighbouring ``ft_req_in`` or ``ft_rsp_in`` pins
shared one of 28 tie cells in the row gap, and its wire climbed beside the
pin column in the 0.54 um strip at the die edge or in the channel. t17 and
t18 had shown that the slews come from the resistance of those long wires,
not from the driver, and that the 0.54 um strip has no room for more of
them.

In t21 every tied pin's row gets a short row of its own at the bank edge,
seven sites wide, with an end cap, one ``TIELOx1`` and another end cap. The
tie cell drives the pins in its row, at most three, and the farthest load is
0.42 um away. The edge strips are one bank step (1.728 um) wider, 2.268 um,
so the die is 723.456 x 327 um (ratio 2.212, 236,570 um2) and every copy
keeps its place on the site, M5 and M7 grids. One pair of M3 straps in each
strip and channel joins the tie rows' rails to the row gap's. The M7 straps
moved with the banks (offset 4.428 um, ``flow/top/grid.tcl``), and the north
pins keep off their via stacks. The outer banks' ``scan_in`` pins stay on
the ties from synthesis until stitching.

The first tries of this run failed as follows (their logs are not among the
run's kept files):

* Placement blockages over the fixed tie cells stopped legalization with
  DPL-0033. The committed rows hold nothing but the tie cell and its end
  caps, and carry no blockage.
* Rows flush with the bank edge shorted their rails to the bank's
  obstruction, 1,625 shorts in detailed routing. The rows now stand one site
  (0.054 um) off the bank.
* With the M7 straps at their old offset of 2.7 um, the via stacks over the
  hub's new edges shorted 1,633 times.
* One M5 pin on the north edge stood under an M7 via stack, which reaches
  the top row's rails at the die edge. The pin plan now keeps 0.1 um clear
  of every strap over the hub.

Routing closed with no violation, but the routed database read -17.12 ps of
setup at SS on four ends of ``u_export_port``, all from ``exp_ready``. The
worst of them, timed again on t21's routed database with the same
extraction::

                         572.0  572.0   clock network delay (propagated)
                         370.0  942.0 ^ input external delay
        ...
        1    1.6   65.5   35.1 1045.9 ^ u_export_port._1325_/CON (FAx1_ASAP7_75t_SL)
        2    1.2   50.7   57.6 1103.6 v u_export_port._1327_/SN (FAx1_ASAP7_75t_SL)
        ...
        1    0.6    9.2   19.0 1182.0 ^ hold31577/Y (BUFx2_ASAP7_75t_L)
                                1182.0   data arrival time
                         470.8 1211.5   clock network delay (propagated)
        ...
                                -17.1   slack (VIOLATED)

The path runs through two full adders and two hold buffers, and its
capturing register sees ``clk`` about 100 ps ahead of the 572 ps from which
the port's budget counts. The new eco stage (``flow/top/eco.tcl``, before
the final stage) extracts the routed database, repairs setup and hold with
2 ps of margin, legalizes only the new and resized cells and routes their
nets again. It resized four cells, among them the ``exp_ready`` port buffer
(``BUFx2`` to ``BUFx4f``), and added 226 hold buffers on ends that met hold
narrowly. The 451 nets of the 253 changed cells were routed again with no
violation, and setup read +4.49 ps.

======================================= ================ ==========================
Figure                                  t20              t21
======================================= ================ ==========================
die (um)                                720 x 327        723.456 x 327
tie cells of the outer banks            28               804
pins on one tie cell, most              96               3
slew misses, final                      2,220            0
router violations                       0                0 (and 0 after the ECO)
setup WNS at SS, final (ps)             -4.5             +4.49 (-17.12 before ECO)
setup TNS at SS, final (ps)             -4.6             0
hold WNS at FF, final (ps)              +4.9             +6.87
cells (taps and fill left out)          .                59,759 (5,830 taps)
======================================= ================ ==========================

The floorplan check passes on t21's placement, with 804 tie cells beside the
outer banks and a farthest tie load of 0.420 um. The flat timing of both
levels (``make flat-timing``) passes in functional mode at SS and FF, with
+6.6 ps of setup and +6.9 ps of hold, and in shift mode with +338.6 ps and
+6.4 ps. The bank paths note gives its figures bank by bank.

What stays unchecked: the ECO's margin of 2 ps rests on the difference
between its extraction and sign-off's in earlier runs, not measured on t21.
In the flat timing's shift mode the top's FF parasitics came from
sign-off's extraction, which appeared during the run, and those at SS from
the final stage. The supply of the tie rows through their M3 straps has no
drop analysis, like the rest of the top's grid. The hold repair of the ECO
added buffers although hold at FF (+6.96 ps) already met its margin, which
left +6.87 ps.
