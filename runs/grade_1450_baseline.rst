1.45 GHz grade: baseline of the release build
=============================================

A 1.45 GHz grade of Blueberry-FC keeps the layout of release 1.0 and
shortens the core period from 740.7 to 689.7 ps, with every other constraint
as it is. This record gives the figures of the release build of ``d112bee``
that such a grade starts from, at sign-off's corners, with sign-off's own
extracted parasitics and the project's SDCs in functional mode. At 740.7 ps
sign-off read +18.8 ps of setup at SS in the bank and +27.8 ps at the top
(Blueberry-FC, Targets and results), so each level needs about 51 ps more.

Timed again at 689.7 ps, the bank misses setup at SS on 366 ends by up to
32.2 ps and the top on 33 ends by up to 23.2 ps. Hold does not change. At
the top 32 of the 33 are clock paths. In 17 of them a clock gate's enable is
launched by a register that sees ``clk`` 100 to 135 ps after the gate, and
in 15 resolver register paths the 5% derate takes 58 to 60 ps on clock
branches that part two stages below the root. In the bank 188 of the 201
failing SRAM inputs are clock paths too, because the SRAM clock pins see
``clk`` 63 to 82 ps before the write buffer's registers that feed them. The
other large group is the write buffer entries (129 ends). On 98 of them the
path carries 1 to 3 hold buffers that add 24 to 89 ps, while the same ends
keep 37 to 70 ps of hold at FF through those buffers. No failing end is set
by wire alone.

Method
------

Each level was timed one corner at a time in OpenROAD's timer by scratch
scripts, which are not committed. They load the level exactly as sign-off's
timing step does. The libraries, the database, the parasitics and the mode
variables are taken from the step's own script
(``build/signoff/LEVEL/timing/func/CORNER/sta.tcl`` in the release build of
``d112bee``). The run therefore reads the corner's RVT, LVT and SLVT views,
sign-off's copies of the sequential libraries (in which the clock gates'
clock-to-output arcs carry no ``when`` condition), the SRAM's typical view
and, at the top, the bank's Liberty view of the corner. The database is
sign-off's ``build/signoff/LEVEL/layout/final.odb``, which sign-off writes
from ``build/LEVEL/final.def``. The parasitics are sign-off's own extraction
(``build/signoff/LEVEL/parasitics/CORNER.spef``), read before the SDC and
again after it, as sign-off reads them. The SDCs are
``constraints/bfc_bank.sdc`` and ``constraints/bfc_top.sdc`` of ``d112bee``
(the same as on main), sourced with ``SIGNOFF_MODE`` set to ``func``. Clocks
are propagated, the analysis is on-chip variation, and the recovery and
gated clock checks are on. The 5% derates and the 10% on the SRAM come from
the SDCs.

For 689.7 ps each SDC was copied with the core period changed. In the top's
copy the handshake bound between ``clk`` and ``ring_clk`` follows the
period, since the SDC sets it to one core period. The port budgets follow as
the SDCs write them, as shares of the period in the bank and at the top's
scan ports and as fixed times at the top's record, result and export ports.
The 370 ps bound on the reset inputs was kept (+337.6 ps of slack).

The timing matches sign-off's to the last digit that sign-off writes (1 fs).
Every end's worst setup and hold slack at SS and FF (14,495 setup ends in
the bank, 32,652 at the top) equals the value in sign-off's list of ends
(``timing/func/CORNER/sta.tsv``), and so does the clock arrival of every
register (6,264 and 14,267 sinks) at SS, TT and FF:

===== ====== =========== =========== =========== ===========
Level Corner Setup,      Setup, here Hold,       Hold, here
             sign-off                sign-off
===== ====== =========== =========== =========== ===========
bank  SS     +18.798     +18.798     +28.001     +28.001
bank  TT     +81.342     +81.342     +23.338     +23.338
bank  FF     +97.250     +97.250     +15.022     +15.022
top   SS     +27.814     +27.814     +14.383     +14.383
top   TT     +135.285    +135.285    +9.071      +9.071
top   FF     +172.290    +172.290    +4.124      +4.124
===== ====== =========== =========== =========== ===========

