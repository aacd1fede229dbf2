Protocol models
===============

The resolver's transit set and the bank pipeline were model-checked with
rumur before their RTL was written. ``make -f protocol/model.mk model`` builds
each model, compiles its C with ``-O2 -mcx16`` and runs it with two threads.
The target fails on any error, and each run is cut off after five minutes.
The same target builds the broken variants and requires each of them to fail
on a property.

Both models check the same four properties:

* ownership: a flow has at most one live copy, in a bank way, a transit slot
  or a swap victim on its way back;
* data: for every flow, the packets held in the table, the transit set and
  the messages, plus those exported and those dropped, equal the records sent;
* order: each merged result reports exactly one packet more than the flow's
  previous result, and a new or restarted life starts at one;
* deadlock: rumur's stuck check, and a counter of steps taken after the last
  record while the transit set is not empty, which must stay below a bound.

Message model
-------------

``protocol/bfc_messages.m`` treats every operation as one message. The banks
execute messages atomically in crossbar order and answer in the same order,
and the resolver then applies rules 1 to 5 of the architecture plan. A response
that the transit slot or the flow's location does not expect is an error.
Busy and a missing write buffer slot are free choices of the bank while
records still arrive. The 16-cycle hold of the walk is a free choice that is
enabled while a lookup of the carried flow is in flight.

============================ =====
Size                         Value
============================ =====
flows                        3
banks per table              1
buckets per bank, ways       1, 1
insert queue                 1
messages in flight           3
export FIFO                  2
packet limit                 2
kicks per walk               2
records per run              5
flushes per run              1
============================ =====

It leaves out the write buffer itself, the timing of rule 2 (any lookup in
flight blocks), byte counts and timestamps, and more than one bucket per
table. A ring reset and a core reset are not modelled.

Pipeline model
--------------

``protocol/bfc_pipeline.m`` is one clock edge per rule. It has the crossbar
register, the bank input, the SRAM read, the read register, compare with
forwarding, merge with its bypass, the response register and the response
crossbar register, and the resolver deciding on the last. One bank of one
table is modelled, with the valid flops, the SRAM words and the write buffer.
Records, the restart grant and one eviction at any time are free inputs.
The constant ``FAULT`` selects the planned bank (0), a bank without
forwarding from the merge stage (1), or a bank that frees a drained slot at
once (2).

============================ ======================
Size                         Value
============================ ======================
flows                        2
buckets, ways                1, 1 (also run with 2)
write buffer slots           1 (also run with 2)
insert queue                 1
packet limit                 2
records per run              4
evictions per run            1
============================ ======================

It leaves out table B, so a swap victim is exported at once and the walk is
not modelled here. Export space is unlimited in this model.

Decisions
---------

These points are not fixed by the architecture plan or the interface, and
the models assume them. They belong in the specification.

#. A lookup carries the restart grant, and the grant reserves one export
   FIFO entry from the crossbar until the resolver's decision. A restart of a
   transit copy uses the same grant.
#. Every export other than a restart's old entry sees the FIFO as full when
   its free entries are all reserved. An unmerged record is then dropped, and
   a walk or flush export waits.
#. An EVICT enters the crossbar only with an export entry reserved for it,
   because its response cannot wait.
#. A flush first stops INSERT and SWAP, exports every transit entry without
   an operation in flight, and waits for the last resolver response. Only
   then does it issue the EVICTs. Lookups carry on throughout.
#. A swap victim that returns during a flush becomes the carried entry,
   marked for export, and waits there for export space.
#. A queue entry tries INSERT in table A, then in table B, then waits for
   the walk engine. The first SWAP goes to table A. Every SWAP that returns a
   victim is one kick, and the victim goes to its other table. A busy answer
   repeats the same operation.
#. A carried entry that leaves the walk by the hold exit starts again in the
   insert queue with table A.
#. Compare reads the valid flops of its bucket in the compare cycle, not
   with the SRAM read, so only the operation one cycle ahead needs valid
   forwarding.
#. A merge into a way whose slot is draining or retiring writes that slot
   and makes it dirty again. It never takes a second slot for the same way.
#. A retiring slot counts as taken, for the busy check and for allocation.
   It frees after the single compare that read before its drain.
#. An EVICT frees the write buffer slot of its way.
#. The busy check at the bank input counts the free slots after this edge's
   merge, less one for every LOOKUP and every non-busy INSERT or SWAP in the
   three stages ahead.
#. The rule 2 window includes the response crossbar register. An operation
   takes the transit copy as the resolver's decision of the same edge left
   it.

Runs
----

These are the results of the last ``make -f protocol/model.mk model`` on the
development machine.

=========================== ========= ====== ====================================
Model                       States    Time   Result
=========================== ========= ====== ====================================
messages                    4,865,296 50 s   no error
messages, rule 2 off        6,038     0 s    data invariant fails
pipeline                    510,217   4 s    no error
pipeline, 2 ways, 2 slots   737,004   6 s    no error (run by hand)
pipeline, ``FAULT`` 1       4,526     0 s    ownership invariant fails
pipeline, ``FAULT`` 2       44,738    0 s    data invariant fails
=========================== ========= ====== ====================================

Counterexamples and bench tests
-------------------------------

No counterexample was found in the planned configuration. Each broken
variant gives one, and each is a directed test at the ports of ``bfc_top``.

* Rule 2 off. An INSERT of flow K leaves while a lookup of K is in flight,
  and the lookup's merge into the transit copy is lost. Test: a new flow K,
  then a record of K in each of the next 1 to 8 cycles in separate runs,
  then a flush. Expect byte counts rising by each record's length and one
  flush export of K holding every packet.
* ``FAULT`` 1. A lookup one cycle behind the INSERT of its flow misses, and
  the flow is queued and inserted a second time. Test: a new flow K, idle
  cycles until the INSERT has left, and a record of K timed to reach the
  bank one cycle behind it (repeat for two and three cycles). Expect status
  hit with twice the length, and one flush export of K with two packets.
* ``FAULT`` 2. A lookup reads the SRAM in the cycle before the slot of an
  INSERT drains, compares after the drain and merges into the stale word.
  Test: as above, with the second record timed one cycle later. Expect
  status hit with twice the length and a flush export of two packets.
