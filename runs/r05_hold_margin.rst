r05: hold margin on global routes
=================================

In r02 the fast corner read +18.5 ps of hold after the repair on global
routes and +10.5 ps after extraction. The worst ends after extraction were the
request registers at the pins:

.. code-block:: text

   in_bucket[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  170.59  181.13   10.53 (MET)
   in_entry[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  170.75  182.26   11.51 (MET)

Flat timing at the top reads hold inside a block another 4 to 6 ps worse, so
10.5 ps left too little. The repair on global routes now keeps 25 ps in hand.
The repair stopped at +19.3 ps at FF there, which gave +13.6 ps after
extraction.

===================== ========= =========
Figure                r02       r05
===================== ========= =========
hold at FF, grepair   +18.5 ps  +19.3 ps
hold at FF, extracted +10.5 ps  +13.6 ps
setup at SS           +9.2 ps   +10.4 ps
hold buffers, route   4,800     6,153
cells after routing   39,974    41,327
overflow after repair 75        85
router violations     0         0
route stage           58 s      98 s
===================== ========= =========

Most hold buffers sit on scan paths: after r02's routing, 4,113 of the
buffered ends were SI pins, 551 D pins and 121 SRAM data inputs.