Slacks are in ps. Hold buffers are the instances named ``hold`` and a
number, 4,811 in the bank's final DEF and netlist (``BUFx2`` and ``BUFx4``)
and 2,772 at the top (``BUFx2`` to ``BUFx4``, LVT and SLVT). The top's
registers ``u_resolver.u_transit.hold[*]`` are not among them. For each end
the worst setup path was walked point by point. A buffer's delay is its own
arc delay at SS with the late derate. Register names in the tables drop
their ``$_DFF_P_`` and similar suffixes.

Setup at 689.7 ps
-----------------

=================================== ============= =============
Figure (SS, release build)          bank          top
=================================== ============= =============
worst setup, 740.7 ps               +18.8 ps      +27.8 ps
ends under 50 ps, 740.7 ps          332           33
ends under 101 ps, 740.7 ps         3,455         943
worst setup, 689.7 ps               -32.2 ps      -23.2 ps
ends under 0, 689.7 ps              366           33
total negative slack, 689.7 ps      -2,707.0 ps   -198.5 ps
ends under 50 ps, 689.7 ps          2,990         932
worst hold at SS, either period     +28.0 ps      +14.4 ps
worst hold at FF, either period     +15.0 ps      +4.1 ps
=================================== ============= =============

The bank's figures are those of one copy, and the top holds eight. A
register-to-register end loses exactly 51 ps. Ends at ports lose less where
the budget is a share of the period: 28.1 ps at the bank's request inputs,
25.5 ps at its response outputs, 15.3 ps on its feedthroughs and 35.7 ps at
the scan ports of both levels. The paths from the top's lockup latches into
the banks' ``scan_in`` pins are launched on the falling edge and lose 25.5
ps. Subtracting 51 ps is therefore exact for every end that fails.

Each end is put under the first cause, in this order, that would close it at
689.7 ps alone. Hold buffers come first, where their delay on the path
covers the shortfall. Clock path follows, where the capture clock arrives
more than 20 ps and more than the shortfall before the launch clock, after
the common path credit. Wire is next, where wire delay is at least a fifth
of the path or the path is longer than 300 um. Logic depth takes the rest.
In the tables, Skew is the capture pin's midway arrival less the launch
pin's, OCV is what the derates take on the unshared clock branches beyond
that skew, Wire is the wire delay of the data path and Hold gives the hold
buffers and their delay, all in ps. A dot stands where a figure does not
apply, at a port start or on a half-cycle latch path.

================================ ===== ============ ========== =========== =====
Bank ends under 0 at 689.7 ps    Ends  Hold buffers Clock path Logic depth Worst
================================ ===== ============ ========== =========== =====
write buffer entries             129   98           6          25          -32.2
SRAM ``wd_in``                   159   13           146        0           -26.9
SRAM ``addr_in``                 36    0            36         0           -25.3
SRAM ``ce_in`` and ``we_in``     6     0            6          0           -15.8
``u_merge.rsp_entry``            13    6            0          7           -14.9
``cmp_base``                     18    0            18         0           -11.5
``read_mask``                    2     0            1          1           -6.3
``u_merge.last_write``           3     2            0          1           -4.6
all                              366   119          213        34          -32.2
================================ ===== ============ ========== =========== =====

===================================================== ===== ========== ============ =====
Top ends under 0 at 689.7 ps                          Ends  Clock path Hold buffers Worst
===================================================== ===== ========== ============ =====
clock gate enables                                    17    17         0            -23.2
``u_resolver.u_transit.window_hit``                   6     6          0            -12.7
``u_resolver.u_transit.gen_slot[*].held_entry``       4     4          0            -8.8
``u_resolver.u_export_fifo.stage_entry``              5     5          0            -6.9
``u_export_port.read_pointer`` from ``exp_ready``     1     0          1            -6.1
all                                                   33    32         1            -23.2
===================================================== ===== ========== ============ =====

