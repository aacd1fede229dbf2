Blueberry-FC interface
======================

Blueberry-FC takes one telemetry record per ``clk`` cycle, adds it to the
counters of its flow and returns one result per record a fixed number of
cycles later. Flows that leave the table are sent to the collector on the
export port. Software reaches the settings and counters over a register
ring on its own clock. This document gives everything that is seen at the
ports of ``bfc_top`` and of the bank partition ``bfc_bank``, and the outcome
wherever two requests meet on one flow, bucket or resource. The testbench is
written from it.

Ports of bfc_top
----------------

================== ===== ======== ==========================================
Port               Dir   Width    Function
================== ===== ======== ==========================================
``clk``            in    1        core clock, 740.7 ps
``rst_n``          in    1        core reset, active low, asynchronous
``ring_clk``       in    1        ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``     in    1        ring reset, active low, asynchronous
``rec_valid``      in    1        a record is presented
``rec_data``       in    192      the record
``res_valid``      out   1        a result is presented
``res_data``       out   64       the result
``exp_valid``      out   1        an exported entry is presented
``exp_ready``      in    1        the collector takes the entry
``exp_data``       out   256      the exported entry
``ring_in_valid``  in    1        a ring byte arrives (``ring_clk``)
``ring_in_data``   in    8        the ring byte
``ring_out_valid`` out   1        a ring byte leaves (``ring_clk``)
``ring_out_data``  out   8        the ring byte
``scan_en``        in    1        scan shift enable; 0 in functional mode
``scan_in``        in    17       scan chain inputs, 16 core chains and one
                                  ``ring_clk`` chain (bit 16)
``scan_out``       out   17       scan chain outputs
================== ===== ======== ==========================================

Every port other than the ring ports and the resets is sampled or driven on
the rising edge of ``clk``. The ring ports use the rising edge of
``ring_clk``. In functional mode ``scan_en`` is 0 and ``scan_in`` is
ignored. The RTL declares the scan ports; its ``scan_out`` is 0 and the
chains are stitched in the layout.

With ``scan_en`` high, each chain moves one bit on every rising edge of its
clock, ``clk`` for chains 0 to 15 and ``ring_clk`` for chain 16. The scan
flop of the kit has only an inverted output, so every flop inverts the bit
it passes on, and a chain with an odd number of flops delivers the
complement of what entered it. Lockup latches and buffers do not invert.
Each core chain runs through one bank chain of 3,132 flops. The layout
writes every chain's flops in shift order to its chain list, and a tester
takes the length and polarity of each chain from that list. In back-end run
t21 the core chains hold 4,021 or 4,022 flops and chain 16 holds 628.

Formats
-------

Bit 0 is the least significant bit. Multi-bit fields are unsigned.

Record (``rec_data``):

========= ===== ==============================================
Bits      Width Field
========= ===== ==============================================
31:0      32    source IPv4 address
63:32     32    destination IPv4 address
79:64     16    source port
95:80     16    destination port
103:96    8     protocol
119:104   16    VRF
135:120   16    packet length in bytes
183:136   48    timestamp
191:184   8     TCP flags
========= ===== ==============================================

Bits 119:0 are the flow key. Two records belong to the same flow exactly
when their keys are equal.

