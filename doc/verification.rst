Verification
============

The testbench of ``bfc_top`` was written from the interface specification
alone, without reading the RTL. It drives records, the collector and the
register ring at the ports, and a reference model judges every result, every
export and every ring byte. Of the RTL it uses only the package, for the
formats, the two hash functions and ``record_entry``.

Structure
---------

================================ ==============================================
File                             Contents
================================ ==============================================
``tb/bfc_tb.sv``                 module ``bfc_tb``: clocks, the one ``dut``,
                                 drivers, monitors, ring and reset tasks
``tb/bfc_runs.svh``              the runs, one task each, chosen by ``+test``
``model/bfc_model.sv``           package ``bfc_model``: result codes, register
                                 map, ring forwarding rule and the flow checker
``tb/bench.mk``                  ``make bench``, ``make bench-four-state`` and
                                 ``make bench-bank``
``tests/bfc_bank_tb.sv``         module ``bfc_bank_tb``: the bank partition
                                 alone, its driver, monitor and runs
``model/bfc_bank_model.sv``      package ``bfc_bank_model``: the bank's
                                 valid bits, entries and write buffer slots
================================ ==============================================

Records, ``exp_ready`` and the ring bytes are driven on falling edges, and
outputs are sampled on rising edges. Each process draws from its own
xorshift generator seeded from ``+seed``, so a seed gives the same stimulus in
either simulator. The record driver stamps every record with the cycle
number as its timestamp, which makes every record, and so every one-packet
export, unique. In idle cycles ``rec_data`` carries random bits with
``rec_valid`` low. TCP records carry the usual flag combinations and, one in
twenty, a random flags byte.

Flow keys are made from an index, which sits in the low 24 bits of the
source address and the low byte of the VRF, so that different indices give
different keys. The other fields are mixed from the index. Most flows are TCP
(6) or UDP (17), and the rest carry random and other common protocol numbers,
so every key bit takes both values within a run and every bank and bucket
is reached.

Every run starts with both resets low from time 0 for exactly their minimum
length (64 ``clk`` and 6 ``ring_clk`` cycles for ``rst_n``, 16 ``ring_clk``
and 64 ``clk`` cycles for ``ring_rst_n``). Registers start at random values
in the two-state build and unknown in the four-state one, so every run also
starts from an arbitrary state. No output is judged before a reset has acted.

The reference model
-------------------

The model follows each flow through its lives. A life starts with a result
of status new (2) or restart (3, 4) and ends with an export. For every result
the model checks:

* the byte count and flags against the flow's copy (the record's own for
  statuses 2 to 7),
* that a hit or restart in table names one of the flow's two buckets, and
  that every other status has zero location fields,
* that the status fits the flow: hits, transits, restarts and statuses 5 and
  7 only for a flow that is held, restarts and status 7 only at or above a
  packet limit in force, merges only below one.

A status new or 6 for a flow that the model still holds means a walk or a
flush ended its life unseen. The model then owes that life's export.
Statuses 5, 6 and 7 owe a one-packet export of the record, which may be
dropped. A restart owes the old entry, which may not.

Only the walk and a flush end a life unseen, and the walk only touches
flows whose table A bucket was full (interface specification, sections The
table and Export). The model counts the held flows of each
table A bucket. Once a bucket has had five (four in the table and one more),
it is marked crowded until a flush has emptied the block. For a flow whose
bucket was never crowded, and with no flush requested since the last quiet
point, the model requires that:

* a hit or restart in table names table A, because a queued flow goes to its
  table A bucket when that has a free way,
* a record never gets status new or 6 while the flow is held, since the flow
  cannot have been displaced,
* its live copy is never exported, since only a restart, the walk's carried
  entry or a flush can end a life.

Entries move only when the walk displaces a victim, and leave only through
a flush or a reset. The model notes the place (table, bank, bucket and way)
of every hit and restart in table between two quiet points. If ``KICKS`` has
not changed over that interval and no flush was requested, each flow must
have kept one place and no two flows may have shared one (section The
table: every held flow is in exactly one place). If no bucket was crowded in
the interval, ``KICKS`` and ``WALK_EXPORTS`` must not have changed either.