The gate enables are those of the transit slots (8), the export FIFO's stage
and entries with their band copies (8) and one request gate of the request
crossbar.

The worst 20 setup ends of the bank at SS:

=================================================  ==================================  =====  =====  =====  ====  =====  ====  =======  ============
End                                                Start                               740.7  689.7  Skew   OCV   Cells  Wire  Hold     Cause
=================================================  ==================================  =====  =====  =====  ====  =====  ====  =======  ============
u_write_buffer.g_slot[3].entry[73]/D               cmp_bypass_way[2]/QN                +18.8  -32.2  +24.7  28.8  20     41.2  3, 88.6  hold buffers
g_way[3].u_way.u_key_macro.u_macro/wd_in[72]       u_write_buffer.g_slot[1].way[0]/QN  +24.1  -26.9  -67.0  22.8  14     82.9  .        clock path
g_way[3].u_way.u_key_macro.u_macro/wd_in[46]       u_write_buffer.g_slot[0].way[0]/QN  +24.1  -26.9  -69.6  22.3  13     91.3  .        clock path
u_write_buffer.g_slot[5].entry[182]/D              cmp_bypass_way[2]/QN                +24.9  -26.1  +18.5  28.5  22     13.5  1, 32.4  hold buffers
u_write_buffer.g_slot[2].entry[182]/D              cmp_bypass_way[2]/QN                +25.1  -25.9  +19.6  28.2  22     13.6  1, 32.4  hold buffers
g_way[0].u_way.u_key_macro.u_macro/addr_in[4]      u_write_buffer.g_slot[0].way[1]/QN  +25.7  -25.3  -76.6  22.0  13     63.7  .        clock path
g_way[2].u_way.u_counter_macro.u_macro/wd_in[1]    u_write_buffer.g_slot[0].way[0]/QN  +25.7  -25.3  -72.8  22.2  10     57.8  .        clock path
g_way[0].u_way.u_counter_macro.u_macro/addr_in[4]  u_write_buffer.g_slot[0].way[1]/QN  +25.8  -25.2  -77.0  21.9  13     63.2  .        clock path
g_way[3].u_way.u_key_macro.u_macro/wd_in[43]       u_write_buffer.g_slot[0].way[0]/QN  +26.6  -24.4  -69.6  22.3  13     85.9  .        clock path
g_way[0].u_way.u_counter_macro.u_macro/wd_in[81]   u_write_buffer.g_slot[0].way[1]/QN  +26.8  -24.2  -77.0  21.9  14     74.8  .        clock path
g_way[3].u_way.u_key_macro.u_macro/wd_in[34]       u_write_buffer.g_slot[0].way[0]/QN  +27.3  -23.7  -69.6  22.3  13     82.2  .        clock path
g_way[0].u_way.u_counter_macro.u_macro/wd_in[31]   u_write_buffer.g_slot[0].way[1]/QN  +28.4  -22.6  -77.0  21.9  13     77.0  .        clock path
u_write_buffer.g_slot[3].entry[182]/D              cmp_bypass_way[2]/QN                +28.7  -22.3  +23.1  28.8  22     13.5  1, 32.4  hold buffers
g_way[3].u_way.u_counter_macro.u_macro/wd_in[123]  u_write_buffer.g_slot[0].way[0]/QN  +28.9  -22.1  -70.0  22.3  13     51.2  1, 40.1  hold buffers
u_write_buffer.g_slot[6].entry[30]/D               cmp_bypass_way[2]/QN                +29.6  -21.4  +9.2   27.9  20     39.8  3, 75.5  hold buffers
g_way[3].u_way.u_key_macro.u_macro/wd_in[44]       u_write_buffer.g_slot[0].way[1]/QN  +30.6  -20.4  -69.6  22.3  12     85.4  .        clock path
g_way[3].u_way.u_key_macro.u_macro/wd_in[110]      u_write_buffer.g_slot[4].way[0]/QN  +30.6  -20.4  -63.1  22.9  15     51.4  1, 42.5  hold buffers
g_way[0].u_way.u_counter_macro.u_macro/wd_in[59]   u_write_buffer.g_slot[0].way[0]/QN  +31.0  -20.0  -77.0  21.9  12     62.0  .        clock path
g_way[3].u_way.u_counter_macro.u_macro/wd_in[106]  u_write_buffer.g_slot[0].way[0]/QN  +31.3  -19.7  -70.0  22.3  13     40.5  2, 56.6  hold buffers
g_way[1].u_way.u_key_macro.u_macro/addr_in[0]      u_write_buffer.g_slot[0].way[0]/QN  +31.8  -19.2  -78.6  21.7  12     96.7  .        clock path
=================================================  ==================================  =====  =====  =====  ====  =====  ====  =======  ============

