Blueberry-FC specification
==========================

Blueberry-FC is the flow aggregation cache of one switch pipeline. It takes
one 192-bit telemetry record in every cycle of the 1.35 GHz core clock, finds
the record's flow in one of two hashed tables, adds the record to that flow's
counters and returns a 64-bit result thirteen cycles later. New flows are
inserted through a small queue, a pair of full buckets starts a cuckoo walk,
and flows that leave the table go to the collector over a valid and ready
export port. Settings and counters are reached over a register ring on its
own clock.

The block is built in ASAP7 as one top level, ``bfc_top``, and one hardened
bank partition, ``bfc_bank``, which is placed eight times. What is seen at the
ports, the formats, the register map and the reset rules are in the interface
document. This document explains how the design works and why it is built
this way. The floorplans of the two levels are in their own documents.

Sizes
-----

=========================== ========= ==========================================
Item                        Value     Derivation
=========================== ========= ==========================================
core clock                  740.7 ps  1.35 GHz
ring clock                  4 ns      250 MHz, asynchronous to the core
ways per bucket (``WAYS``)  4         planned value, allowed range 2 to 4
buckets per bank            256       one SRAM word per bucket and macro
banks                       8         four per table, two tables
capacity                    8,192     8 banks x 256 buckets x 4 ways
SRAMs                       64        8 per bank, a key and a counter macro per
                                      way, each 256 x 128
write buffer                8 slots   per bank
insert queue                8 entries in the resolver
walk                        8 kicks   at most, then the carried entry is
                                      exported
export FIFO                 16        entries, plus the two-entry skid buffer
                                      at the east edge
latency                     13 cycles record to result, limit 16
=========================== ========= ==========================================

An entry is 256 bits and a way is stored in two macros. The key macro holds
the 120-bit key and the 8 bits of TCP flags. The counter macro holds the
24-bit packet count, the 40-bit byte count and the two 32-bit timestamps. A
bank reads all eight macros for a lookup, which is 1,024 bits, and compares
four keys. The byte count cannot overflow, because a packet count is held to
at most ``0xFFFFFF`` and a record is at most 65,535 bytes long, which gives
less than 2^40 bytes.

Pipeline
--------

Each record crosses the die from west to east. It enters at the west edge,
goes to the hub at the middle of the die, is sent to one bank of each table,
comes back to the hub and leaves at the east edge. Every link has the same
number of register stages whatever its length, so the latency is the same for
every bank.

===== ======================================= ======================
Edge  Stage                                   Place
===== ======================================= ======================
1     input register                          west end of the row gap
2     feed register                           hub
3     hash register (bank and bucket, A and   hub
      B)
4     request crossbar register, op injection hub
5     bank input register                     bank pin edge
6     SRAM read                               bank macros
7     read register, 1,024 bits               beside the macros
8     compare and forward, hit register       way columns
9     merge, response register                bank pin edge
10    response crossbar register              hub
11    resolver decision                       hub
12    result feed                             row gap
13    output register                         east end of the row gap
===== ======================================= ======================

A record sampled at edge 1 at the end of cycle *n* leaves the output register
at the end of cycle *n* + 12 and is seen on ``res_data`` in cycle *n* + 13.
Inside a bank an operation takes five cycles from its pins back to its pins.
The resolver sees the responses to what it sent seven cycles earlier.

The links to the outer banks (columns 0 and 3) are about 200 um long from the
hub register to the bank's input register. They run straight through the
inner bank beside it on the bank's feedthrough buses, so they never use a
channel. The record feed from the west edge and the result and export paths
to the east edge are about 360 um long, each in one cycle with repeaters.

The table and the hashes
------------------------

A flow can stand in its table A bucket or its table B bucket. The two
hashes are XOR folds of the key, given in the interface document. Hash A
folds the twelve 10-bit pieces of the key straight, and hash B rotates each
piece by a different amount before folding and inverts the result. Both are
about four levels of XOR, so each fits in one cycle with the hash register.
Bits 9:8 pick the bank and bits 7:0 the bucket.

Bank partition
--------------

A bank runs one operation per cycle through one pipeline. Every operation is
an atomic read-modify-write of one bucket, so the operations on one bank take
effect in the order in which they left the request crossbar. The operations
and their outcomes are in the interface document.

Reads and forwarding
~~~~~~~~~~~~~~~~~~~~

A LOOKUP, INSERT or SWAP reads the bucket from all eight macros and the
valid bits of the bucket from flops. The read register beside the macros holds
the 1,024-bit word. The compare stage must see the bucket exactly as every
earlier operation left it, so it takes each way's key, valid bit and data
from three places, in this order:

1. the operation in the merge stage, when it works on the same bucket;
2. the write buffer slot of that bucket and way;
3. the word read from the SRAM.

