1.45 GHz grade: clock plan
==========================

The 1.45 GHz grade is Blueberry-FC with its core clock shortened from
740.7 to 689.7 ps. The RTL, the outlines, the pin placements, the port
budgets in ps, the 13-cycle latency, the corners, the 22 ps setup and 8 ps
hold uncertainties, the 5% derates, the IR-drop shares, the 4 ns ring clock
and the 10 ns shift clock stay as in release 1.0. Timed at 689.7 ps, the
release build misses setup at SS on 366 bank ends by up to 32.2 ps and on
33 top ends by up to 23.2 ps, mostly on their clock paths (1.45 GHz grade:
baseline of the release build, section Setup at 689.7 ps). The section As
built says what release 1.1 built; the sections after it are the plan as it
was reviewed, and parts of it were not built. Figures marked (est.) are
estimates from the libraries, the kit's wire values and the release build's
figures.

As built
--------

The grade was closed in fewer steps than planned, judged one run at a time
(1.45 GHz grade: closure runs). Each step is a setting of the grade in
``flow/common.tcl``; at 1.35 GHz every one is off, and that grade's layouts
equal release 1.0.1's. The figures below are the final stages' own
reports of the build of ``67a33a0`` that ``make signoff GRADE=1450`` made,
whose top draws the 1.35 GHz grade's pins (the bank's figures are those
of ``30bcc72``, whose bank is the same).

============================ ============================================= ==============================================
Part of the plan             Built                                         Result
============================ ============================================= ==============================================
top tree of fixed levels,    not built; the tree builder's own tree, with  the resolver paths that it was to fix pass
bank arms, padded middle     its 30 ps skew bound, as at 1.35 GHz          (worst resolver end above +15 ps); top
edge site, resolver balance                                                registers 514.7 to 585.4 ps at SS (mean
                                                                           545.3 ps), bank pins 275.7 to 300.5 ps
gate copies of at most 12    yes: 1,576 copies of 76 gates, cut by halving every gate enable passes; copies fold and
registers                    the registers' set across its longer side     prove in the top's equivalence step
gate cell                    ICGx2 in SLVT for every gate and its copies   about 10 ps less enable setup at SS
                             (the plan kept LVT)
SRAM clock offset            padding buffers in front of each way's pair   40.5, 25.6, 25.4 and 40.3 ps at SS for ways
                             buffer (settings 35, 30, 25 and 30 ps), not   0 to 3; worst SRAM input setup +8.3 ps at SS,
                             taps on deeper register tree nets             hold at FF 24.0 ps or more
hold rule 1 (guard)          yes, at both levels: a hold buffer may not    bank 89 of 1,712 setup-critical ends carry
                             take an end under 10 ps of setup, but for     hold buffers (177 of 1,132 at 1.35 GHz)
                             the top's one SLVT buffer below, which keeps
                             5 ps
hold rules 2 and 4           at the top's ECO: hold buffers taken off      220 short-branch buffers; rule 2 checks the
                             failing paths, hold put back at the last pin  worst setup slack of all paths through the pin
                             of the hold path with room
SLVT                         bank swaps on the global routes only (cap     bank 10.5%, top 29.0% of cells (limit 35%)
                             30%); the top as at 1.35 GHz, plus the gates
port registers               export port registers: a clock buffer for     310 registers; export port paths from
                             each 15 ps beyond 5 ps ahead of the mean, up  ``exp_ready`` +3.6 ps and more
                             to three; other port registers from 25 ps
launch registers moved up    in the ECO, within their inputs' slack,       no register moved in the adopted run: no net
their clock path             reading ten paths into each failing end       of the tree lands near enough to the aim
gate copies clocked later    not in the plan: in the top's ECO, after the  37 copies (request gates of tables 0 and 1,
(reviewed after the build)   setup repair, one or two BUFx2 at the clock   transit slot and export FIFO gates), 38
                             pin of a gate copy whose enable misses the    buffers; every gate enable passes
                             12 ps margin, where the registers behind it
                             keep the margin plus 20 ps a buffer, the
                             enable keeps 5 ps of hold plus 10 ps a
                             buffer, and none is a port register
