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

Found in layout and sign-off
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The bank's chains were stitched by location before the clock tree
       existed, so neighbours in a chain hung on different leaf buffers and
       hold repair buffered most shift hops (r09: 6,552 of 9,787 hold
       buffers fed SI pins).
     - minor
     - The chains are ordered again by leaf once the tree is built, keeping
       their ports, lengths and the flop next to each port.
     - Whole sign-off run on ``d112bee`` (runs/hold_repair.rst); scan shift
       through both bank chains.
   * - 21
     - Hold repair padded every end that met its margin narrowly as well as
       the ends that missed it, so its buffer count followed the number of
       ends in that band (1,573 and 4,630 in t22 and t23 for a change of
       strap width).
     - minor
     - Both levels repair only the ends under the margin.
     - Whole sign-off run on ``d112bee``.
   * - 22
     - Taken from the middle of the leaf order, a bank chain's first flop
       stood far from ``scan_in`` on an earlier leaf, so the bank view's
       setup at ``scan_in`` grew by 30 and 41 ps and the lockup latch's
       half-period path into the bank missed by 25 ps at SS.
     - serious
     - Each chain keeps the flop that the stitching put next to each port.
     - Bank trial in runs/hold_repair.rst; whole sign-off run on
       ``d112bee``.
   * - 23
     - Lockup latches moved onto clock nets far from them had 69.2 ps of
       clock slew against the limit of 60 (sign-off of ``8314280``).
     - serious
     - A latch moves only as far as shares the two half periods evenly, and
       reaches a net more than 30 um away through a buffer of its own.
     - Clocks check of the whole sign-off run on ``d112bee``.
   * - 24
     - The top's clock gates for the transit slots, the export FIFO and the
       resolver stages drove registers over the hub column's 300 um, so
       each gate stood about 230 ps ahead of its registers and its enable
       was the worst setup end (+4.2 ps at sign-off in a trial).
     - serious
     - Such a gate is copied, one copy for each 80 um band of its
       registers, before the tree is built.
     - Slack and equivalence checks of the whole sign-off run on
       ``d112bee``.
   * - 25
     - Sign-off places input budgets on a register that can stand 13 ps
       ahead of the mean clock arrival at FF, so an input's hold that the
       flow read at +5.4 ps was -2e-6 ns at sign-off (``exp_ready``).
     - serious
     - The top's ECO repairs the inputs' hold as if launched 15 ps ahead of
       the mean at FF.
     - Slack check of the whole sign-off run on ``d112bee``.
   * - 26
     - The top's stream-out copied the bank's GDS tree whole, so every
       standard cell was defined twice in the top GDS (names ending in
       ``$1``).
     - minor
     - The stream-out resolves the bank's child cells by name to the cells
       already present.
     - DRC and LVS of the whole sign-off run on ``d112bee``; the hand-off's
       cell-name check.
   * - 27
     - The project's equivalence proof of the top's final netlist ended
       without an answer (811 s on ``d112bee``), because the proof tool lets
       each copy of a clock gate power up apart from its gate. A netlist of
       42 cells with one gate copied ends the same way
       (``make equiv-gate-copy-case``).
     - serious
     - The RTL is proved against the netlist with each copy folded onto its
       gate, and an open tool proves by induction that every copy gives its
       gate's output (``runs/equivalence_copies.rst``).
     - ``make equiv-final-top`` in the whole sign-off run of release 1.0.1;
       the copy case; two wrong netlists that fail the step.
