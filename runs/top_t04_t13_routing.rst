t04 to t13: layer room and hold padding on the global routes
============================================================

t04 took the bank's route stage as it was: half of M2, a third of M3 and
0.15 of M4 to M7 kept back, and ``repair_design`` on the global routes.
Global routing overflowed on 513 gcell edges, mostly on M2 (227) and M6
(164). ``repair_design`` found 5,097 nets into or over the banks whose
edges it took to be too slow for the neighbouring wires, a bound that no
limit of the constraints or libraries sets, and put 4,820 buffers on them.

Detailed routing still closed with no violation in 31 s. From t05 on the
route stage repairs only timing, as the bank's does, and keeps less room
back. The 59 edges left in t05 lay mostly in the east register site
(x = 660 to 700 um) and in the hub beside the row gap. The overflow fell
with the room kept back, and detailed routing closed in every run, so the
room now follows the overflow alone.

Hold on the global routes went differently than expected. With a margin of
0 (t07), repair started from 6 ends just under 0 and added 4,076 buffers,
which left +6.8 ps. It pads the ends that meet hold narrowly unless the
margin is under 0. With -0.1 (t08, t09, t11) it added none, and after
extraction the fast corner read -0.2 to -6.3 ps. The padded runs kept +0.9
to +4.3 ps, so the flow pads, with a margin of 0.

=================== ========= ========= ========= ========= ========= =========
Figure              t06       t07       t08       t09       t10       t11
=================== ========= ========= ========= ========= ========= =========
room on M2          0.2       0.2       0.2       0.1       0.1       0.1
room on M3          0.1       0.1       0.1       0.05      0         0
room on M4 to M7    0.05      0.05      0.05      0         0         0
hold margin         5         0         -0.1      -0.1      0         -0.1
overflow            8         8         8         2         0         0
hold buffers        4,149     4,076     0         0         4,670     0
hold at FF, final   +4.2      +4.3      -6.3      -0.2      +0.9      -4.0
cells after routing 59,082    59,009    54,933    55,782    63,934    59,264
=================== ========= ========= ========= ========= ========= =========

The setup repair on the global routes added 672 to 5,003 cells in these
runs, working on the resolver's paths, which it cannot close, so the cell
counts vary by more than the hold buffers explain.

t12 ran the whole flow again from stitching with the bank's new slow view and
10% of M2 kept back. One gcell edge overflowed on M2. t13 keeps 5% back,
which routed with no overflow, 3,108 hold buffers and +1.4 ps at FF after
extraction.