second hold round            not in the plan: the top's ECO repairs hold   149 cells added or moved, one of them the
(reviewed after the build)   again on the routed extraction, and an end    SLVT buffer on ``count[1]``'s short branch;
                             still under zero gets one SLVT BUFx2 on its   top hold at FF +5.1 ps at the final stage
                             short branch that keeps 5 ps of setup
top pins                     the 1.35 GHz grade's pin plan                 ``make pins-top`` passes at both grades
============================ ============================================= ==============================================

Periods and budgets
-------------------

1/1.45 GHz is 689.66 ps, rounded to 689.7 ps. That is 51.0 ps (6.9%) less
than 740.7 ps, and a register-to-register path loses all of it (667.7 ps
are left after the 22 ps uncertainty). The customer's budgets at the
record, result, export and ring ports are fixed in ps. The bank's partition
budgets and the scan ports' budgets are shares of the period in the
constraints and shrink with it, as the baseline timed them.

===================================== ========== ========== ===================
Figure                                1.35 GHz   1.45 GHz   Rule
===================================== ========== ========== ===================
record input, result output, outside  300 ps     300 ps     40.5%, then 43.5%
export port, outside                  370 ps     370 ps     50.0%, then 53.6%
scan ports, functional mode           222.2 ps   206.9 ps   30%
bank request inputs, outside          333.3 ps   310.4 ps   45%
bank feedthrough crossing             222.2 ps   206.9 ps   100 - 35 - 35%
port registers from the mean arrival  37.0 ps    34.5 ps    5%
clk and ring_clk handshake bound      740.7 ps   689.7 ps   one core period
latency, 13 cycles                    9.63 ns    8.97 ns    13 periods
===================================== ========== ========== ===================

Floorplan seen by the clock
---------------------------

The die is 723.456 x 327 um, with eight bank partitions of 160.704 x
155.520 um in two rows of four, table A north and table B south (bfc_top
floorplan, Placement of the banks). The hub column (x 331.676 to
391.762 um) runs the full height and holds nearly all of the top's logic.
The 11.928 um row gap (y 157.560 to 169.488 um) between the rows holds the
record, result and export buses and three edge sites, and an 8 um channel
without rows separates each outer bank from its inner one. Over the banks
M1 to M6 are blocked and M7 runs north to south, so a clock wire turns, and
a buffer stands, only in the hub and the row gap. ``clk`` enters at one M5
pin on the north edge over the hub. A bank's ``clk`` pin is on its pin
edge, which faces the hub, 56.1 um from the row gap (Bank floorplan,
Pins). We call the crossing of the hub and the row
gap, at (361.7, 163.5) um, the centre C. The sinks lie symmetric about it:

=================================== =================================== ===============
Sinks                               Place                               Route from C
=================================== =================================== ===============
``clk`` pin                         north edge over the hub             163.5 um
inner bank pins (a1, a2, b1, b2)    hub edges, y 225.6 or 101.4 um      30 + 62 um
outer bank pins (a0, a3, b0, b3)    channel edges, y 225.6 or 101.4 um  199 + 62 um
hub registers, about 13,000 (est.)  hub column, 60 x 327 um             up to 163 um
edge sites                          row gap, x 0 to 24, 517.6 to 537.6  350, 166 and
                                    and 663.5 to 723.5 um               332 um
=================================== =================================== ===============

Top clock distribution
----------------------