The SRAM ends are clocked early by the SRAM clock trunk, two buffers below
the root, while the write buffer registers hang three buffers below their
slot's clock gate. The SRAM reads have room to spare. The worst path out of
an SRAM (``g_way[3].u_way.u_key_macro.u_macro/rd_out[63]`` to
``read_word[63]``) meets setup by +261.6 ps at SS, and the SRAM inputs' hold
at FF is +31.1 ps at worst (``g_way[0]`` key macro ``wd_in[113]``, against
the view's 50 ps hold time). A later SRAM clock is therefore bounded by the
SRAM's hold at FF rather than by its reads. These SRAM figures rest on the
typical-only fakeram view and are estimates. The worst SRAM end's capture
side reads::

       10   32.9941   46.0853   40.5912  799.7453 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   18.7172   33.3380   65.9575  865.7028 ^ sram_clock_trunk0/Y (BUFx12_ASAP7_75t_L)
        2   51.3455   65.6985   58.7647  924.4676 ^ sram_clock_buffer3/Y (BUFx12_ASAP7_75t_L)
                      50.5472    5.4926  929.9601 ^ g_way[3].u_way.u_key_macro.u_macro/clk (fakeram_256x128)
                               -22.0000  907.9601   clock uncertainty
                                 8.0988  916.0590   clock reconvergence pessimism
                               -50.0000  866.0590   library setup time
                                          24.1136   slack (MET)

The worst 20 setup ends of the top at SS:

===================================================================  ================================  =====  =====  ======  ====  =====  ====  =======  =======================
End                                                                  Start                             740.7  689.7  Skew    OCV   Cells  Wire  Hold     Cause
===================================================================  ================================  =====  =====  ======  ====  =====  ====  =======  =======================
u_resolver.u_transit.gen_slot[6].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +27.8  -23.2  -108.4  51.1  16     34.4  .        clock path
u_resolver.u_export_fifo.u_stage_gate.u_cell/ENA                     u_resolver.u_flush.phase[0]/QN    +33.0  -18.0  -103.1  51.5  16     36.8  .        clock path
u_resolver.u_transit.gen_slot[8].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +36.7  -14.3  -108.6  51.1  16     36.5  .        clock path
u_resolver.u_transit.window_hit[29]/D                                u_resolver.u_flush.phase[1]/QN    +38.3  -12.7  -1.2    58.2  16     36.6  .        clock path
u_resolver.u_transit.gen_slot[6].held_entry[158]/D                   u_resolver.u_transit.valid[1]/QN  +42.2  -8.8   -9.3    59.2  20     11.7  .        clock path
u_resolver.u_export_fifo.u_stage_gate.u_cell_band1/ENA               u_resolver.u_flush.phase[0]/QN    +42.2  -8.8   -100.3  50.3  16     33.5  .        clock path
u_resolver.u_transit.gen_slot[5].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +42.6  -8.4   -108.3  51.1  16     36.4  .        clock path
u_resolver.u_transit.gen_slot[0].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +42.6  -8.4   -109.2  51.0  15     36.6  .        clock path
u_bank_b3/scan_in[1]                                                 scan_lockup_in15/Q                +42.8  +17.3  .       .     1      5.2   .        clock path (half cycle)
u_resolver.u_export_fifo.gen_entry[3].u_entry_gate.u_cell/ENA        u_resolver.u_flush.phase[1]/QN    +43.6  -7.4   -103.2  52.0  16     44.6  .        clock path
u_resolver.u_export_fifo.stage_entry[83]/D                           u_resolver.u_flush.phase[0]/QN    +44.1  -6.9   -17.4   58.1  15     52.7  .        clock path
u_resolver.u_transit.gen_slot[3].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +44.4  -6.6   -108.3  51.2  16     35.1  .        clock path
u_resolver.u_export_fifo.stage_entry[72]/D                           u_resolver.u_flush.phase[0]/QN    +44.7  -6.3   -16.1   58.4  15     54.3  .        clock path
u_resolver.u_export_fifo.gen_entry[6].u_entry_gate.u_cell_band1/ENA  u_resolver.u_flush.phase[1]/QN    +44.8  -6.2   -134.7  47.5  15     40.5  .        clock path
u_export_port.read_pointer/D                                         exp_ready                         +44.9  -6.1   .       .     6      8.9   3, 85.0  hold buffers
u_resolver.u_transit.gen_slot[1].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +45.0  -6.0   -109.1  51.0  14     35.0  .        clock path
u_resolver.u_transit.window_hit[26]/D                                u_resolver.u_flush.phase[1]/QN    +45.1  -5.9   -1.1    58.3  16     37.0  .        clock path
u_resolver.u_transit.gen_slot[2].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[1]/QN    +45.5  -5.5   -108.5  51.1  17     38.3  .        clock path
u_resolver.u_transit.gen_slot[7].u_slot_gate.u_cell/ENA              u_resolver.u_flush.phase[0]/QN    +45.6  -5.4   -108.3  51.2  14     38.3  .        clock path
u_bank_a3/scan_in[1]                                                 scan_lockup_in7/Q                 +45.9  +20.4  .       .     1      3.6   .        clock path (half cycle)
===================================================================  ================================  =====  =====  ======  ====  =====  ====  =======  =======================

The two lockup latch paths in this list keep +17.3 and +20.4 ps at 689.7 ps,
so the worst 20 ends at 689.7 ps are these 18 and the next two resolver
ends. The gate enables are the case described in bfc_top floorplan, section
Clock trees. A gated branch lies below its gate, so the gate's clock pin is
early by the branch's depth. The copies by band of 80 um (Hold repair at its
cause, Second round) shortened the branches but left every gate ahead of its
registers. The resolver's register paths have almost no nominal skew and
lose 58 to 60 ps to the derate, because the tree parts after two of its 12
to 16 stages. Of the cells on the paths that fail at 689.7 ps, 89.6% at the
top (164 of 183) are SLVT already, against 23.1% in the bank (308 of 1,336).

