r09: no setup repair at placement
=================================

The floorplan check failed on r05's placement, and on the committed
floorplan too, with 68.2% utilization against the plan's 68.0%. Placement met
setup with ideal clocks before its timing repair, yet the repair resized
3,721 cells (2,024 of them up) on its way to +43.8 ps:

.. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   12.809 | ...
    final |       0 |    3721 |        0 |      0 |    59 |    +0.4% |   43.136 | ...

Those slacks count ideal clocks, and the repair after the clock tree works
with the real arrivals anyway. r09 leaves setup to that repair and keeps
only the design-rule repair at placement.

================================== ========= =========
Figure                             r05       r09
================================== ========= =========
utilization after placement        68.2%     68.0%
setup at placement (ideal clocks)  +43.8 ps  +11.9 ps
overflow before repair (tracks)    41        14
overflow after repair (tracks)     85        61
setup at SS, extracted             +10.4 ps  +16.3 ps
hold at FF, extracted              +13.6 ps  +16.2 ps
cells after routing                41,327    41,616
design area                        17,469    17,489
router violations                  0         0
================================== ========= =========

The floorplan check passes on r09 (0 misses). The 61 tracks left after the
repair on global routes sit in the gcells of the M5 straps near x = 54.3,
102.9 and 113.7 um, one track over on each edge, and the detailed router
clears them.