The banks set the top's insertion delay. An outer bank pin is 424 um of
route from the ``clk`` pin (163.5 um down the hub, 199 um along the row gap
and 62 um along the channel). The release build reaches the eight pins at
263.2 to 282.6 ps at SS, and BUFx24 every 100 um on M6 or M7 costs about
0.45 ps/um (est.), so little can be saved there. Behind its pin the bank
takes 263.9 ps at SS (Integration notes, Clocks). A top register that sees
``clk`` with the banks' registers therefore waits about 266 + 264 = 530 ps
at SS, within 2% of today's 538.6 ps, and 530 ps is our target, or 395 ps
at TT and 318 ps at FF with today's corner ratios (est.). What changes is
where the delay stands. Today the 14,267 sinks sit behind 12 to 16 BUFx12
stages, many at fanout one or two, and the worst resolver paths part two
stages below the root, so the padding lies in unshared branches.

Tree
~~~~

The padding will stand once, above all hub branches. The clock tree stage
places levels 1 to 12 at points computed from the floorplan, as the bank's
SRAM clock buffers are placed today, on M7 down the hub, M6 along the row
gap and M5 in the channels, with wider wires than signal nets. The tree
builder builds levels 13 and 14 below each band tap and edge site tap,
with a skew bound of 25 ps. A band is a quarter of the hub's height
(82 um). The lockup latch step and the ``ring_clk`` tree stay as they are.

======== ============================================= =================================== =========
Level    Cell and place                                Drives                              SS (est.)
======== ============================================= =================================== =========
1        BUFx24 at the ``clk`` pin                     82 um of M7 down the hub            65 ps
2        BUFx24 in the hub, 82 um above C              82 um of M7 to C                    105 ps
3        BUFx24 at C                                   the bank arms and the core line     140 ps
4 to 6   outer bank arms (see Bank pins)               the four outer bank ``clk`` pins    266 ps
4 to 7   inner bank arms, one padding BUFx24 beside C  the four inner bank ``clk`` pins    258 ps
4 to 7   core line, four BUFx24 beside C               the hub line and the row gap arms   240 ps
8, 9     hub line, two BUFx24 beside C                 the hub split                       290 ps
10       hub split, BUFx24 at C                        the two spine nodes                 320 ps
11       spine node, 82 um north or south of C         two band taps, 41 um either side    360 ps
12       band tap, in the middle of its band           about 13 branch buffers             415 ps
13       branch, BUFx24                                16 leaf buffers or leaf gates       475 ps
14       leaf BUFx12 or leaf gate                      up to 16 registers, 12 for a gate   530 ps
8 to 13  row gap arms, four BUFx24 88 um apart,        the far edge sites' registers       530 ps
         branch and leaf
10 to 14 middle site's tap after the east arm's        the middle edge site's registers    518 ps
         second stage, three padding BUFx24, branch
         and leaf
======== ============================================= =================================== =========

Every hub register is 14 levels deep, and all hub registers share levels 1
to 10. The registers of the two far edge sites are 13 deep and share levels
1 to 7 with the hub, about 290 ps unshared a side, less than today. The hub
line makes up the 50 ps that the row gap arms need beyond the hub after the
core line.

The middle edge site (x 517.6 to 537.6 um) lies 166 um east of C, where the
east arm has passed only two of its four stages. The arm's stages take
about 43.75 ps each (175 ps over four, est.), so the site's tap sees about
328 ps, and on branch and leaf alone its registers would see about 443 ps,
87 ps ahead of the mean. The tree builder cannot add that below the tap.
The tap therefore gets three padding BUFx24, shared by all the site's
branches, which add about 75 ps at the hub line's 25 ps a stage (est.).
That brings the site to about 518 ps, and the stage sizes the last padding
buffer down until the site's register mean is within 10 ps of the top's at
SS, as it trims a bank pin.

Common path
~~~~~~~~~~~

A setup path pays 5% late and 5% early on the branches that launch and
capture do not share, and the common-path credit returns both on the
shared part. On the release build the resolver paths share two stages
(about 110 ps, 11.9 ps of credit) with about 450 ps unshared a side. 5% of
900 ps is 45 ps, and the timer reads 58 to 60 ps, about 1.3 times as much,
so we carry that factor. The resolver's registers spread
over the whole hub column, so launch and capture part at the hub split when
they stand in opposite halves, at a spine node within one half and at the
band tap within one band.

