r06 to r08: taken back
======================

r06: SI on the flop's own QN
----------------------------

The floorplan check reads 68.2% utilization at placement, over its 68.0%,
and 270 um2 of that are the 6,265 tie cells that hold SI low until
stitching. r06 tied each SI to its own flop's QN instead. Utilization fell
to 67.4%, but the router's overflow rose from 41 to 3,323 tracks and setup
at SS to -20.1 ps after extraction. The ties had spread the flops, and the
room they left at stitching took the clock tree and the hold buffers. The
ties stay, and r09 met the plan's utilization another way.

r07: hold margin 25 at the clock tree too
-----------------------------------------

With the hold buffers placed before the first global route instead of after
it, the tree stage added 6,953 buffers in place of 3,326. The overflow before
the repair was 44 tracks and 95 after it, setup at SS fell to +6.7 ps and
hold at FF came out at +13.2 ps, so nothing was gained. The tree stage keeps
10 ps.

r08: less routing room held back on M4 to M6
--------------------------------------------

Detailed routing cleared r05's overflow in five passes, so the global
router's reserve of 15% on M4 to M6 looked larger than needed. With 10% the
global router packed the upper layers tighter and reported more, not less:
468 tracks before the repair and 203 after it, with 12.2% of the die above
what detailed routing can fill (2.6% in r05). The reserve stays at 15%.