The valid bits are read from their flops in the compare cycle, not with the
SRAM word, so only the operation one cycle ahead needs forwarding of them. An
INSERT, SWAP or EVICT one cycle ahead is included in the first source, so
a lookup right behind an INSERT of its flow finds the new entry (the plan's
review, finding 1). The merge stage forwards only keys and valid bits into
the compare. The data that a merge needs from an operation one cycle ahead
comes from a bypass at the merge stage itself, so back-to-back records of one
flow merge without a stall. That loop is the 40-bit add and a select, in one
cycle.

Write buffer
~~~~~~~~~~~~

Every write goes into one of eight buffer slots. A slot holds the bucket, the
way and the whole 256-bit way. A merge that finds its way in a slot updates
that slot in place. A merge of a way that holds no slot takes a free one, and
when no slot is free the record is not merged: the bank answers unmerged and
the top exports the record alone.

The buffer drains to the macros in cycles in which no operation reads them.
Each macro has its own address, so up to one slot per way drains in such a
cycle. Each way takes its dirty slots in turn, from just above the slot it
drained last, so a slot that a hot flow merges again before every free
cycle can't keep the way's other slots from draining. The slot is chosen a
cycle ahead and registered, because its select drives the write data of
every macro, so a slot written in one cycle can drain from the next but one. A drained slot stays visible to forwarding until every read issued
before its drain has passed the compare stage (the review, finding 2), and
only then is it free. A merge into a way whose slot is draining writes that
slot again, and never takes a second slot for the same way. An EVICT frees
the slot of its way, because forwarding from the buffer would otherwise make
the way look valid again. An INSERT or SWAP that would find no free slot is
answered busy at the bank input without reading the macros, so the cycle that
it would have used is free for draining. Without that rule, retried busy
operations could take every free cycle of a hot bank and the buffer would
never drain (second review, case 2).

Victims and restarts
~~~~~~~~~~~~~~~~~~~~

A SWAP displaces the lowest-numbered way that holds no buffer slot, because a
recently merged flow is likely to come back soon. When every way holds a
slot, it takes the way that the request names, which the walk engine turns
over from one kick to the next.

A merge whose entry has reached the packet limit returns the old entry for
export and restarts the way with the record. It does so only when the lookup
carries a restart grant. The resolver grants it while the export FIFO has
room reserved for every export that the operations in flight could still
produce, and, while the walk's last entry or a flush export waits, room for
that export as well. Without the grant the entry stays as it is and the record is
returned unmerged, so at most one packet goes to an unmerged export and no
entry is lost (the review, finding 5).

Valid bits are flops, 256 x 4 per bank, so a reset empties a bank in one
cycle and the SRAMs need no clearing.

Top and resolver
----------------

The request crossbar has, for each table, the lookup and one resolver
operation as sources and the table's four banks as destinations. A resolver
operation goes to a bank only in a cycle in which that table's lookup goes to
another bank. The transit entry whose turn it is, chosen a cycle ahead, keeps
its turn for up to eight cycles in a row while the lookup takes its bank, so
that it meets a free cycle of its bank whatever the phase of the traffic. An
entry held back by rule 2 below gives its turn to the next at once, and an
entry that the lookups already in the window will hold in the next cycle
gets no turn. When no other entry can take the turn, the entry whose turn
it was takes it again, so a lone entry is tried in every cycle. The response
crossbar brings back the lookup's and the operation's responses of each
table.

The transit set
~~~~~~~~~~~~~~~

The resolver holds the flows that are in no bank: the insert queue of eight
entries and the walk's carried entry. These rules keep each flow in exactly
one place.

1. A record that misses in both tables is compared with the transit set. On a
   match it merges into the transit copy, and its result reports the copy's
   byte count. A second record of the same new flow one cycle later merges
   through a bypass, the resolver's own single-cycle loop. The packet limit
   applies to a transit copy as to a table entry (second review, case 1).
2. An operation that carries a transit entry of key K enters the request
   crossbar only when no lookup of K is in flight between the crossbar and the
   resolver's compare, which is seven records. Otherwise it waits and another
   transit entry may go first.
3. A transit entry leaves the set when a successful INSERT or SWAP response
   reaches the resolver. A SWAP's victim joins the set in the same cycle. A
   full or busy response leaves the entry in the set.
4. A new flow goes into the insert queue and is inserted into its A bucket, or
   its B bucket if A is full. If both are full, the walk engine swaps it into
   one bucket and carries the victim to the victim's other bucket, for at most
   eight kicks. One walk runs at a time. The entry still carried after the
   eighth kick is exported. A carried entry that rule 2 has held for 16 cycles
   since its last SWAP ends the walk. Cycles in which it waits for its bank
   or its turn do not count. It moves to the insert queue when a slot is free and is
   otherwise exported as the walk's end entry, so a flow that is active every
   few cycles never holds the walk engine (the review, finding 3).
5. A new flow that finds the insert queue full is exported alone and counted.

Rule 2 means that the copy of a flow inside an operation can no longer
change, because every later lookup of that key meets the operation in the
bank. A new flow that arrives every cycle stays in the insert queue until it
pauses, merging there, and its results report it in transit.

Walk order
~~~~~~~~~~