====================================== ========== ========= ======== ==================
Parting (SS)                           Shared     Unshared  Credit   Derate left (x1.3)
====================================== ========== ========= ======== ==================
release build, two stages below root   110 ps     450 ps    11.9 ps  58 to 60 ps
plan, hub split (opposite halves)      320 ps     210 ps    32.0 ps  21 ps (27 ps)
plan, spine node (one half)            360 ps     170 ps    36.0 ps  17 ps (22 ps)
plan, band tap (one band)              415 ps     115 ps    41.5 ps  11.5 ps (15 ps)
====================================== ========== ========= ======== ==================

Unshared is each side, credit is 10% of the shared delay and the derate
left is 5% of both unshared branches (est.). The worst resolver end
(``u_resolver.u_transit.window_hit[29]``, -12.7 ps) thus gains about
58.2 - 27 = 31 ps and reaches about +18 ps (est.) if its skew (-1.2 ps)
stays.

The skew budget alone does not hold it there. Registers in opposite halves
may differ by 10 ps of band means and 25 ps within a band tree, and a
capture another 35 ps ahead of its launch would leave the end at about
-17 ps. SLVT has little left to give, since 89.6% of the cells on the top's
failing paths are SLVT already. The resolver groups are therefore a balance
target of their own. After the band trees are built, the stage reads the
arrivals of the launch registers (``u_resolver.u_flush.phase``,
``u_resolver.u_transit.valid``) and of the capture registers
(``window_hit``, ``held_entry``, ``stage_entry``) and trims the leaf
buffers of these registers until no capture register sees ``clk`` more than
8 ps before its launch register at SS. The worst end then keeps about
+18 - 6.8 = +11 ps (est.), and the ``stage_entry`` ends, whose captures are
16 to 17 ps early today, gain on it.

Clock gates
~~~~~~~~~~~

Today a band copy of a hub clock gate drives its 80 um band through two or
three buffer levels (Hold repair at its cause, Second round), so the gate
sees ``clk`` 100 to 135 ps before the ungated register that launches its
enable (``u_resolver.u_flush.phase``). In the plan each ``clk`` gate in
the hub is copied down to clusters of at most 12 registers, cut along the
scan chain order so that chain neighbours share a copy, and each copy
takes the place of a leaf buffer. Its CLK pin then hangs on a branch
output, one leaf stage (475 to 530 ps, about 55 ps at SS, est.) ahead of
its registers. The copies keep the gate's cell (ICGx2) and today's naming,
which the top's equivalence check folds (Top equivalence and the clock gate
copies).

Clock slew is measured at every corner and the tree is built to the 60 ps
limit at SS, where it is worst. From the kit's tables, an ICGx2 that drives
16 flops and 20 um of wire (about 10.3 fF) slews about 45 ps at TT but
about 64 ps at SS (est.), which would fail on every copy. A copy therefore
drives at most 12 registers (about 8.4 fF), for about 53 ps at SS (est.).
The 9 transit slot and 18 export FIFO gates drive about 260 registers
each, so we expect about 600 copies (est.) against 105 today.

For the worst enable (transit slot 6, -23.2 ps) the skew goes from -108.4
to about -55 ps (+53.4 ps). Launch and gate part at the hub split at worst,
with 210 and 155 ps unshared, so the derate falls from 51.1 to about 24 ps
(+27 ps). We allow 10 ps for the enable net, which reaches about 22 copies
instead of four, and expect about +47 ps (est.).

Bank pins
~~~~~~~~~