The workload's second part also relies on the buffer rules of the bank
(section The bank partition bfc_bank). A bank that has not been read for 16
cycles has written back every slot, so its eight slots are free. If the bank
is then read in every cycle, eight merges into different ways get a slot
each, and a ninth finds none and must get status 5.

Exports are matched 16 cycles after their transfer, once every record that
can be inside them has had its result. An export must equal an owed
one-packet entry, the oldest ended life of its flow, or the flow's live copy,
which it then ends. Exports of one flow must leave in the order in which
their lives ended. An ended life must leave within 1,024 cycles with
``exp_ready`` high, because it has already left the transit set (this bound
is the bench's own, the specification gives none).

The packet limit is kept as a set of windows. A ring write makes the new
value valid from 13 cycles before its last byte and keeps the old one for
32 ``ring_clk`` cycles plus 16 ns and 21 ``clk`` cycles after it. The end of
a ring reset does the same with the reset value. After a core reset the
core's own reset value 0xFFFFFF is also accepted for that window, because
the core reloads its settings through the handshake.

Counters are checked at quiet points. The bench stops records, waits until
any flush has ended and ``exp_valid`` has been low for 64 cycles, then waits
1.3 us, reads all sixteen counters and checks:

============================== ==================================================
Counter                        Expected value
============================== ==================================================
``RECORDS``                    results seen since the core's reset
``HITS`` to ``UNMERGED_LIMIT`` results of each status (``UNMERGED_QUEUE`` plus
                               ``UNMERGED_FLUSH`` against status 6)
``SAT_EXPORTS``                results with status 3 or 4
``EXPORTS``                    transfers seen
``EXPORT_DROPS``               one-packet exports owed and never seen
``WALK_EXPORTS`` plus          exported lives that did not end by a restart
``FLUSH_EXPORTS``
``INSERTS``                    at most ``NEW_FLOWS`` plus ``KICKS``
============================== ==================================================

With no flush since the core's reset, ``NEW_FLOWS`` must equal ``INSERTS``
plus ``WALK_EXPORTS``, which shows that every insert has completed. After a
full flush ``NEW_FLOWS`` must equal ``WALK_EXPORTS`` plus ``FLUSH_EXPORTS``.
At every quiet point no ended life may still be owed, and ``STATUS`` must
read 0 and ``PKT_LIMIT`` the master value.

Every run ends with a flush. When ``FLUSH`` reads 0 and the FIFO has
drained, the model must hold no flow and owe no life, and the packets and
bytes of all accepted records must equal those exported plus those dropped.

Checks in every run
-------------------

* Each accepted record gets its result exactly 13 cycles later, and
  ``res_valid`` is never high otherwise. The latency is also measured by
  pairing results with records in order.
* ``res_valid``, ``exp_valid`` and ``ring_out_valid`` are never unknown once
  a reset has acted, and data are never unknown while valid.
* ``exp_valid`` stays high with ``exp_data`` unchanged until the transfer,
  and does not change between the falling edge, where ``exp_ready`` is
  driven, and the next rising edge.
* ``res_valid``, ``exp_valid`` and ``ring_out_valid`` are 0 from 8 edges of
  their clock into a reset. The specification times the end of a reset but
  not how soon a falling pin acts, and the RTL drops its outputs 6 edges in.
* Every ring byte leaves exactly two ``ring_clk`` cycles after it arrived,
  with valid high exactly then. A mirror of the frame parser checks byte 0
  (hop count minus one), the serving bits 7 and 6, the address, the data of
  writes and forwarded frames, and read data of ``ID``, ``PKT_LIMIT`` and
  unknown addresses. Bytes of a frame cut short leave before the cut is
  known, so each may carry either its own value or the served one.
* A watchdog ends a run after 200 us of simulated time (``+watchdog_us``).

Runs
----

=============== ============================================= ===========================
``+test=``      What it drives and checks                     Rules and review cases
=============== ============================================= ===========================
workload        2,500 flows with a Zipf-like mix and packet   fixed latency, sustained
                trains, one record every clock, 4,000 cycles  rate, conservation,
                of warm-up, then a window of 20,000 cycles    table places, write
                with ``exp_ready`` high 97% of the time.      buffer, cuckoo walk in
                Prints ``FIGURE records_per_cycle`` (results  every bank
                with status 0 to 4 per clock of the window)
                and ``FIGURE latency_cycles``, and requires a
                hit in all eight banks. After a flush, the
                second part fills the table (below).
flows           one new flow every cycle (transit, then hits  record merging, review 1
                after a pause), an active flow in the insert
                queue with new flows behind it (none may get
                status 6), alternating keys, a new flow every
                cycle, short trains, one flow at every
                spacing from 1 to 24 cycles
walks           a bucket pair that ping-pongs (``KICKS`` at   cuckoo walk, review 3
                least 8 and a walk export), 48 flows in a
                2 by 2 cluster of buckets, and the hold
                bound: every table A resident active every
                six cycles, flows join the full pair, new
                flows behind must get in, and a walk started
                while 300 held flows restart every cycle and
                ``exp_ready`` is low for 100 cycles (its last
                entry must be transferred within 60 cycles
                of ``exp_ready`` rising)
limits          each bank pair in turn read every cycle       statuses 3 to 7,
                (status 5 required in each), one pair hit     review 5, 6, 11, 12, 17
                every other cycle while inserts target it,
                40 new flows
                into a full pair (status 6), limit 3 (3 and 4
                required), ``exp_ready`` low at the limit (7
                required), limit 0 (no merge)
backpressure    600 flows at limit 12 with random, bursty     export rules,
                and held-low ``exp_ready``, drops required,   ``EXPORT_DROPS``
                then restarts in transit at limit 2 while
                records exported alone are dropped (no drop
                may be counted for a restart)
flush           TCP flows whose flags change, read back by a  flush, review 4, 10, 13,
                flush, a flush while seven new flows wait in  15, 16
                the insert queue (they must leave as flush
                exports), a flush with ``exp_ready`` held
                low, a flush during live traffic, inserts and
                walks (nothing held before the request may
                survive), a flush requested in core reset
                (``UNMERGED_FLUSH`` must move after it), and
                two flushes under a record in every cycle,
                one of 400 flows that are not held and one
                of 300 held flows at limit 1 (each must end
                within 20,000 cycles, with drops counted)
ring            every register, unknown addresses, writes to  register ring
                read-only registers, unnamed bits, hop counts
                other than 0, frames cut at every length,
                back-to-back frames, 3,000 cycles of random
                bytes, counters after traffic
resets          ``rst_n`` and ``ring_rst_n`` alone in mid     resets, review 7, 14
                traffic, both in either order, a record and
                a ring byte in the first cycle after each,
                a ring reset at every byte of a write frame,
                a core reset at every byte of one, resets at
                ring cycles -6 to 33 around a write and
                writes around the rising edge of ``rst_n``,
                each followed by a check of the core's limit
review          lookups 1 to 12 cycles behind an INSERT of    review 1, 2, 6, 9, 11
                the same bucket, residents behind a SWAP,
                reads around buffer drains, a hot bank with
                a full buffer while inserts and a walk target
                it, busy retries, a flow held in the queue
                past the limit, three kicks through idle
                buckets (each displaces way 0), a walk into
                a bucket whose ways 0 to 2 hold slots (way 3
                is displaced), eight places that take all
                eight slots and merge again into them (two
                more get status 5), a new flow that must
                be inserted while its bank has a free cycle
                in every five and a slot to spare, new flows
                sent at each of eight offsets against a free
                cycle in every 2, 4, 6 or 8 (one and three
                flows), and a bank whose way 0 slot is
                merged between every two free cycles while
                six more way-0 slots must drain (a held
                flow, then five queued flows, must get in),
                a new flow at each of the eight busy phases
                of a free cycle in every nine, alone or
                beside a flow that rule 2 keeps queued, two
                or three under a free cycle in every 9 or
                18 (each must hit 1,800 cycles on), a new
                flow every nine cycles in an idle block
                (its 40th record must hit), a walk under a
                held flow's records in 63 cycles of every
                64 (eight kicks and one walk export while
                the traffic lasts, and the new flow hits),
                and a flush written as such a walk starts
random          six rounds of mixed traffic, a hot pair, new  all of the above at random
                flows, random limit writes and flushes, each
                with a random collector
=============== ============================================= ===========================

The second part of the workload drives the table close to full, because
most faults of one bank, bucket or way only show where a flow is held:

1. 7,600 new flows arrive, more slowly as the table fills, with records of
   known flows in between. About 84% of the ways end up holding a flow, both
   tables are used and walks run in every bank (``KICKS`` at least 200).
2. Every held flow gets one record, in random order and with no new flow,
   so no place may change. At least 64 flows must be seen in each way of each
   bank of both tables.
3. Each of the eight banks in turn, after an idle stretch of 16 cycles, gets
   ten records back to back of flows that it holds. The first eight must
   merge and the ninth and tenth must get status 5. A longer burst then
   fills its buffer and must give status 5 again, and gaps let it drain.
4. The flow in way 2 of each bank gets 2,200 records of 60,000 to 65,535
   bytes, so the byte counts written back to the macros pass 2**27.
5. Every held flow gets one more record at limit 2, which restarts the
   entries of every bank in place and exports their old contents.
6. A flush runs while held flows keep arriving, so EVICTs meet ways whose
   buffer slots are still dirty.

``+trace`` prints every result and export. ``+seed=N`` selects the
stimulus.

Running
-------

``make bench`` builds the bench with Verilator and runs every run, and
``make bench-four-state`` runs them in the four-state simulator (tools/ says
which). ``make bench-bank`` builds and runs the bank testbench, with
``BANK_BENCH_ARGS`` added to each run. A run passes only when its last line
is ``BENCH PASS``. Failures print ``BENCH ERROR`` lines with the cycle and end
with ``BENCH FAIL``.

Bank testbench
--------------

The main bench sees a bank only through the top, which never reads
``rsp_mask`` and takes ``rsp_valid`` only in a cycle in which it expects an
answer, so faults at those pins stay hidden. ``bfc_bank_tb`` therefore
drives ``bfc_bank`` on its own, as ``dut``, and judges its response port
against a model written from the bank partition section of the interface
specification. It is an extra bench of ``signoff/bfc_bank.toml``, so it
counts for the mutants and coverage checks but not at a release.

Requests are driven on falling edges and the ports are sampled on rising
edges, as in the main bench. Idle cycles carry random request fields, and
the feedthrough inputs and ``scan_in`` take random bits in every cycle. The
bench checks in every cycle:

* ``rsp_valid`` is high exactly 5 cycles after each operation and never
  otherwise. An operation gets its response only when ``rst_n`` is high at
  the edge that takes it and at the four after it, which is how we read
  "0 while ``rst_n`` is low and for five cycles after".
* status, ``rsp_way``, ``rsp_mask`` and ``rsp_entry`` as the model predicts,
  where the interface specifies them,
* ``ft_req_out`` equals ``ft_req_in`` and ``ft_rsp_out`` equals
  ``ft_rsp_in``.

The model applies each operation in the order presented. It keeps the valid
bits and entries of every bucket and, while it can know them, the ways that
hold write buffer slots. A bank that has had no operation for 20 cycles has
written back and freed every slot, because eight slots of one way drain in
nine cycles without a read. From such a quiet bank, or from a reset, the
model counts slots exactly. It predicts busy from the rule at the bank input
(free slots less every LOOKUP and every INSERT or SWAP that is not busy in
the three cycles ahead), a merge without a slot, and the SWAP victim. This
lasts until the first cycle in which the bank is not read while a slot is
taken, because the order in which slots drain is the design's. Until the
next quiet stretch the model takes the busy or unmerged outcome from the
response and checks everything that follows from it: the way, the entry,
the valid bits, and that only an INSERT or SWAP is busy and only a LOOKUP
hit is unmerged.

Where the interface leaves room, the model accepts either outcome:

* a LOOKUP may be answered unmerged when one slot is free and the operation
  just ahead may still take it, or when the only free slot was released by
  an EVICT one cycle ahead,
* a LOOKUP at the limit with no grant and no slot may be answered no grant
  or unmerged,
* the SWAP victim may follow the slots as they stand after any of the
  three operations ahead of the SWAP, since "the cycle in which the SWAP
  reads the bucket" does not fix the stage.

The first and the last were tried on the RTL with the model made strict.
Without the first, one unmerged lookup in twelve runs failed (random, seed
2). The victim always followed the slots as they stood after the operation
two ahead, and a model bound to either other choice failed in every random
run.

Each INSERT and SWAP carries a new key, so the bank never receives a key
that the bucket already holds.

=================== =========================================================
``+test=``          What it drives and checks
=================== =========================================================
random              500 rounds on one to four hot buckets (and 15% of
                    operations anywhere), 45% LOOKUP, 18% INSERT, 18% SWAP
                    and 19% EVICT, back to back or with gaps, limits of 0 to
                    7, near 0xFFFFFF or 0xFFFFFF, random grants, resets of
                    1 to 6 cycles. Every status except unmerged must be seen
                    while the slots are known. Seeds 1 to 3.
buffer              24 full buckets, then from a quiet bank: nine merges
                    into different ways (the ninth and an eleventh must be
                    unmerged, a tenth into a held way must merge), twelve
                    INSERTs back to back (eight inserted, then busy), busy
                    SWAPs behind merges and an EVICT that frees a slot,
                    victims with no way, ways 0 to 2, ways 0 and 1 and every
                    way holding a slot, restarts with and without a grant
                    and at limit 0, EVICT, INSERT, LOOKUP and SWAP on one
                    bucket 1 to 6 cycles apart, a one-cycle reset in a
                    burst, after which every bucket must be empty, and
                    way-0 merges with a free cycle in every six, one slot
                    merged between every two free cycles, while six other
                    way-0 slots must drain (a LOOKUP must then merge and
                    an INSERT be inserted), and the drain order of a full
                    buffer in each way over 16 rounds (below)
fill                every way of all 256 buckets filled, merged into in a
                    random bucket order, and evicted, then a 12-cycle reset
=================== =========================================================

The drain order case runs on each way in turn. Every way of buckets 224 to
247 holds an entry, and buckets 224 to 231 take all eight slots in the way
under test, so each free cycle drains exactly one slot. Each of its 16
rounds has four to six misses, one free cycle, a LOOKUP of a new bucket (232
onwards) and a LOOKUP of every bucket used so far. The misses keep every
held bucket out of the pipeline when its slot drains, and their number
changes the busy cycles between two drains. Only the slot just drained is
free, so the new bucket must merge into it, and the bucket that lost it is
the one that is then unmerged. Every other bucket that holds a slot must
merge, and every bucket without one must be unmerged. The new bucket's slot
is the one the way drained last, so it comes last in the way's turn, and the
buckets must lose their slots in the order in which they took them. The
first eight may go in any order, because the interface leaves the slot that
each merge takes, and so the start of the turn, to the design. The run
prints the order of each way as ``BENCH drain order``. On the RTL way 0
reads 225 to 231, 224, then 232 to 239, and each later way starts one bucket
further on.

``+latency=N`` changes the expected response latency, and ``+trace``
prints every response. With ``make bench-bank BANK_BENCH_ARGS=+latency=6``
every run fails. The buffer run's first errors read:

.. code-block:: text

   BENCH ERROR cycle 46: response with no operation 6 cycles earlier
   BENCH ERROR cycle 41: INSERT of cycle 41, bucket 0, way 3: got inserted way 1 mask 0011, expected inserted in way 0

On the RTL the five runs pass and take about 1 s together under Verilator,
and seeds 1 to 8 of each run passed too. Seed 1 of the random run judged
49,033 responses, 4,294 of them with the slots known, among them 136 busy
answers, 124 swaps and 1 unmerged lookup.

Results on the RTL
------------------

All ten runs were run against the RTL in ``rtl/`` with seed 1 under both
targets, and with seeds 2 to 5 under Verilator. All of them passed. The
workload gave ``records_per_cycle`` 1.0000 and ``latency_cycles`` 13. The ten
runs took 13.5 s of wall time under Verilator, 4.2 s of it in the workload,
and 8.7 s in the four-state simulator including its build, on one
thread each.

The second part of the workload ends its fill with 6,927 inserts into the
8,192 ways, 1,065 kicks and 70 walk exports (seed 1). Every bank gave
status 5 in its burst, and at least 64 flows were seen in each way of each
bank of both tables.

Every check was first seen to fail on a behavioral stand-in with a planted
fault: latency 12, a wrong byte count, flags not merged, a lost restart
export, ``exp_data`` changed before its transfer, a double insert, a wrong
drop count, hop count not decremented, the unknown bit on a known address,
the limit taken at the start of a ring reset, an entry left by a flush, and
an unknown ``res_valid`` after reset.

The rules added for the table, the buffer and the walk counters were each
seen to fail on a mutant of the RTL: two flows reported at one place (way
bit 0 of the result stuck at 0), a flow in table B although its table A
bucket was never full (a victim sent to a wrong bucket), a lost flow (a way
compare stuck), a queued flow exported with no flush (a walk export taken
by the wrong slot), ``WALK_EXPORTS`` moving with no walk (queued flows
marked as walk entries), the eighth merge after an idle stretch answered
with status 5 (a slot that never drains, a busy slot taken as free), and an
``EXPORT_DROPS`` count that a restart in transit changed.

Mutants
-------

The sign-off mutants check draws 30 mutants from all the RTL and 20 from its
control logic, and a mutant is caught when a run of a bench fails or hangs.
The bank's configuration runs the main bench with the mutants inside
``dut.u_bank_a0``, and the bank testbench with them inside its ``dut``.

======================= ===================== ===================== ====================
Level                   Last whole sign-off   After the bank        Bar
                        run                   testbench
======================= ===================== ===================== ====================
bank, all               29 of 30              30 of 30              26
bank, control           19 of 20              20 of 20              14
top, all                28 of 30              28 of 30              26
top, control            18 of 20              18 of 20              14
======================= ===================== ===================== ====================

The "after" figures come from ``signoff run signoff/bfc_bank.toml --only
bench,mutants`` and ``signoff run signoff/bfc_top.toml --only
bench,mutants`` on the RTL freeze, with the draw unchanged. The coverage
check of both levels gave the same figures as before: bank lines 100% and
branches 98.6%, top lines 99.8% and branches 99.4%.

Both bank survivors only show at the bank's own pins. Mutant 0 inverts bit 2
of the compare stage's valid bits (``rtl/bfc_bank.sv``, line 404), which
reaches ``rsp_mask`` alone, and mutant 98 holds the response register's
``rsp_valid`` high (``rtl/bfc_bank_merge.sv``, line 160). The top never reads
the mask and samples each bank's ``rsp_valid`` only where it expects an
answer. The bank testbench catches both in every run, the first at the first
INSERT and the second as soon as the opening reset has acted.

The four top survivors remain. We compared each one's results and exports
with those of the RTL over all ten runs with ``+trace``, with the mutant
applied to a copy of the RTL:

* Mutant 4 (``rtl/bfc_ring_regs.sv``, line 78) makes the ring side send its
  settings again in every handshake round trip while a flush runs. The
  settings it sends are those the core already holds, and a limit written
  meanwhile waits for at most one round trip of a few ``ring_clk`` cycles,
  well within its 32. The traces of all ten runs are the same as the
  RTL's. The interface now states when the settings are sent (section
  Register ring), but nothing at the ports shows a send of unchanged
  settings.