Entry (``exp_data``, and the bank's ``req_entry`` and ``rsp_entry``):

========= ===== ==============================================
Bits      Width Field
========= ===== ==============================================
119:0     120   flow key
143:120   24    packet count
183:144   40    byte count
215:184   32    first timestamp, bits 31:0 of the first record's
247:216   32    last timestamp, bits 31:0 of the latest record's
255:248   8     TCP flags, OR of every merged record's flags
========= ===== ==============================================

A record as a one-packet entry has its key, a packet count of 1, its
length as the byte count, bits 31:0 of its timestamp as both timestamps, and
its flags. Merging a record into an entry adds 1 to the packet count and the
length to the byte count, sets the last timestamp to the record's, ORs the
flags in, and keeps the key and first timestamp.

Result (``res_data``):

========= ===== ==============================================
Bits      Width Field
========= ===== ==============================================
39:0      40    byte count of the flow after this record
47:40     8     TCP flags of the flow after this record
49:48     2     way
57:50     8     bucket
59:58     2     bank within the table
60        1     table (0 is table A, 1 is table B)
63:61     3     status
========= ===== ==============================================

========== ===================== ===========================================
Status     Name                  Meaning
========== ===================== ===========================================
0          hit                   merged into an entry of the table
1          transit               merged into the flow's copy in the transit
                                 set
2          new                   a new flow, placed in the insert queue
3          restart in table      the table's entry had reached the packet
                                 limit; it was exported and restarted with
                                 this record
4          restart in transit    the same for the transit copy
5          unmerged, buffer      the flow's bank had no free write buffer
                                 slot; the record was exported alone
6          unmerged, queue       a new flow found the insert queue full, or
                                 a flush running; the record was exported
                                 alone
7          unmerged, limit       the entry had reached the packet limit
                                 with no export space reserved; the record
                                 was exported alone
========== ===================== ===========================================

For a hit or a restart in table the location fields give the entry's table,
bank, bucket and way. For every other status they are 0. For the unmerged
statuses the byte count and flags are the record's own. For a restart, the
byte count is the record's length and the flags are the record's flags.

The fixed latency
-----------------

A record presented in cycle *n* (``rec_valid`` high at the rising edge that
ends cycle *n*) gets its result in cycle *n* + 13: ``res_valid`` is high
during exactly that cycle, with its result on ``res_data``. Every accepted
record gets exactly one result, whatever its bank, status or the traffic
around it, and ``res_valid`` is never high in any other cycle. A record
presented while ``rec_valid`` is low is ignored. There is no backpressure:
the block accepts a record in every cycle.

The table
---------

The table holds at most one entry for each flow. It has two halves, table A
and table B, of four banks each. A bank has 256 buckets of four ways. The
key's two hashes pick one bucket in each table:

* hash A is the XOR of the twelve 10-bit pieces ``key[10i+9:10i]``, *i* = 0
  to 11;
* hash B is the inverse of the XOR of the same pieces, each rotated left
  within its 10 bits by (3 *i* + 1) mod 10 places, and of bits 9:0 of the
  source port once more.

The extra term keeps the parities of the two hashes apart. Without it every
key bit would count once in each hash, both would have the key's parity, and
half of the pairs of buckets could never occur.

Bits 9:8 of a hash give the bank and bits 7:0 the bucket. A flow can stand
in either of its two buckets, in any way.

Besides the table, a flow can be held in the transit set: the insert queue,
of eight entries, and the carried entry of the cuckoo walk. Every flow that
the block holds is in exactly one place: one way of one bucket, or one
transit slot, or the export path. A record is merged into that one copy.

What happens to a record
------------------------

A record is looked up in both of its buckets. Its result follows the first
of these rules that applies.

1. The key is in one of its buckets, the entry's packet count is below the
   packet limit and the bank has a write buffer slot for it: the record is
   merged (status hit).
2. As 1, with the packet count at or above the limit: if export space is
   reserved, the old entry is exported and the entry is restarted with this
   record (status restart in table); otherwise the record is exported alone
   and the entry is unchanged (status unmerged, limit).
3. The key is in a bucket but the bank has no slot: the record is exported
   alone (status unmerged, buffer). A flow in the transit set never gets this
   status.
4. The key is in the transit set: the record is merged into the transit
   copy (status transit), or restarts it as in rule 2 (status restart in
   transit or unmerged, limit). The packet limit applies to transit copies
   exactly as to table entries.
5. A new flow: the record as a one-packet entry joins the insert queue
   (status new). If the queue is full, or a flush is running, the record is
   exported alone (status unmerged, queue).

Records of one flow are merged in the order in which they arrive, and each
result reports the flow's state after its own record and every earlier one.
This holds in every cycle spacing, back-to-back included, and while the
flow moves between the insert queue, a bank and the walk. No record ever
stalls.

A flow in the insert queue is written into its table A bucket if that has a
free way, else its table B bucket. When both are full the cuckoo walk swaps
it into one bucket and carries the displaced entry (the victim) to the
victim's other bucket, for at most eight kicks. The walk's carried entry is
exported after the eighth kick, or when the same flow kept arriving so that
its lookups held the entry back for 16 cycles since its last SWAP, unless
the insert queue has a free slot for it. Cycles in which the SWAP waits for
a free cycle of its bank, or for its turn, do not count. Which way a walk
names in its SWAP is the design's choice. The way that a SWAP displaces
follows the bank's victim rule (see the bank partition below), and the
walk's first SWAP goes to table A.

One transit entry has the turn in each cycle. Exports go first, then the
walk's SWAP, then the queued flows that wait for an INSERT, which take turns
in a fixed rotation over the entries of the insert queue. Exports and SWAPs
never move the rotation, so a flow that waits never gets a second turn
before every other flow that waited as long has had one. A flow cannot use a
turn while a lookup of its key is in flight, and the turn then goes to the
next entry that can take it. A flow whose turn comes while its table's
lookup takes its bank keeps the turn for up to eight cycles in a row, and is
inserted in the first of them that leaves its bank free. The turn then
passes to the next entry that can take it, and stays with the flow when no
other entry can, so a lone flow is tried in every cycle. The order between
the INSERTs of different flows is seen at the ports only where two of them
meet the last free way of a bucket.

A queued flow is therefore held back only while a lookup of its key is in
flight, its bank has no cycle free of its table's lookups or no write buffer
slot for the INSERT, or another transit entry has the turn. A lone queued
flow sends its INSERT in the first cycle in which neither a lookup of its
key nor its table's lookup holds it, and with a free cycle in every eight
and a slot to spare every queued flow is inserted while that traffic lasts.
A queued flow whose banks are busy in every cycle can wait, and hold back
the queue, for as long as that traffic lasts, so under such traffic new
flows can meet a full queue. A record's lookup counts as in flight for eight
cycles, so a new flow whose records come at most eight cycles apart stays in
the insert queue, merging there, until a gap of at least nine cycles.

The packet limit is the ``PKT_LIMIT`` register. An entry restarts when its
packet count before the merge is at or above it. Because a count is at most
``0xFFFFFF`` and so is the limit, a count can never wrap. A limit of 0 makes
every later record of a flow restart it.

Export
------

``exp_valid``, ``exp_ready`` and ``exp_data`` follow the usual valid and
ready rules. An entry is transferred at a rising edge of ``clk`` where both
are high. Once ``exp_valid`` is high it stays high, with ``exp_data``
unchanged, until the transfer. ``exp_valid`` does not depend on
``exp_ready`` in the same cycle, and ``exp_ready`` may change in any cycle.

These entries are exported:

============================ ================= ================================
Entry                        Counter           When the export FIFO is full
============================ ================= ================================
a record exported alone      unmerged ones     dropped and counted in
(statuses 5, 6, 7), as a                       ``EXPORT_DROPS``
one-packet entry
the old entry of a restart   ``SAT_EXPORTS``   never full for it, because
                                               space is reserved
the walk's last carried      ``WALK_EXPORTS``  waits; it stays in the transit
entry                                          set meanwhile
every entry removed by a     ``FLUSH_EXPORTS`` waits
flush
============================ ================= ================================

Export space is reserved ahead. A lookup that carries a restart grant holds
one FIFO entry from the request crossbar until its result, and a flush holds
one for each EVICT that it sends. While the walk's last entry or a flush
export waits, new restart grants and records exported alone leave two free
entries to it, so it leaves within a few cycles of the collector taking
entries. Every other export sees the FIFO as full when all its free entries
are held, so a record exported alone can be dropped while entries are still
free. At most seven entries are held by the grants of lookups in flight, at
most seven by EVICTs in flight and two for a waiting export. A record
exported alone may use the entry that its own lookup's grant held.

The export FIFO holds 16 entries. The order of exports from one cycle, and
between different flows, is the design's. Two exports of one flow leave in
the order in which their lives ended. With no drop, the packets and bytes of
all exports, added to those still held, equal the totals of all accepted
records.

Register ring
-------------

The ring is a chain of blocks on ``ring_clk``. Each block copies
``ring_in_valid`` and ``ring_in_data`` to ``ring_out_valid`` and
``ring_out_data`` two cycles later, so a byte presented in cycle *n* leaves
in cycle *n* + 2, and changes only the bytes described below.

A frame is seven bytes on consecutive cycles with ``ring_in_valid`` high:

====== ============================================================
Byte   Content
====== ============================================================
0      hop count
1      command: bit 0 is 1 for a write and 0 for a read, bit 6 is
       set by the serving block for an unknown register and carried
       otherwise, bit 7 is set by the serving block, bits 5:1 are
       carried unchanged
2      register address
3 to 6 data, least significant byte first
====== ============================================================

Each block forwards byte 0 decremented by one (modulo 256). A block that
receives a hop count of 0 serves the frame: it sets bit 7 of byte 1, and bit
6 too if the address is not in the map. A read replaces bytes 3 to 6 with the
register's value (0 for an unknown address). A write takes bytes 3 to 6 into
the register when byte 6 has arrived; a write to a read-only or unknown
register changes nothing. A frame that loses ``ring_in_valid`` before its
seventh byte is not served: a write changes no register. Its bytes are still
forwarded two cycles later, with whatever changes were already made to them,
and the next valid byte starts a new frame. If the frame ends before its
address byte, bit 6 is carried. A valid byte right after a frame's seventh
byte starts the next frame, and the first valid byte after ``ring_rst_n``
ends starts a frame.

Registers:

======= ================== ==== ===================================== ============
Address Name               Kind Content                               Reset
======= ================== ==== ===================================== ============
0x00    ``ID``             RO   0x42464301                            0x42464301
0x01    ``CONTROL``        RW   bit 0 ``FLUSH``: write 1 to start a   0
                                flush; reads 1 until it has ended
0x02    ``STATUS``         RO   bit 0 flush running, bit 1 core in    bit 1 set
                                reset, which follows ``rst_n``        while
                                within 4 ``ring_clk`` cycles          ``rst_n``
                                                                      is low
0x03    ``PKT_LIMIT``      RW   bits 23:0, the packet limit           0x00FFFFFF
0x10    ``RECORDS``        RO   records accepted                      0
0x11    ``HITS``           RO   results with status hit               0
0x12    ``TRANSITS``       RO   results with status transit           0
0x13    ``NEW_FLOWS``      RO   results with status new               0
0x14    ``RESTARTS``       RO   results with status 3 or 4            0
0x15    ``UNMERGED_BUF``   RO   results with status 5                 0
0x16    ``UNMERGED_QUEUE`` RO   results with status 6 outside a flush 0
0x17    ``UNMERGED_FLUSH`` RO   results with status 6 during a flush  0
0x18    ``UNMERGED_LIMIT`` RO   results with status 7                 0
0x19    ``INSERTS``        RO   entries written into a free way       0
0x1A    ``KICKS``          RO   victims displaced by the walk         0
0x1B    ``WALK_EXPORTS``   RO   walk entries exported                 0
0x1C    ``SAT_EXPORTS``    RO   old entries exported by a restart     0
0x1D    ``FLUSH_EXPORTS``  RO   entries exported by a flush,          0
                                including a swap victim returned
                                during the flush
0x1E    ``EXPORT_DROPS``   RO   exports dropped at a full FIFO        0
0x1F    ``EXPORTS``        RO   entries transferred on ``exp_``       0
======= ================== ==== ===================================== ============

Bits of a register that the table does not name read 0, and writes to them
are ignored. Counters are 32 bits wide and wrap. Their reset value is that of
the core's reset, and a ring reset alone does not clear them. They count in the core and
are copied to the ring side continuously. A counter read returns the value
that the core's counter held at some time in the previous microsecond, and
the exact value once the core's counter has not changed for a microsecond.

The ring side holds the master copy of ``PKT_LIMIT`` and ``CONTROL``. The
core applies a new ``PKT_LIMIT`` within 32 ``ring_clk`` cycles after the
frame's last byte. Records in between are merged under either value. From
the end of ``rst_n`` until the settings arrive, the core uses a limit of
0x00FFFFFF. The core takes the full set of settings again whenever either
reset ends, so
its limit always equals the register that a read returns, once 32
``ring_clk`` cycles have passed since the last write or reset.

The ring side sends the settings to the core only at these times: when
``PKT_LIMIT`` is written, when a flush is requested, once more when the core
reports that flush running (which clears the request that the core holds),
and when either reset ends. At no other time does the core take settings, so
its limit changes only then.

Flush
-----

Writing 1 to ``FLUSH`` starts a flush within 32 ``ring_clk`` cycles, or once
the core leaves reset if ``rst_n`` is low. ``FLUSH`` and ``STATUS`` bit 0 read
1 from the write until the flush has ended. Writing 1 while a flush runs, or
writing 0 at any time, has no further effect. Around the start and the end of
a flush a record of a new flow may be counted in either ``UNMERGED_QUEUE`` or
``UNMERGED_FLUSH``. A flush first stops issuing INSERT and SWAP, exports the
transit set and waits until every operation in flight has answered. It then
evicts every way of every bank and exports what it finds. While it runs, no
new flow is inserted (its records take status 6) and a victim that a SWAP
already in flight returns is exported instead of being carried on. Records of flows that are still held keep merging until their
entry is evicted. When ``FLUSH`` reads 0 again, the table and the transit set
are empty and every entry they held has entered the export FIFO.

A flush sends at most one EVICT a cycle, 8,192 in all. With no records and
the collector taking an entry every cycle, it ends about 8,200 cycles after
the transit set has drained. Records slow it, because an EVICT waits while
the lookup of its cycle takes its bank and while fewer than two FIFO entries
are free, and records exported alone are then dropped. With a record in
every cycle, every record exporting and the collector taking an entry every
cycle, flushes of 200 and 300 held flows in the testbench ended 11,113 and
11,383 cycles after the request (bench run ``flush``, seed 1).

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronized to its own clock, and all logic behind it resets synchronously.

================ =========================================== =================
Reset            Effect alone                                Minimum low time
================ =========================================== =================
``rst_n``        Empties the table, the transit set, the     64 ``clk``
                 export FIFO and every pipeline. Clears the  cycles and
                 core counters. Records in flight are        6 ``ring_clk``
                 dropped, and ``res_valid`` and              cycles
                 ``exp_valid`` are 0, as described below.
                 The ring keeps running,
                 reads ``STATUS`` bit 1 as 1, and the
                 core reloads the settings when it ends. A
                 pending flush waits for its end. A flush
                 running when ``rst_n`` falls ends with
                 it.
``ring_rst_n``   Returns every ring register to its reset    16 ``ring_clk``
                 value and drops any frame in progress.      cycles and
                 ``ring_out_valid`` is 0 while it holds.     64 ``clk``
                 The core keeps its table and traffic, and   cycles
                 takes the reset values of the settings
                 when the ring side leaves reset. A flush
                 already running in the core completes,
                 and ``FLUSH`` and ``STATUS`` bit 0 read 1
                 until it has ended.
================ =========================================== =================

Both conditions of a minimum low time must hold, for example 64 ``clk``
cycles and at least 24 ns for ``rst_n``.

A reset takes hold within eight rising edges of its own clock after its pin
falls. A record sampled at or after the first rising edge at which ``rst_n``
is low gets no result. Results of earlier records, and a transfer on
``exp_``, may still appear in the first eight cycles after the fall, and none
appear after that until the reset ends. They are complete and valid. In the
same way ``ring_out_valid`` falls within eight ``ring_clk`` edges of
``ring_rst_n`` falling.

A reset ends three rising edges of its own clock after its pin goes high:
with ``rst_n`` high at edges *k*, *k* + 1 and *k* + 2, a record sampled at
edge *k* + 2 is the first that is accepted, and the same holds for the first
ring byte after ``ring_rst_n``. While a reset lasts, the block accepts
nothing on the ports behind it. Both resets may be asserted together, in any
order, and may start in any cycle, a ring transfer or a flush included.
Counter values read on the ring side after a core reset return to 0 within
the microsecond stated above.

The bank partition bfc_bank
---------------------------

``bfc_bank`` holds 256 buckets of four ways for one bank of one table. The
top drives its request port from the request crossbar and reads its
response port into the response crossbar. Every port is registered at the
pin, except the feedthrough buses, which pass the links of the bank beyond
it straight across.

================== ===== ====== ============================================
Port               Dir   Width  Function
================== ===== ====== ============================================
``clk``            in    1      core clock
``rst_n``          in    1      reset, active low, synchronous to ``clk``
``scan_en``        in    1      scan shift enable
``scan_in``        in    2      scan chain inputs
``scan_out``       out   2      scan chain outputs
``req_valid``      in    1      an operation is presented
``req_op``         in    2      0 LOOKUP, 1 INSERT, 2 SWAP, 3 EVICT
``req_bucket``     in    8      bucket
``req_way``        in    2      way to evict, or victim when no way is free
                                of the write buffer
``req_grant``      in    1      restart grant
``req_entry``      in    256    LOOKUP: the record as a one-packet entry;
                                INSERT and SWAP: the entry to write
``req_limit``      in    24     the packet limit
``rsp_valid``      out   1      a response is presented
``rsp_status``     out   4      the outcome
``rsp_way``        out   2      the way that the outcome names
``rsp_mask``       out   4      valid bits of the bucket after the operation
``rsp_entry``      out   256    the entry that the outcome names
``ft_req_in``      in    294    request bus of the bank beyond (hub edge)
``ft_req_out``     out   294    the same bus at the outer edge
``ft_rsp_in``      in    267    response bus of the bank beyond (outer edge)
``ft_rsp_out``     out   267    the same bus at the hub edge
================== ===== ====== ============================================

The request bus packs, from bit 0 up: ``valid``, ``op`` (2), ``bucket``
(8), ``way`` (2), ``grant``, ``entry`` (256) and ``limit`` (24). The
response bus packs ``valid``, ``status`` (4), ``way`` (2), ``mask`` (4) and
``entry`` (256). ``ft_req_out`` equals ``ft_req_in`` and ``ft_rsp_out``
equals ``ft_rsp_in``, through buffers only.

The bank has two scan chains of 3,132 flops each, clocked by ``clk``. Every
flop inverts, and with an even count neither chain inverts as a whole.

An operation presented in cycle *n* gets its response in cycle *n* + 5. One
operation can be presented every cycle. Each operation takes effect as an
atomic read-modify-write of its bucket, in the order presented, and its
response reflects every earlier operation.

========== ========================== =========== ============================
Operation  Case                       Status      ``rsp_way`` and
                                                  ``rsp_entry``
========== ========================== =========== ============================
LOOKUP     key in no valid way        0 miss      not specified
LOOKUP     key in way *w*, count      1 hit       *w*, the merged entry
           below the limit, a slot
LOOKUP     key in way *w*, no slot    2 unmerged  *w*, the unchanged entry
LOOKUP     key in way *w*, count at   3 restart   *w*, the old entry; the
           or above the limit, grant,             way now holds the request
           a slot                                 entry
LOOKUP     as restart without grant   4 no grant  *w*, the unchanged entry
INSERT     a free way and a slot      5 inserted  the lowest free way
INSERT     no free way                6 full      not specified
INSERT,    no slot for it at the      7 busy      not specified; nothing is
SWAP       bank input                             written or read
SWAP       a free way and a slot      5 inserted  the lowest free way
SWAP       no free way, a slot        8 swapped   the victim way, the
                                                  victim's entry
EVICT      way ``req_way`` valid      9 evicted   ``req_way``, its entry; the
                                                  way is now free
EVICT      way ``req_way`` free       10 empty    not specified
========== ========================== =========== ============================

A merge needs a write buffer slot. It uses the slot that already holds its
way, or a free one. The buffer has eight slots and writes them back to the
macros in cycles when no operation reads them, up to one slot a way in each
such cycle. A way's dirty slots are written back in turn, starting above
the slot that the way wrote back last, so each is written back within nine
such cycles after it was written, even while another slot of the way is
merged again in between. INSERT, SWAP and a restart need a slot in the same way. An
INSERT or SWAP that could find no slot free at the bank input, counting the
slots that operations ahead of it may take, is answered busy without reading
the macros, and that cycle is used for draining. EVICT needs no slot and is
never busy. It frees the write buffer slot of its way, if there is one.

A merge into a way whose slot is draining, or has drained but is still
visible to forwarding, writes that slot again and never takes a second slot
for the same way. The busy check at the bank input counts the slots that are
free after the merge of the same cycle, less one for every LOOKUP and every
INSERT or SWAP that is not busy in the three stages ahead. A slot that has
drained counts as taken until the compare of the last read issued before its
drain.

A SWAP's victim is the lowest-numbered way that holds no write buffer slot,
or ``req_way`` when every way holds one. A way counts as holding a slot when
the slot is taken in the cycle in which the SWAP reads the bucket. An EVICT frees the way in its valid
bits. After ``rst_n`` every bucket is empty. The bank does not check
that an INSERT or SWAP carries a key that is absent from the bucket, because
the top never sends one that is present.

``rsp_valid`` is high for exactly one cycle for each operation, and 0 while
``rst_n`` is low and for five cycles after.