Each outer pair of banks gets a BUFx24 at C that drives 100 um of M6 along
the row gap, a BUFx24 for the other 99 um to the channel mouth, and there a
BUFx16f for each bank that drives 62 um of M5 to its pin. Each inner pair
(a1 and b1 west of C, a2 and b2 east) gets the same three levels on 30 um
along the row gap and 62 um along the hub edge, behind one padding BUFx24
beside C. A BUFx24 with little wire takes about 25 ps (the core line's 140
to 240 ps in four levels) and wire adds about 0.2 ps/um, which gives the
outer arms' 126 ps. The inner arms' three levels alone would take about
3 x 25 + 18 = 93 ps and reach their pins at about 233 ps, 33 ps early, more
than the trim below can take up. With the padding they reach about 258 ps
(est.), and the trim takes up the last 8 ps. A pin's target is the top's
register mean less the bank's mean insertion delay, which the bank's views
carry (263.9, 193.9 and 154.7 ps at SS, TT and FF), so 266, 201 and 163 ps
(est.). After the band trees are built the stage compares each pin's
arrival plus that insertion with the top's register mean and trims the pin
driver (its size, or its tap one level up or down the arm) to within 10 ps
at SS. TT and FF must then be within 15 ps. The release build was within
-11.4 and +8.0 ps at SS by the same reckoning (1.45 GHz grade: baseline of
the release build, Clock distribution).

Skew budget
~~~~~~~~~~~

=============================================== ================= =================
Figure at SS                                    Release build     Budget
=============================================== ================= =================
top registers, earliest to latest               50.0 ps           40 ps
one band tree, earliest to latest               not built         25 ps
band means, largest difference                  not built         10 ps
middle edge site mean, from the top mean        not built         10 ps
port registers from the mean                    19.7 ps           20 ps (bar 34.5)
bank pin plus bank insertion, from the top mean -11.4 to +8.0 ps  10 ps (15 TT, FF)
gate CLK ahead of its registers                 100 to 135 ps     45 to 55 ps
resolver capture ahead of its launch            1.1 to 17.4 ps    8 ps
=============================================== ================= =================

The release build's resolver figure is that of the resolver ends among the
top's worst 20.

The timing ECO's threshold for giving a port register a clock buffer drops
from 25 to 20 ps ahead of the mean at SS (bfc_top floorplan, Timing ECO),
14.5 ps under the bar. The end ``exp_ready`` to
``u_export_port.read_pointer`` (-6.1 ps) needs its three hold buffers
(85.0 ps at SS, +28.2 ps of hold at FF). Its register will get such a
buffer on purpose, about 16 ps at SS and 9.4 ps at FF (est.), for +9.9 ps
of setup and about 18.8 ps of hold, above the 15 ps, if the paths out of
it keep the ECO's 12 ps margin after giving up the 16 ps.

Bank clock and hold repair
--------------------------

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM clock pins hang on a trunk buffer and a buffer per way pair, fed
from the register tree's root net, and see ``clk`` at 192.7 to 201.9 ps at
SS. The write buffer registers that feed them hang three buffers below
their slot's gate and see it 63 to 82 ps later, which fails 188 of the 201
failing SRAM inputs. For the grade the trunk buffer is split into one feed
buffer a pair, so that each pair has a tap of its own on a deeper net of
the register tree. The candidate nets lie one register tree stage (about 35
to 45 ps at SS, est.) apart. Each pair's feed buffer therefore takes the
latest net whose arrival plus the feed and pair buffers (about 130 ps) does
not pass the pair's target, and the stage sizes the pair buffer to bring
the arrival within 3 ps under the target, never over it. The nets are found by the same
walk along a clock path as the top's lockup latch step, down the clock path
of the pair's write buffer registers, and the walk stops at the first clock
gate. A tap below a slot's gate would stop the SRAM clock whenever that
slot is idle.

A pair's offset is at most 45 ps at SS, bounded by the SRAM's 50 ps hold at
FF. The buffers scale as the bank tree does (154.7 / 263.9 = 0.586 from SS
to FF), so an offset d at SS costs 0.586 d of hold at FF. A pair whose worst
SRAM input hold at FF is h before the offset gets::

   d = min(45 ps, (h - 15 ps) / 0.586)