* Mutant 13 (``rtl/bfc_core_settings.sv``, line 48) lets the core take a
  flush request again in each cycle until it sees the flush running, so
  ``flush_start`` pulses in three cycles instead of one. The flush engine
  takes a start only while idle, and it has left idle after the first
  pulse. The resolver and the settings share one reset, so no pulse can
  meet an idle engine. The traces are the same as the RTL's.
* Mutant 99 (``rtl/bfc_resolver_transit.sv``, line 309) inverts bit 4 of
  the 5-bit hold counter where it is read. The counter only counts up from 0,
  keeps its count or returns to 0, and the inverted count reads 16, 1, 18, 3
  and so on, so it reads 15 after exactly 15 steps, as the true count does. The mutant is
  equivalent from reset. The prover did not decide it within its minute, so
  the check lists it as a survivor.
* Mutant 106 (``rtl/bfc_resolver_transit.sv``, line 575) lets an export move
  the rotation of the insert queue. That breaks the rule that the interface
  now states (section The table), but the turns of queued flows are not
  seen at the ports, and a record of a queued flow holds it back, so a
  bench cannot probe it. The mutant passes every run. In ``random`` a new
  flow met a full queue (status 6 instead of 2), and in ``limits`` two
  one-packet exports left in the other order. The interface allows both.