Hold buffers on setup-critical ends
-----------------------------------

============================================ =================== ===================
Figure (SS, release build)                   bank                top
============================================ =================== ===================
ends under 50 ps at 740.7 ps                 332                 33
with hold buffers on the worst path          109                 1
hold buffers on those paths (distinct)       221 (103)           3 (3)
buffers on one path                          1 to 3              3
their delay on one path                      20.1 to 88.6 ps     85.0 ps
their delay, median and sum                  63.1, 6,628.9 ps    85.0, 85.0 ps
ends under 101 ps at 740.7 ps                3,455               943
with hold buffers on the worst path          400                 30
hold buffers on those paths (distinct)       707 (274)           142 (138)
buffers on one path                          1 to 3              2 to 8
their delay on one path                      20.1 to 94.2 ps     39.0 to 184.5 ps
their delay, median and sum                  55.8, 21,196.9 ps   100.5, 3,494.6 ps
ends under 50 ps at 689.7 ps (re-timed)      2,990               932
with hold buffers on the worst path          394                 30
============================================ =================== ===================

The wire into the buffers adds at most 10.6 ps on the bank's ends under 50
ps, 13.6 ps on those under 101 ps and 8.3 ps at the top. To see what the
buffers hold up, the worst hold path at FF through the first buffer of each
chain to its end was timed in one more run per level. In the bank the 109
ends under 50 ps keep a median of 51.7 ps of hold there, against 28.6 ps for
the buffers' own delay at FF. Without their buffers all 109 would keep hold
at FF and 107 would keep 10 ps, and every one of them would meet setup at
689.7 ps. At the top the single end (``exp_ready`` to
``u_export_port.read_pointer``) keeps 28.2 ps with 37.7 ps in its buffers,
so they are needed. They stand against the input hold, which the ECO times
from an arrival 15 ps ahead of the mean (Hold repair at its cause, Second
round). The 6 to 8 buffers on each record input path in the list below are
needed for the same reason.