Here h is the release build's sign-off figure on extracted wires, carried
in the grade's setting for each pair. The stage must not read h on its own
placement wires, on which hold at FF reads 5 to 8 ps high, because way 0
would then get 45 ps and keep only about 4.7 ps after extraction. The 15 ps
is rule 3 of the hold repair below, so no pair keeps less than about 15 ps
on extracted wires or about 10 ps in flat timing.

Way 0 has the worst SRAM input hold (key macro ``wd_in[113]``, +31.1 ps)
and gets 27.5 ps. That takes its worst input (key macro ``addr_in[4]``,
-25.3 ps) only to +2.2 ps and its worst ``wd_in`` (counter macro
``wd_in[81]``, -24.2 ps) to +3.3 ps, so each of way 0's SRAM input paths
left under +10 ps gets two SLVT swaps (about 12 ps), for about +14 ps
(est.). The other pairs get up to 45 ps as their hold allows.

=========================================== ================= =====================
Figure                                      Release build     Plan (est.)
=========================================== ================= =====================
SRAM clock at SS                            192.7 to 201.9 ps 220 to 247 ps
SRAM clock skew to its write buffer         -63 to -82 ps     -18 to -50 ps
worst SRAM input setup at SS, 689.7 ps      -26.9 ps          +14 ps (way 0)
worst SRAM input hold at FF, extracted      +31.1 ps          +15 ps or more
worst SRAM read path setup at SS, 689.7 ps  +210.6 ps         +165.6 ps
=========================================== ================= =====================

The SRAM's setup and hold come from its typical-only view with the 10%
derate at every corner, so the SRAM input figures at SS and FF are
estimates, and the offsets must be checked again on a real macro's corner
views.

The offset is not written into the constraints, which keep propagated
clocks, so sign-off times the real arrivals. It is a setting of the bank's
clock tree stage for the grade, one tap and one target a pair. The stage
reports each pair's tap net, each SRAM clock's arrival at SS and FF, its
skew to its write buffer registers and the pair's worst SRAM input setup at
SS and hold at FF. It stops when a tap lies below a clock gate or when a
pair's hold at FF falls under 15 ps on its own wires. The final stage and
sign-off hold it to 10 ps on extracted wires. The SRAM clocks stay near
the bank's earliest registers (245.5 ps at SS), so the insertion delay in
the bank's views should not move. If the grade's views differ from the
release views by more than 5 ps, the top's bank pins are balanced again.

Hold repair
~~~~~~~~~~~

98 of the 129 failing write buffer entries carry 1 to 3 hold buffers that
add 24 to 89 ps at SS, while these ends keep 37 to 70 ps of hold at FF
through them. Without them all 109 bank ends under 50 ps that carry such
buffers keep hold at FF, 107 keep 10 ps, and all meet setup at 689.7 ps
(1.45 GHz grade: baseline of the release build, Hold buffers on
setup-critical ends). Most were likely added against the route stage's
25 ps margin, since the median such end keeps about 23 ps without them.
For the grade both levels follow one rule:

1. A hold buffer may stand in front of an end only if the end's setup
   slack at SS, less the buffer's delay at SS, stays at or above the
   stage's setup margin.
2. An end that needs hold and has no such room gets its delay on its short
   branch, at the first pin of its worst hold path at FF, walking back from
   the end, whose own setup slack at SS stays at or above the stage's setup
   margin plus the delay. The pin's slack is the worst of all setup paths
   through it, to every end in its fanout, so a second path through the pin
   cannot be pushed under the margin. An end without such a pin is listed
   in the stage's report and mended by hand.
3. On the global routes all ends are repaired to 15 ps at FF, and to 25 ps
   only where rule 1 allows. The 15 ps covers the 5 to 8 ps that extraction
   takes off the fast corner's hold and the 5 ps that flat timing reads
   worse inside a block (Bank floorplan, Routed bank).
