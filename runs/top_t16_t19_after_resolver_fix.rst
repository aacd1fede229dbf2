Top runs t16 to t19: after the resolver's timing fix
====================================================

The runs before t16 started from a placement of the resolver before its
timing fix, whose placed WNS was -66.4 ps, and t15 ended at -95 ps of setup
after extraction. The resolver now keeps a registered rule-2 blocked bit and
an at-limit bit per transit slot, so t16 to t19 start again from synthesis of
the current RTL with the bank views of bank run r09.

t16 took the committed flow unchanged. Placement met setup (+44.3 ps) and
routing closed with no router violation, but the extracted final database
read -16.4 ps at SS on 86 ends and -4.0 ps of hold at FF on one end. The
worst path runs from ``u_resolver.u_transit.candidate[3]`` to the request
crossbar's bucket register, with five hold buffers after its last gate,
which a short path into the same gate asked for, and a capture clock 57 ps
ahead of the launch::

   574.4   clock network delay (propagated), launch
   517.1   clock network delay (propagated), capture
   ...
   -16.4   slack (VIOLATED)

The extracted reports also list 2,220 slew violations of up to 2.28 ns, all
on the constant nets that tie the outer banks' unused feedthrough inputs
(``u_bank_a0``, ``a3``, ``b0``, ``b3``, ``ft_rsp_in`` and ``ft_req_in``).

t17 gave each tie cell runs of 8 pins instead of 96, to cut the load on
those nets. The 140 tie wires then crowded the 0.54 um strip between the
outer banks and the die edge, and the router left 98 violations there (52
shorts, 8 outside the die). The route stage now fails on any router
violation, and it stopped this run.

t18 kept runs of 96 pins and put a BUFx4 after each tie cell. The slews fell
only from 2.28 to 2.08 ns, because they come from the resistance of the long
wires in the strip, not from the driver. Setup read -28.6 ps on 3 ends. Both
changes were taken back.

t19 is the committed flow again, run from synthesis. It is the run that the
README's figures come from.

===== ============================== ======== ========== ========== ====== ==== ======== ============
Run   Change                         Placed   Setup SS   TNS        Hold   DRC  Slew     Cells
                                     WNS      (final)               FF          misses
===== ============================== ======== ========== ========== ====== ==== ======== ============
t16   committed flow, current RTL    +44.3    -16.4      -527.2     -4.0   0    2,220    59,403
t17   tie runs of 8 pins             .        .          .          .      98   .        .
t18   tie runs of 96 with a buffer   .        -28.6      -58.7      +3.8   0    2,220    .
t19   committed flow                 +43.7    -5.2       -15.0      +1.4   0    2,220    58,734
t20   port buffers, tie nets renamed .        -4.5       -4.6       +4.9   0    2,220    .
===== ============================== ======== ========== ========== ====== ==== ======== ============

What is left: five setup ends at -5.2 ps and a fast-corner hold margin of
1.4 ps, which an ECO on the routed database is to close, and the tie nets'
slew, whose cause is the wire in the edge strip. A wider strip between the
outer banks and the die edge, with tie cells beside the pins, would remove
it, at the cost of a wider die before it is frozen.

t20 adds a buffer at every port and names the tie nets apart from the tie
cells, after the whole sign-off run on t19 found nine unbuffered inputs and
stopped its netlist reader on those names. Its setup misses are two ends at
-4.5 ps, and its floorplan and early sign-off checks pass.