A queue entry tries an INSERT into its table A bucket, then one into its
table B bucket, and then waits for the walk engine. The walk's first SWAP goes
to table A. Every SWAP that returns a victim is one kick, and the victim then
goes to its other table, whose hash the walk engine computes in its own
registered hash unit. A busy answer repeats the same operation. A carried
entry that leaves the walk by the 16-cycle hold starts again in the insert
queue with table A.

In the cycle in which an operation is injected, the window of rule 2 holds
seven lookups, from the request crossbar register through the response
crossbar register, whose lookup is being decided. A lookup of K in the hash
register needs no compare, because it goes to the operation's bank, and an
operation never takes the bank of the same cycle's lookup. Together the two
rules cover the lookups of the records presented in eight consecutive
cycles, from the hash register to the decision, and every later record of K
meets the operation in the bank. An operation carries the transit copy as
its slot holds it, because the decision of the same cycle is never of K.

Export path
~~~~~~~~~~~

The export FIFO feeds ``exp_`` through output registers and a two-entry skid
buffer at the east edge, because the 370 ps budget of the export port leaves
no time to cross half the die. The walk's last entry and every flush export
wait for space, and stay in the transit set or the bank meanwhile. A lookup
that carries a restart grant reserves one FIFO entry from the request
crossbar until its decision, and a restart of a transit copy uses the same
grant. An EVICT enters the crossbar only with an entry reserved for its
answer, because a response cannot wait. Every other export sees the FIFO as
full when its free entries are all reserved, so a record exported alone is
dropped and counted then. A waiting walk or flush export needs two free
entries, one for itself and one left to a record exported alone. While one
waits, the resolver keeps those two entries out of new grants and away from
records exported alone, because with a record in every cycle each entry
that the collector frees would otherwise be reserved again by the next
lookup and the export would never leave.

Flush
~~~~~

A flush evicts every entry to the export path. It first closes the insert
queue to new flows, stops issuing INSERT and SWAP, exports every transit
entry that has no operation in flight and waits for the last response. A
victim that a SWAP already in flight returns becomes the carried entry,
marked for export, and waits there for space. It then issues an EVICT to every way of
every bucket of every bank, in the free slots of the request crossbar, and
exports what it finds. While the flush runs, no new flow is inserted. Without these rules a flow
that a walk moves from a bucket that the flush has not yet reached into one
that it has already passed would never be exported (second review, case 3).

Configuration ring and clock crossings
--------------------------------------

The ring node forwards every byte two ``ring_clk`` cycles later and serves
frames whose hop count is 0. The ring-side registers are the master copy of
every setting. The settings cross into the core, and the counters come back
to the ring side, by toggle handshakes with held data. The core reloads every
setting whenever either side leaves reset. A flush request that meets the core
in reset waits until it is out (the review, finding 7, and the second review,
case 4). Each side returns its handshake to idle on its own reset and sees the
other side's reset through a synchronized status, so no transfer hangs.

Resets
------

Both resets are asynchronous at the pins and synchronized by two flip-flops.
All logic behind them resets synchronously, because ASAP7's scan flops have
no asynchronous reset. The minimum low times in the interface document cover
the synchronizer, the reset distribution to the far banks, the deepest
pipeline (13 stages) and three cycles of the other clock for the status
synchronizers and handshakes.

Scan and clock gating
---------------------

Every register is a scan flop, except the synchronizers' flops. Clock gates
take ``scan_en`` on their test input. The top has 16 core chains, each
through one bank chain and a share of the top's core flops, and one chain for
the ``ring_clk`` flops. A bank has two chains. A lockup latch sits where a
chain leaves or enters a bank.

Power
-----

The bank grid uses M1 and M2 rails with M5 and M6 straps. M5 straps over the
macros reach their M4 supply pins, and the bank's supply pins are its M6
straps. The top drops M7 straps onto them and carries a mesh on M8 and M9, fed
from bump sites 50 um apart on each rail. The 3% static drop limit is shared
out as 2% at the top and 1% in a bank, because the drops of the two levels
add. Each SRAM counts at least 3 mW in the bank's power run. SRAM timing and
power come from the typical-only fakeram view, so results that depend on them
are estimates.

Budgets
-------

===================== ==================================================
Budget                Value
===================== ==================================================
core period           740.7 ps, 22 ps setup and 8 ps hold uncertainty,
                      5% OCV, 10% on the typical-only SRAM view
SRAM read             218 ps clock to output in the typical view, 240 ps
                      derated, so read data is registered beside the macro
link stage            one cycle flop to flop, about 200 um to an outer bank
                      and 360 um for the record feed and the result
bank ports            outside shares of the period: requests 58%,
                      responses 50%, feedthrough in and out 25% and 44%
                      (request) and 52% and 20% (response), so that an
                      outer bank's links fit one period
latency               13 cycles, against the limit of 16
SLVT                  at most 35% of the cells at each level
IR drop               2% at the top, 1% in a bank
===================== ==================================================