4. A hold buffer on a path that misses the setup margin is taken off when
   the path's hold at FF, less the buffer's delay at FF, keeps 15 ps. The
   top's ECO does this today, and the bank's route stage will do it before
   its setup repair. Where removal would leave less than 15 ps, the buffer
   is still taken off and the hold it carried is put back on the short
   branch under rule 2. An end with 37 ps of hold through an 89 ps buffer
   (52 ps at FF), for example, needs 30 ps at FF on its short branch.

SLVT
----

An SLVT cell is about 18% faster than its LVT twin at SS (NAND2x1 at 40 ps
slew and 4 fF, 32.6 against 26.6 ps, and alike for inverters, buffers and
AOI cells), so a swap buys about 6 ps on a typical gate. At the top 89.6%
of the cells on the failing paths are SLVT already (164 of 183), and the
top keeps today's rule. In the bank only 23.1% are (308 of 1,336), because
its repairs keep each cell's threshold flavour. For the grade the bank's
setup repairs after the tree and on the global routes may swap to SLVT on
ends under the setup margin, before the hold repair, so that hold at FF is
repaired with the faster cells in place. The 35% limit leaves room for
9,077 more SLVT cells in the bank (3,772 of 36,712) and 10,237 at the top
(9,814 of 57,291). A stage stops at 20% in the bank and 25% at the top, to
keep room for later repairs and to limit leakage. We expect about 2,000
swaps in the bank, about 16% (est., the 1,028 LVT cells on today's failing
paths and as many on ends within 20 ps). At about 6 ps a swap, the
``cmp_base`` and ``read_mask`` paths need four swaps each
(-11.5 + 24 = +12.5 ps) and way 0's SRAM input paths two (see SRAM clock
offset).

IR drop
-------

The drops of the two levels add, so both are checked again at 1450. The
switching current rises with the clock by 740.7 / 689.7 = 1.074. The bank's
power run counts each SRAM at one access per clock, which is at least
3.22 mW instead of 3 mW (25.8 mW a bank instead of 24 mW), so a bank figure
above 0.93% today would fail on the clock alone. On top of the 7.4% come
the leakage of the new SLVT cells (the bank from 10.3% to about 16%, the
top from 17.1% to at most 25%) and about 495 more clock gate copies at the
top.

========== ====== ============== =====================================
Level      Share  Release build  1450, clock scaling only (est.)
========== ====== ============== =====================================
bank       1%     0.66%          0.71%
top        2%     1.70%          1.83%
both added 3%     2.37%          2.55%
========== ====== ============== =====================================

Figures are for VSS, the worse net at both levels. The bank's worst points
today are the SRAM clock buffers (``sram_clock_trunk0``,
``sram_clock_buffer0``), which the grade splits and resizes, so its figure
can move by more than its current. Both levels' power and IR runs are
therefore made at 1450 on the grade's own netlists, leakage included, and
the grade passes only with each level within its share and the two added
within 3%.

Failing ends and their fixes
----------------------------

====== ======================================= ===== ====== ============================= ==============================
Level  Group                                   Ends  Worst  Cause (ends)                  Fix, after (est.)
====== ======================================= ===== ====== ============================= ==============================
top    clock gate enables                      17    -23.2  clock 17                      leaf gates, +47
top    ``window_hit``, ``held_entry``,         15    -12.7  clock 15                      common path, skew bound, +11
       ``stage_entry``
top    ``exp_ready`` to ``read_pointer``       1     -6.1   hold buffers 1                late register clock, +9.9
bank   write buffer entries                    129   -32.2  hold buffers 98, clock 6,     hold rule, SLVT
                                                            logic 25
bank   SRAM ``wd_in``                          159   -26.9  clock 146, hold buffers 13    SRAM offset, hold rule, SLVT
                                                                                          on way 0
bank   SRAM ``addr_in``, ``ce_in``, ``we_in``  42    -25.3  clock 42                      SRAM offset, SLVT on way 0,
                                                                                          +14