On the RTL of release 1.2 (whole runs on ``3e1d210`` and ``247a095``, both
grades) the draw gave the top 28 of 30 and 19 of 20, the bank 30 of 30 and
18 of 20. Mutant 106 of the top's draw now falls on other logic and is
caught. Mutants 4, 13 and 99 (now line 315) survive as above. The bank's
two survivors are new, both in the write buffer's rotating start
(``rtl/bfc_bank_write_buffer.sv``, lines 71 and 72): mutant 99 moves the
start only in cycles without a drain, and mutant 106 moves it whenever a
way has a choice. Both still rotate the start, so every slot of a way
still drained in turn under the benches' patterns of that time. They differ
from the RTL when the macros are read while a way has two or more dirty
slots. The start then moves past the chosen slot in each such cycle, so the
slot that drains at the next free cycle depends on how many busy cycles
came before it.

The buffer run's drain order case (section Bank testbench) was added for
these two. We applied each mutant to a copy of the RTL outside the
repository and ran the bank testbench on it with the same runs as ``make
bench-bank``. Random (seeds 1 to 3) and fill pass on both mutants, and
buffer fails on both with 36 errors, nine in each way. The two mutants drain
the same buckets in the same order in this case, and both logs begin:

.. code-block:: text

   BENCH ERROR cycle 2005: drain order, way 0: the free cycle before cycle 1634 drained bucket 233, slot taken in round 2, ahead of bucket 226, slot taken in round 0
   BENCH ERROR cycle 2005: drain order, way 0: the free cycle before cycle 1712 drained bucket 236, slot taken in round 5, ahead of bucket 228, slot taken in round 0
   BENCH ERROR cycle 2005: drain order, way 0: the free cycle before cycle 1781 drained bucket 240, slot taken in round 9, ahead of bucket 229, slot taken in round 0