The 20 worst bank ends with hold buffers (slacks at SS, delay in ps):

=================================================  ==================================  =====  =====  =======  =====
End                                                Start                               740.7  689.7  Buffers  Delay
=================================================  ==================================  =====  =====  =======  =====
u_write_buffer.g_slot[3].entry[73]/D               cmp_bypass_way[2]/QN                +18.8  -32.2  3        88.6
u_write_buffer.g_slot[5].entry[182]/D              cmp_bypass_way[2]/QN                +24.9  -26.1  1        32.4
u_write_buffer.g_slot[2].entry[182]/D              cmp_bypass_way[2]/QN                +25.1  -25.9  1        32.4
u_write_buffer.g_slot[3].entry[182]/D              cmp_bypass_way[2]/QN                +28.7  -22.3  1        32.4
g_way[3].u_way.u_counter_macro.u_macro/wd_in[123]  u_write_buffer.g_slot[0].way[0]/QN  +28.9  -22.1  1        40.1
u_write_buffer.g_slot[6].entry[30]/D               cmp_bypass_way[2]/QN                +29.6  -21.4  3        75.5
g_way[3].u_way.u_key_macro.u_macro/wd_in[110]      u_write_buffer.g_slot[4].way[0]/QN  +30.6  -20.4  1        42.5
g_way[3].u_way.u_counter_macro.u_macro/wd_in[106]  u_write_buffer.g_slot[0].way[0]/QN  +31.3  -19.7  2        56.6
u_write_buffer.g_slot[2].entry[36]/D               cmp_bypass_way[2]/QN                +32.0  -19.0  2        68.8
u_write_buffer.g_slot[5].entry[37]/D               cmp_bypass_way[2]/QN                +32.5  -18.5  2        54.0
u_write_buffer.g_slot[2].entry[38]/D               cmp_bypass_way[2]/QN                +32.9  -18.1  2        68.3
u_write_buffer.g_slot[5].entry[36]/D               cmp_bypass_way[2]/QN                +33.4  -17.6  2        68.8
u_write_buffer.g_slot[5].entry[0]/D                cmp_bypass_way[2]/QN                +33.5  -17.5  2        73.5
u_write_buffer.g_slot[4].entry[21]/D               cmp_bypass_way[2]/QN                +33.7  -17.3  3        79.4
u_write_buffer.g_slot[6].entry[44]/D               cmp_bypass_way[2]/QN                +33.9  -17.1  2        47.7
u_write_buffer.g_slot[5].entry[38]/D               cmp_bypass_way[2]/QN                +34.0  -17.0  2        68.3
u_write_buffer.g_slot[2].entry[0]/D                cmp_bypass_way[2]/QN                +34.1  -16.9  2        73.5
u_write_buffer.g_slot[4].entry[44]/D               cmp_bypass_way[2]/QN                +34.1  -16.9  2        47.7
u_write_buffer.g_slot[2].entry[40]/D               cmp_bypass_way[2]/QN                +34.7  -16.3  2        67.8
u_write_buffer.g_slot[5].entry[53]/D               cmp_bypass_way[2]/QN                +35.1  -15.9  2        73.9
=================================================  ==================================  =====  =====  =======  =====

The 20 worst top ends with hold buffers:

==================================================  ===========================================  ======  =====  =======  =====
End                                                 Start                                        740.7   689.7  Buffers  Delay
==================================================  ===========================================  ======  =====  =======  =====
u_export_port.read_pointer/D                        exp_ready                                    +44.9   -6.1   3        85.0
u_export_port.count[0]/D                            exp_ready                                    +56.2   +5.2   2        42.8
u_export_port.count[1]/D                            exp_ready                                    +62.5   +11.5  2        39.8
u_export_port.fifo_ready/D                          exp_ready                                    +70.0   +19.0  2        39.0
u_export_port.exp_valid/D                           exp_ready                                    +71.9   +20.9  4        115.9
u_resolver.result[43]/D                             u_resolver.u_flush.phase[0]/QN               +74.7   +23.7  3        66.7
u_resolver.u_export_fifo.head_entry[127]/D          u_resolver.u_export_fifo.read_pointer[1]/QN  +77.7   +26.7  3        73.2
u_resolver.result[40]/D                             u_resolver.u_flush.phase[0]/QN               +77.8   +26.8  3        61.4
u_resolver.result[45]/D                             u_resolver.u_flush.phase[0]/QN               +80.8   +29.8  3        60.3
u_resolver.result[41]/D                             u_resolver.u_flush.phase[0]/QN               +81.5   +30.5  3        60.2
u_resolver.result[46]/D                             u_resolver.u_flush.phase[0]/QN               +81.6   +30.6  3        60.4
u_resolver.result[44]/D                             u_resolver.u_flush.phase[0]/QN               +87.8   +36.8  2        49.2
u_export_port.transferred/D                         exp_ready                                    +89.3   +38.3  4        115.9
u_resolver.u_export_fifo.gen_entry[14].held[145]/D  u_resolver.u_transit.candidate[2]/QN         +89.7   +38.7  2        63.1
u_resolver.result[47]/D                             u_resolver.u_flush.phase[0]/QN               +92.6   +41.6  2        48.3
u_input.data_out[12]/D                              rec_data[12]                                 +96.3   +45.3  6        181.9
u_input.data_out[1]/D                               rec_data[1]                                  +98.2   +47.2  6        181.7
u_resolver.u_export_fifo.stage_entry[142]/D         u_resolver.u_transit.valid[6]/QN             +99.4   +48.4  3        75.8
u_input.data_out[132]/D                             rec_data[132]                                +99.6   +48.6  8        184.0
u_input.data_out[34]/D                              rec_data[34]                                 +100.0  +49.0  6        181.4
==================================================  ===========================================  ======  =====  =======  =====

Clock distribution
------------------

Arrivals of ``clk`` are midway between early and late, as sign-off counts
them, in ps. Registers on port paths are those of sign-off's own list (565
in the bank, 534 at the top), and the last figure of that column is the
farthest from the mean, which sign-off holds to 5% of the period (37.0 ps
now, 34.5 ps at 689.7 ps).

===== ====== ====================== ===================== ================================
Level Corner Registers: min, mean,  Port registers,       Other clock pins
             max, spread            farthest from mean
===== ====== ====================== ===================== ================================
bank  SS     245.5, 263.9, 293.4,   247.4 to 273.8, 16.5  SRAMs 192.7 to 201.9, gates
             47.9                                         102.3 to 177.0
bank  TT     179.3, 193.9, 219.4,   182.0 to 202.7, 11.9  SRAMs 144.6 to 153.5, gates
             40.1                                         74.2 to 131.2
bank  FF     142.5, 154.7, 177.2,   145.6 to 162.9, 9.1   SRAMs 117.0 to 125.8, gates
             34.7                                         58.4 to 106.0
top   SS     518.9, 538.5, 568.9,   518.9 to 549.0, 19.7  banks 263.2 to 282.6, gates
             50.0                                         406.2 to 497.1, latches 438.0
                                                          to 593.2
top   TT     391.3, 401.8, 426.8,   391.3 to 410.5, 10.5  banks 198.5 to 211.8, gates
             35.6                                         303.0 to 370.3, latches 316.9
                                                          to 431.2
top   FF     316.1, 323.8, 346.0,   316.8 to 331.3, 7.6   banks 160.0 to 170.8, gates
             29.8                                         244.0 to 298.3, latches 250.1
                                                          to 346.0