bank   ``u_merge.rsp_entry``, ``last_write``   16    -14.9  hold buffers 8, logic 8       hold rule, SLVT
bank   ``cmp_base``, ``read_mask``             20    -11.5  clock 19, logic 1             SLVT, four swaps a path, +12.5
====== ======================================= ===== ====== ============================= ==============================

Slacks are at SS in ps, at 689.7 ps on the release build. We aim at +10 ps
at SS in each level's sign-off and at no negative slack in flat timing,
which would read about -32.6 ps if nothing changed.

Grade setting
-------------

The grade is one make setting, ``GRADE``, 1350 by default or 1450, which
reaches all stages as an environment variable. Both constraint files take
the core period from it (740.7 or 689.7 ps) and stop on any other value,
and the handshake bound between ``clk`` and ``ring_clk`` becomes the core
period instead of a fixed 740.7 ps. Synthesis and the testbench take their
period from the same setting. The 1.45 GHz build has a separate build
folder, and each stage's content stamp carries the grade. Sign-off of the
grade uses separate configurations, which include the grade's locked
limits (core period 0.6897 ns) and restate the bank's partition budgets at
689.7 ps, where the fixed 15 ps minimum at the request and scan inputs is
2.2%. Sign-off's clocks check compares the constraints' period with those
limits, so a stage that missed the setting is expected to fail there.

The steps of this plan (the placed trunk, arms and padding, the leaf gates,
the resolver skew bound, the SRAM taps and offsets, the hold rule, SLVT in
the bank, the ECO's 20 ps threshold and the late ``exp_ready`` register
clock) run only at 1450, and so does the 3.22 mW a macro in the bank's
power run. At 1350 every stage reads what it reads today, so the 1.35 GHz
grade keeps release 1.0's trees, gate copies, margins and constraints, and
a rebuild must give the release build's final DEFs of both levels
unchanged. Moving the 1.35 GHz grade to the new tree would be a separate
change with a sign-off of its own.

Risks and the runs that judge them
----------------------------------

The bank comes first, because its views feed the top. Each part is judged
on the release placement or on global routes before any whole run.

================ ===================================== =================================== ====================================
Part             Risk                                  Run, first judged at                Pass mark
================ ===================================== =================================== ====================================
SRAM offset      SS setup and FF hold rest on the      bank clock tree stage, placement    every tap above the gates, SRAM
                 typical-only SRAM view, a tap below   wires, then the grade's views       hold at FF 15 ps or more (10 ps
                 a clock gate, views move                                                  extracted), views within 5 ps of
                                                                                           release
hold rule, SLVT  a second setup path through the       route stages, global routes         no hold delay under the setup
                 chosen pin, kept buffers, faster                                          margin at its pin, SLVT 20% bank,
                 hold paths, leakage                                                       25% top
trunk            arms slower than estimated, corners   top clock tree stage on the         mean 530 ps at SS within 10 ps,
                 drifting apart, padding off its       release placement                   bank pins and middle edge site as
                 estimate                                                                  in the skew budget
resolver paths   nominal skew grows across bands       same run, worst 20 resolver ends    common pin at or below the hub
                                                       with their common pin               split, capture at most 8 ps ahead
                                                                                           of launch, +10 ps or more
leaf gates       enable net, slew, shift hold between  same run, and the equivalence fold  enables +20 ps or more, slew 60 ps
                 copies, proof time                    on its netlist                      or less at SS, TT and FF, fold
                                                                                           proves
row gap          two clock arms on M6 each side, 323   top route stage, global routes      no overflow
                 of 434 tracks used at the east end
IR drop          7.4% more current, SLVT leakage,      power and IR runs of the bank,      bank 1%, top 2%, together 3%
                 more gate copies, SRAM clock buffers  then of the top, at 1450            (0.71%, 1.83% and 2.55% est.)
                 resized
both levels      timing across the bank boundary       flat timing after both whole runs   no negative slack, SS and FF
1.35 GHz grade   a grade step leaking into 1350        rebuild at 1350                     final DEFs equal to release 1.0
================ ===================================== =================================== ====================================