Bucket 229 kept its slot through all 16 rounds, while nine buckets that took
theirs later drained ahead of it. The buffer run with seeds 1 to 8 also
passed on the RTL and failed on both copies. In the four-state simulator
(seed 1) it passed on the RTL and failed on both copies with the same 36
errors, their cycle numbers one higher.

The sign-off mutants check mutates the elaborated design, in which the loop
over the ways is unrolled, and its mutants 99 and 106 change the copy of
way 2 alone. The case's first version tested way 0 only, and ``signoff run
signoff/bfc_bank.toml --only mutants`` still listed both as survivors. With
every way tested, the same command caught 30 of 30 mutants in the bank and
20 of 20 in its control logic. Both mutants now fail the buffer run, with
nine errors in way 2 each, the first reading:

.. code-block:: text

   BENCH ERROR cycle 2843: drain order, way 2: the free cycle before cycle 2472 drained bucket 233, slot taken in round 2, ahead of bucket 226, slot taken in round 0

On the RTL all five bank runs pass. In the bank's whole runs of ``make
signoff`` on ``295044b``, at both grades, the check gave 30 of 30 and 20 of
20, and 96.7% and 85.0% by the main bench alone, which is what binds at a
release.

On the RTL of release 1.3 (``9609f3a``) the top's draw gave 28 of 30 and 19
of 20 in CI's function check and in the top's whole runs at both grades.
Mutants 4, 13 and 99 survive as above, mutant 99 now at line 322, where the
hold counter also keeps its count in cycles that rule 2 does not hold. The
bank's RTL did not change, and its whole runs gave 30 of 30 and 20 of 20
again at both grades.