===== ====== ====================== ===================== ================================

The top's register figures are of its 14,235 flops. The 32 lockup latches
stand where their two half-period paths balance, and with them the spread
that sign-off reports is 155.1, 114.3 and 95.9 ps. The bank pins of the top,
with the bank's own mean insertion added (263.9, 193.9 and 154.7 ps), come
to 527.1 to 546.5 ps at SS, 392.4 to 405.7 at TT and 314.7 to 325.5 at FF,
around the top's means of 538.5, 401.8 and 323.8 ps:

========= ===== ===== =====
Bank pin  SS    TT    FF
========= ===== ===== =====
u_bank_a0 264.5 201.6 165.3
u_bank_a1 265.4 198.5 160.0
u_bank_a2 270.2 202.7 164.0
u_bank_a3 263.2 200.8 164.8
u_bank_b0 265.6 202.7 166.3
u_bank_b1 282.6 211.8 170.8
u_bank_b2 272.4 204.3 165.3
u_bank_b3 263.8 201.3 165.2
========= ===== ===== =====

The clock paths of each level's worst setup path at SS:

===== ======================================== ============= ============================ ===================== ====
Level Path                                     Launch        Capture                      Shared                CRPR
===== ======================================== ============= ============================ ===================== ====
bank  ``cmp_bypass_way[2]`` to                 6 buffers,    5 buffers and the slot's     1 (``clkbuf_0_clk``)  8.1
      ``u_write_buffer.g_slot[3].entry[73]``   269.4 ps late clock gate, 257.2 ps early
top   ``u_resolver.u_flush.phase[0]`` to the   16 buffers,   12 buffers, 408.1 ps early   2 (``clkbuf_0_clk``,  11.9
      enable of transit slot 6's gate          579.5 ps late                              ``clkbuf_1_0_0_clk``)
===== ======================================== ============= ============================ ===================== ====

At the top most of the launch branch's 16 buffers drive one or two loads.
The report's lines at the parting, the launch flop and the gate::

        2   16.2926   28.2488   53.1886  109.9329 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
       17   10.3043   20.0551   32.4644  578.7648 ^ clkbuf_leaf_121_clk/Y (BUFx12_ASAP7_75t_L)
                      20.1321    0.7067  579.4714 ^ u_resolver.u_flush.phase[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      23.6167    5.7734 1060.2655 ^ u_resolver.u_transit.gen_slot[6].u_slot_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
        2   15.7075   27.4578   47.4385  838.6996 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
                      27.8508    1.7751 1148.7726 ^ u_resolver.u_transit.gen_slot[6].u_slot_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
                                11.9332 1138.7059   clock reconvergence pessimism
                               -50.6261 1088.0797   library setup time
                                          27.8142   slack (MET)

SLVT share
----------

===== ================= ======================= =====
Level SLVT cells        Cells (no taps, fill,   Share
                        SRAMs or banks)
===== ================= ======================= =====
bank  3,772             36,712                  10.3%
top   9,814             57,291                  17.1%
===== ================= ======================= =====

Cells are counted in the final DEF as ``make check-targets`` counts them
(names ending in ``_ASAP7_75t_SL``), against the cap of 35%.

Not checked
-----------

* Flat timing across both levels at 689.7 ps was not run. At 740.7 ps it
  read +18.4 ps, so it will read about -32.6 ps if its worst end stays a
  register-to-register end.
* Shift mode was not timed again, since its 10 ns period is the same in the
  grade.
* The hold left without the buffers is that of the worst path through each
  chain before any change. It leaves out the load and slew that removal
  changes and the ends beyond 101 ps that share a buffer. No buffer was
  taken off a layout.
* SRAM timing rests on the typical-only fakeram view with 10% derates, so
  the bank's SRAM ends and the top's paths into the bank views are
  estimates.
* The grade's locked limits (``signoff/bfc_bank_1450.limits.toml`` and
  ``signoff/bfc_top_1450.limits.toml``) were not run by sign-off.
