t03: chain order and hold
=========================

Before hold repair in t02, 5,594 ends missed hold at FF, and 5,402 of them
were SI pins. The chains followed a Hilbert curve, which put flops of
different clock gates next to each other in a chain. Their subtrees reach
them at quite different times:

.. code-block:: text

   317.2 ^ u_resolver.u_export_fifo.gen_entry[13].held[2]$_DFF_P_/CLK
   346.0 v u_resolver.u_export_fifo.gen_entry[13].held[2]$_DFF_P_/QN
   371.2   clock network delay (propagated), gen_entry[2].held[2]$_DFF_P_/CLK
   -12.9   slack (VIOLATED)

t03 keeps the flops of each gate together in the order of the curve, and
orders the gates by their first flop on the curve. The chains stay as long,
and a chain now changes gate a few times instead of at every other flop.

============================== ============== ==============
Figure at FF, tree stage       t02            t03
============================== ============== ==============
SI ends missing hold, before   5,402          7
D ends missing hold, before    191            193
hold buffers                   16,237         2,160
hold after repair              +1.0 ps        +5.8 ps
============================== ============== ==============

The D ends are mostly the ``rec_*`` inputs into ``u_input``, whose
registers stand farthest from the root and see ``clk`` late.