Not checked
-----------

* Which way a walk displaces, the rotation in which queued flows are
  served, the export order of different flows, and when within its window a
  new limit applies.
* When the ring side sends the settings to the core, beyond the limit
  windows. A send of unchanged settings is not seen at the ports.
* In the bank testbench, busy and unmerged answers while the write buffer's
  slots are not known (about nine in ten responses of the random run), and
  the cases listed above in which the model accepts either outcome.
* The write buffer's drain order beyond the buffer run's directed case,
  which has one way at a time holding every slot and no slot free before
  each drain. Drains with free slots or of several ways in one free cycle
  are not judged, and neither is where a way's turn starts, since that
  follows from which free slot a merge takes. Nor is it checked that a slot
  written in one cycle can drain only from the next but one.
* ``scan_out`` of the bank, which its layout stitches.
* Whether a record that got status 5 found the buffer full, except in the
  directed case of the workload's second part, and whether ``INSERTS`` and ``KICKS`` have
  their exact values. Only the bounds above are checked.
* Which bank's buffer a status 5 met, because its location fields are 0.
* The split of status 6 between ``UNMERGED_QUEUE`` and ``UNMERGED_FLUSH``
  near the start and end of a flush, and counter values read during
  traffic.
* ``STATUS`` bit 0 during a flush, and a write of 0 to ``FLUSH`` while one
  runs.
