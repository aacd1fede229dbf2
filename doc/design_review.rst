Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it, working concrete cases through the requirements and the plan. A second
review of the plan followed, and writing the specification and the protocol
models found a few more cases. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument (doc/verification.rst).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lookup one cycle behind an INSERT, SWAP or EVICT in the same bank
       compared stale keys, so a new flow's next record missed and the flow
       was inserted twice.
     - serious
     - The compare stage takes key, valid bit and data from the operation in
       the merge stage first, then the write buffer, then the SRAM word.
     - Pipeline model with ``FAULT`` 1 fails and the planned bank passes;
       bench runs ``review`` (lookups 1 to 12 cycles behind an INSERT) and
       ``flows``.
   * - 2
     - A write buffer slot that drained between a read and its compare lost
       a merge.
     - serious
     - A drained slot stays visible until every read issued before its drain
       has passed the compare stage.
     - Pipeline model with ``FAULT`` 2 fails and the planned bank passes;
       bench run ``review``.
   * - 3
     - An active victim held the only walk engine for good, the insert queue
       filled and every later new flow was exported unmerged.
     - serious
     - A carried entry held 16 cycles ends the walk and returns to the
       insert queue, or is exported. The bank prefers victims that hold no
       buffer slot.
     - Bench run ``walks``.
   * - 4
     - The flags had no storage, so merges never updated them.
     - serious
     - The key macro holds the key and the flags, a merge that changes the
       flags writes both macros, and a buffer slot holds the whole way.
     - Bench runs ``flows`` and ``flush`` (flags read back by flush).
   * - 5
     - A saturation export that met a full export FIFO dropped the whole
       entry.
     - serious
     - The bank restarts an entry only with a restart grant, given while
       export space is reserved. Otherwise the record goes out unmerged.
     - Bench run ``limits`` (limit reached with ``exp_ready`` low), and the
       conservation check of every run that flushes.
   * - 6
     - A resolver operation had no outcome for a full write buffer, so a
       SWAP could lose its carried entry.
     - serious
     - INSERT and SWAP answer busy when no slot is free, and the entry stays
       in transit.
     - Message model (busy is a free choice there); bench runs ``limits``
       and ``review`` (a hot bank with a full buffer while inserts and a
       walk target it).
   * - 7
     - A ring write around a core reset was accepted but never applied.
     - serious
     - The ring-side registers are the master copy, the core reloads them
       each time it leaves reset, and a flush waits for the core.
     - Bench run ``resets``.
   * - 8
     - A strip at the wrong cut could not carry the links at the hub.
     - serious
     - A hub column at the middle, with the outer banks' links fed through
       the inner banks.
     - Placement and global route of the top (doc/floorplan_top.rst).
   * - 9
     - The wiring strip was a channel far wider than 12 um.
     - serious
     - A 12 um row gap that holds only repeaters and edge registers, and
       8 um channels between columns.
     - The top's floorplan check (``scripts/check_floorplan_top.py``).
   * - 10
     - The record feed and the export crossed half the die in one stage
       over a 300 um budget.
     - minor
     - The link budget states the real lengths, and the export's output
       registers and skid buffer sit at the east edge.
     - Placed timing of the top at the slow corner.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A new flow that sends a record every cycle stays in the insert queue
       for good, and only bank merges checked the packet limit, so its count
       would wrap after 2^24 records.
     - serious
     - The packet limit applies to transit copies as to table entries, with
       the same grant (statuses 4 and 7).
     - Bench runs ``limits`` and ``review`` (a flow held in the queue past a
       small limit).
   * - 12
     - Retried busy operations took every free SRAM cycle of a hot bank, so
       its full write buffer never drained.
     - serious
     - A bank answers INSERT and SWAP busy at its input, without reading the
       macros, and drains in that cycle.
     - Bench run ``limits`` (one bank hit every other cycle while inserts
       target it, then traffic stops and the inserts must complete).
   * - 13
     - A flush missed an entry that a walk moved into a bucket that the
       flush had already passed.
     - serious
     - A flush stops INSERT and SWAP, exports the transit set and waits for
       operations in flight before it evicts. New flows are not inserted
       while it runs.
     - Message model (flush with a live walk); bench run ``flush``.
   * - 14
     - After a ring-only reset the core kept a setting that the master
       register no longer held.
     - serious
     - The core reloads every setting whenever either side leaves reset.
     - Bench run ``resets``.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - An EVICT answer could meet a full export FIFO, and a response cannot
       wait in the bank.
     - serious
     - An EVICT enters the crossbar only with an export entry reserved for
       its answer.
     - Message model; bench run ``flush`` with ``exp_ready`` held low.
   * - 16
     - An EVICT of a way whose write buffer slot was still live left the
       slot in place, and forwarding then made the way look valid again.
     - serious
     - An EVICT frees the slot of its way.
     - Pipeline model (evictions are a free input there); bench run
       ``flush``.
   * - 17
     - The result codes of the plan had no outcome for a saturation
       restart, so the byte count after a restart could not be told from a
       merge.
     - minor
     - Statuses 3 and 4 report a restart in the table and in transit.
     - Bench run ``limits``.

Found by the mutants check
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The interface left the order of queued flows to the design, so a
       change that let exports move the queue's rotation broke no stated
       rule.
     - minor
     - The interface states the rotation: queued flows take turns, and
       exports and the walk's SWAPs never move it.
     - Not seen at the ports (doc/verification.rst, section Mutants).
   * - 19
     - The interface did not say when the ring side sends the settings, so
       sends of unchanged settings during a flush broke no stated rule.
     - minor
     - The interface lists the times at which the settings are sent.
     - Limit windows of every run. A send of unchanged settings is not seen
       at the ports.