* ``scan_out`` and scan shift, which the layout stitches.
* A new flow whose walk is starved because its bank is read in every cycle.
  The specification bounds no wait for that case. In the RTL the insert
  queue then stops taking new flows for other banks until traffic pauses.
* The bounds of the cases added for release 1.2 (a flush within 20,000
  cycles, a walk's entry within 60 cycles of ``exp_ready`` rising, an insert
  within eight free cycles) were set from the repaired RTL, because the
  interface states none for these cases. A slower design that still meets
  the interface could fail them.
* In the two flushes under a record in every cycle, drops are required
  because the collector takes one entry a cycle against one record
  exported alone a cycle plus the flush's exports. That is arithmetic, not
  a rule of the interface.
* The queued-flow cases set the new flow's arrival at each of eight offsets
  against the pattern of free cycles, but not the pattern's phase against
  the design's rotation, so a lock at another modulus could slip through.
* The walk case's failure message reads ``KICKS`` and ``WALK_EXPORTS`` over
  the ring, which can lag by up to 1 us. The pass itself is taken at the
  export port.
* The bounds of the cases added for release 1.3 (a new flow hits 1,800
  cycles after it arrived, or at its 40th record, and a walk under busy
  banks has made its eight kicks by cycle 2,800) were taken from the cases
  as they were reported, not from the interface, which states none.
* The walk under busy banks reads ``KICKS`` and ``WALK_EXPORTS`` over the
  ring during traffic, from cycle 2,800, with up to 1 us of lag. The walk
  ends near cycle 700, so the lag is covered, but a walk that ended between
  cycles 1,450 and 2,800 could be read as not ended.
* Two or more queued flows whose blocks of eight kept cycles alternate can
  hold one of them back for as long as the traffic lasts, where its bank is
  free only in the other flows' blocks and theirs never is. The interface
  allows it (another transit entry has the turn), and no case drives it.
