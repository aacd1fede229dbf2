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

Review of the 1.45 GHz clock plan
---------------------------------

The plan of the 1.45 GHz grade's clock distribution
(1.45 GHz grade: clock plan) was reviewed before it was built by reviewers who
had no part in it, working cases through the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The leaf gates' slew was judged at TT (about 45 ps for an ICGx2 with
       16 flops and 20 um of wire, under 60 ps), although clock slew must
       meet its limit at every corner and the slow corner is the worst.
       Scaled by the bank's SS to TT ratio (263.9 / 193.9) it is about
       61 ps, and the kit's tables give about 64 ps, on about 450 copies.
     - serious
     - A copy drives at most 12 registers, for about 53 ps at SS (est.) and
       about 600 copies. It keeps the gate's cell (ICGx2), because a copy of
       another cell would no longer fold onto its gate. The pass mark is
       60 ps at SS, TT and FF.
     - Run: ``make signoff GRADE=1450`` on ``30bcc72``. Copies of at most 12
       registers, in SLVT ICGx2 with their gate (1.45 GHz grade: closure runs,
       g-t4), fold onto their gate in the top's equivalence step. The registers'
       clock pins, the copies' outputs included, stay under 50 ps at SS; the
       copies' own CLK pins, on the tree builder's leaves, reach 65.5 ps at
       SS (375 over 60 ps, against 17 tree pins over 60 ps and 64.1 ps at
       most at 1.35 GHz). Sign-off's clocks check, which judges clock slew at
       typical, passed. The 60 ps mark at SS is missed on the copies' inputs.
   * - 29
     - The inner bank pins had the outer arms' three levels on 92 um of wire
       instead of 261 um, yet all eight pins were given 266 ps. At about
       25 ps a BUFx24 and 0.2 ps/um the inner arms reach about 233 ps, 33 ps
       early in four of the eight placements, more than the 10 ps trim can
       take up, so setup from the top into the inner banks would lose it.
     - serious
     - Each inner arm starts with one padding BUFx24 beside C and reaches
       about 258 ps (est.), listed in the level table. The pin driver's trim
       takes up the last 8 ps.
     - Not built: the grade kept the tree builder's tree, which balances each
       bank pin against the bank's views (runs/grade_1450_closure.rst, What was
       not built). Bank pins reach 251.9 to 279.3 ps at SS against a top
       register mean of 508.9 ps and a bank insertion of 267.6 ps; setup into
       the banks is judged by flat timing of that build.
   * - 30
     - The middle edge site (x 517.6 to 537.6 um, 166 um from C) taps the
       east row gap arm after two of its four stages of about 43.75 ps. Its
       registers would see about 240 + 87.5 + 115 = 443 ps instead of
       530 ps, and the tree builder below the tap cannot add 87 ps, which
       breaks the top's 40 ps skew budget.
     - serious
     - The site's tap gets three padding BUFx24 shared by all its branches,
       about 75 ps at 25 ps a stage (est.), and the last of them is sized
       down until the site's mean is within 10 ps of the top's. Two padding
       stages with little wire would add only about 50 ps.
     - Not built, as row 29. The top's registers span 474.3 to 534.4 ps at SS
       in the grade's final stage, and sign-off's port skew and clocks checks
       judge the registers on port paths.
   * - 31
     - One trunk buffer fed all four pair buffers, so a single tap gave every
       pair the same offset, and way 0's 36 ps capped all of them, leaving
       the worst ``wd_in`` end (-26.9 ps) at +9.1 ps. The tap nets lie one
       register tree stage (35 to 45 ps) apart, so way 0's window could hold
       no net, and a walk by arrival alone could take a net below a slot's
       clock gate and stop the SRAM clock while that slot is idle.
     - serious
     - One feed buffer and one tap a pair, on the latest net that does not
       pass the pair's target, with the pair buffer sized to bring the
       arrival within 3 ps under it. The walk follows the write buffer
       registers' clock path and stops at the first clock gate, and the
       stage stops if a tap lies below a gate.
     - Partly built: each pair gets padding buffers of its own in front of its
       pair buffer on the existing trunk, not a tap on a deeper net, so no
       SRAM clock can stand below a clock gate. Run: ``make signoff
       GRADE=1450``; the bank's clock tree log gives each way's offset at SS
       (40.5, 25.6, 25.4 and 40.3 ps) and its SRAM clock at FF.
   * - 32
     - Way 0's offset had a window 0.7 ps wide (at least 35.3 ps for +10 ps
       of setup from -25.3 ps, at most 36.0 ps for 10 ps of hold from
       31.1 ps), and the plan did not say on which wires h is read. Read on
       placement wires, about 6.5 ps high, h gives 45 ps, 4.7 ps of extracted
       hold and -0.3 ps in flat timing, and the +10.7 ps of setup rests on
       the typical-only SRAM setup at SS.
     - serious
     - d = min(45 ps, (h - 15 ps) / 0.586) with h the release build's
       extracted figure, so way 0 gets 27.5 ps and reaches +2.2 ps. Its SRAM
       input paths left under +10 ps, ``wd_in`` (-24.2 ps) as well as
       ``addr_in``, ``ce_in`` and ``we_in``, get two SLVT swaps each for
       about +14 ps (est.). The 10 ps floor is for extracted wires only, the
       clock tree stage stops at 15 ps on its own wires, and the SRAM
       figures are marked as resting on the typical view.
     - Run: ``make signoff GRADE=1450`` on ``30bcc72``. The offsets are settings
       of 35, 30, 25 and 30 ps, chosen from the grade's first run, where the
       SRAM inputs kept 35.7 to 51.4 ps of hold at FF. On the final extracted
       wires the worst SRAM input keeps +8.3 ps of setup at SS and every SRAM
       input at least 24.0 ps of hold at FF; the bank's sign-off passed with
       +15.6 ps of setup and +18.4 ps of hold. Flat timing passed on the back
       end's parasitics of run g-t5 (+7.3 ps setup, +4.1 ps hold) and had not
       yet run on ``30bcc72``'s build. The SRAM
       figures rest on the typical-only view.
   * - 33
     - Rule 2 checked the chosen pin against the end's worst setup path
       only, so a 24 ps hold buffer at a pin on a second path of +12 ps,
       perhaps to another end, would leave that path at -12 ps. Rule 4 kept
       a buffer whose removal leaves less than 15 ps, so an end with 37 ps
       of hold through an 89 ps buffer (52 ps at FF) keeps it and still
       fails setup.
     - serious
     - Rule 2 takes a pin only where the worst setup slack of all paths
       through it stays at or above the margin plus the delay. Rule 4 takes
       such a buffer off all the same and puts its hold back on the short
       branch under rule 2 (30 ps at FF in the example).
     - Run: the top's ECO in ``make signoff GRADE=1450``: hold buffers taken
       off failing paths (700) and 226 hold buffers put on short branches,
       each at a pin whose worst setup slack over all its paths keeps 32 ps.
       The bank's stages use the guard of rule 1 only. Sign-off setup passed
       at both levels.
   * - 34
     - Only the top's IR drop was checked (1.70% x 1.074 = 1.83% against
       2%), although the drops of the two levels add. Each SRAM rises from 3
       to 3.22 mW at one access per clock (24 to 25.8 mW a bank), so a bank
       figure above 93.1% of its share fails, and the 7.4% leaves out the
       SLVT leakage (bank 10.3% to about 16%, top 17.1% up to 25%) and 345
       more gate copies (495 with the fix of row 28).
     - serious
     - The power and IR runs of both levels are made at 1450 on the grade's
       netlists, leakage included, with at least 3.22 mW a macro in the
       bank. Each level must keep its share and the two added 3% (0.71%,
       1.83% and 2.55% est. on the clock alone).
     - Run: ``make signoff GRADE=1450`` on ``30bcc72``, power and IR of
       both levels on the grade's netlists with leakage, each SRAM at one
       access per clock. Bank: 0.72% (5.06 mV) of its 1%, 38.83 mW. Top:
       2.0071% on VSS (14.1 mV, in the hub) against its 2%, so the grade's
       ir check fails at the top and stands in ``signoff/pending``; the two
       added give 2.73% of 3%. An earlier run of the grade (``d680d1c``)
       dropped 2.26% in the west edge site, where clock buffers on the
       record input's registers stood; ``30bcc72`` keeps those buffers to
       the export port.
   * - 35
     - The resolver end's +18 ps assumed that its skew stays at -1.2 ps,
       but the budgets allow 10 ps of band means and 25 ps within a band
       tree between opposite halves, which would leave it at about -17 ps.
       SLVT leaves little to fall back on, since 89.6% of the cells on the
       top's failing paths are SLVT already.
     - serious
     - The resolver groups are a balance target of their own. The stage
       trims the leaf buffers of their launch and capture registers until
       no capture register sees ``clk`` more than 8 ps before its launch at
       SS, which keeps the worst end at about +11 ps (est.).
     - Not built, as row 29: the resolver groups are not balanced on their
       own. At 689.7 ps their ends pass without it; the worst resolver end in
       the grade's final stage is above +15 ps at SS.
   * - 36
     - Two fixes fell short of the +10 ps aim. Two SLVT swaps a path left
       ``cmp_base`` at -11.5 + 12 = +0.5 ps, and a 12 ps clock buffer left
       ``exp_ready`` to ``read_pointer`` at +5.9 ps.
     - minor
     - Four swaps a path on ``cmp_base`` and ``read_mask`` (+12.5 ps, est.).
       A 16 ps buffer (9.4 ps at FF) on the ``read_pointer`` register gives
       +9.9 ps of setup and leaves 18.8 ps of hold, above 15 ps.
     - Run: ``make signoff GRADE=1450`` on ``30bcc72``. In the bank's final stage the worst
       ``cmp_base`` end keeps +26.0 ps and ``read_mask`` +34.7 ps at SS,
       after the route stage's repair with SLVT swaps. At the top
       ``read_pointer`` keeps +17.9 ps of setup at SS behind its port clock
       buffers; the export port's worst end is ``count[1]`` at +10.9 ps.
   * - 37
     - The enable skew was taken as -50 ps, where the level table puts the
       gate's clock pin at 475 ps and its launch register at 530 ps. The
       gain is then 53.4 ps instead of 58 ps, and the worst enable reaches
       about +47 ps instead of +50 ps.
     - minor
     - The plan now gives 55 ps, +53.4 ps and about +47 ps (est.). That is
       still above the +20 ps pass mark, so nothing else changes.
     - Run: ``make signoff GRADE=1450`` on ``30bcc72``. In the top's final stage the worst
       enables keep +22.2 ps (transit slots), +39.0 ps (export FIFO entries),
       +23.8 ps (export port output) and +24.4 ps (FIFO stage) at SS, with
       SLVT gates; the estimate of +47 ps was not reached.
   * - 38
     - 689.7 ps is 1449.9 MHz, slightly under 1.45 GHz, and 689.6 ps
       (0.6896 ns in the limits) was proposed.
     - minor
     - None. The grade's period is the specification's limit, 0.6897 ns in
       the locked limits, which the project cannot change, so the plan
       keeps 689.7 ps.
     - Run: ``make signoff GRADE=1450`` on ``30bcc72``. Sign-off's clocks
       check passed at both levels with the constraints at 689.7 ps and the
       locked limits of 0.6897 ns, which stay as locked.

The rows above name the runs that covered them, all with the grade's own
top pins. Since ``5fb0ee4`` the grade's top draws the 1.35 GHz grade's pin
plan, and three steps of the top's ECO were added after this review to
close it (1.45 GHz grade: closure runs, g-t11 to g-t17): clock gate copies
whose enables still miss after the setup repair are clocked later by one
or two BUFx2 at their clock pins, hold is repaired a second time on the
routed extraction, and an end still under zero gets one SLVT buffer on its
short branch that keeps 5 ps of setup, under the hold repair's 10 ps
guard (1.45 GHz grade: clock plan, Hold repair, rule 1). In the final
stage of ``67a33a0`` every gate enable passes at SS (the export port's
output gates at +5.0 ps the closest), the worst setup end is the export
port's ``transferred`` at +3.6 ps and the worst hold end +5.1 ps at FF. The
row gap's M3 straps of that commit (1.45 GHz grade: closure runs, Static
drop at the top) are part of the power grid. These four additions were
reviewed only after they were built, in the section below.

Review of the steps added for the shared pins
---------------------------------------------

The three ECO steps and the row gap's straps were reviewed after the
build of ``67a33a0`` by a reviewer who had no part in them and read only
the requirements, the architecture plan, the grade's clock plan with its
As built, the closure runs g-t11 to g-t18 and the grade's limits. The
review was not made before the steps were built, as the requirements ask
for a change of the clocking. Two of its cases rest on readings of the plan
that the flow does not follow, and the rows say so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The 1.35 GHz grade was last shown equal to release 1.0.1 before the
       shared pin plan (``5fb0ee4``) and the four additions (``c70f071``,
       ``ccf3092``, ``67a33a0``). The row gap's straps stand at fixed
       coordinates, so a setting that leaked would draw them on the
       1.35 GHz top.
     - serious
     - None in the flow. Each addition is a grade setting in
       ``flow/common.tcl`` that is off at 1.35 GHz (no gate delay, no
       second hold round, no straps).
     - Run: ``make signoff`` of the 1.35 GHz grade on ``d3b43a7``, whose
       flow files are those of ``67a33a0``. Its final DEF and netlist of
       both levels equal release 1.0.1's byte for byte (bank ``final.def``
       ``37098e1e0059362b...``, top ``076dcda338adbf5d...``), as did a
       layout rebuild at ``c70f071``.
   * - 40
     - The short-branch buffer is triggered by hold read in the ECO's own
       timing. On ``c70f071`` the final stage read ``exp_ready`` to
       ``count[1]`` at +3.4 ps and sign-off at -0.34 ps, so an input end
       read between 0 and about 4 ps would get no buffer and could fail
       sign-off.
     - serious
     - None. The ECO's repairs, this step included, time the inputs on
       ``clk`` as if launched 15 ps ahead of the mean clock arrival at FF;
       only the final stage reads the constraints as they are. On
       ``67a33a0`` the step read ``count[1]`` at -12.7 ps, below sign-off's
       reading, and buffered it.
     - Run: ``make signoff GRADE=1450`` on ``67a33a0``: hold at FF +3.1 ps
       (func) and +3.3 ps (shift) at the top, flat +1.6 ps. The ECO log
       of that build lists the step's reading.
   * - 41
     - A gate copy is delayed while its registers keep 20 ps of setup per
       BUFx2, but each buffer costs them about 15.75 ps at SS with the
       derate, so an enable at +11 ps with registers at +20 ps would end at
       +25.3 and +4.3 ps, under the 12 ps margin.
     - minor
     - None. The step asks the registers behind the gate for the 12 ps
       margin plus 20 ps per buffer, so one buffer leaves them at least
       16 ps. The clock plan's As built now gives the rule in full.
     - Run: the ECO of ``67a33a0``: the 37 delayed copies (22 request
       gate copies of table 0, bank 3 and table 1, banks 2 and 3, one of
       them with two buffers, 10 transit slot and 5 export FIFO entry gate
       copies) had at least 106.1 ps of setup behind them. Sign-off setup
       at SS +7.7 ps.
   * - 42
     - The step checks the enable's hold but not hold into the registers
       behind a delayed gate, which lose about 9.5 ps at FF per buffer, on
       D pins in func and SI pins in shift. With two buffers that is 19 ps.
       Routed clock nets were also seen 5.5 ps later at FF than estimated
       (g-t15).
     - minor
     - None added. The registers' hold is left to the repairs after the
       step: the layout frees ``scan_en``, so both the D and the SI paths
       are repaired, once on the estimated wires and again on the routed
       extraction. The delayed copies' enables kept at least 134.0 ps of
       hold at FF.
     - Run: ``make signoff GRADE=1450`` on ``67a33a0``: hold at FF +3.1 ps
       in func and +3.3 ps in shift, flat timing +1.6 and +1.7 ps.
   * - 43
     - The closure record named the delayed gates as request and slot
       gates, while the clock plan also named export FIFO gates.
     - minor
     - The closure record's row g-t15 now lists the three kinds, with the
       count of each from the ECO log of ``67a33a0``.
     - The ECO log of ``67a33a0``, one line per delayed gate with its
       enable, launch and hold slacks.
   * - 44
     - The row gap's straps stand at x 8.262 and 8.334 um, fitted to one
       layout's worst point, while the requirements ask for a power grid
       that finds its objects by query. The worst point had moved between
       builds (x 9.3 um, then 8.154 um), and the top keeps 0.22% of its 2%.
     - minor
     - None in this release. The x is a grade setting, and a layout whose
       hot spot moves away from the pair will fail sign-off's ``ir`` check
       rather than pass unseen. Deriving the pair from the west edge site
       by query would move it, so it needs a whole run of its own.
     - Run: ``make signoff GRADE=1450`` on ``67a33a0``: VSS 1.7797%
       (12.5 mV at ``clkbuf_leaf_70_clk``) and VDD 1.7467% (12.2 mV) of
       the 0.7 V supply; the bank 0.72%, 2.50% together against 3%. Open.

The reviewer's remaining questions have answers in the runs. Both hold
rounds repair shift paths, because the layout leaves ``scan_en`` free.
Sign-off's ``clocks`` and ``electrical`` checks, which judge clock edges and
slew at every corner, passed on ``67a33a0`` with the 38 new buffers. The
port registers' spread from the mean (28.6 ps at most, bar 34.5 ps) is
sign-off's own reading with the delayed copies in. The drop shares are
percentages of the 0.7 V supply, which is what sign-off reports.

Faults found after release 1.1
------------------------------

Tests at the ports of ``bfc_top`` and a reading of the bank's budgets found
three faults of the RTL and one of the bank's constraints after release 1.1.
Each needed a new layout of both levels at both grades (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - With a record in every cycle and every record exporting, the export
       FIFO never reached the three free entries that a waiting EVICT or
       transit export needs, because every entry that the collector freed
       was reserved again by the next lookup. A flush under such traffic,
       and a walk whose last entry waited after ``exp_ready`` had been low,
       never ended.
     - serious
     - While a transit export or an EVICT waits, new restart grants and
       records exported alone leave two free entries to it.
     - Bench runs ``flush`` (two flushes under a record in every cycle,
       each ending within 20,000 cycles) and ``walks`` (the walk's entry
       transferred within 60 cycles of ``exp_ready`` rising); both failed
       on the RTL of release 1.1.
   * - 46
     - The transit candidate was always passed over in the next cycle, so a
       lone queued flow was tried every other cycle and several flows at a
       fixed period. With its bank free in one cycle of every two, four, six
       or eight, out of phase, the flow was never inserted.
     - serious
     - A candidate that lost its cycle to the bank's lookup keeps its turn
       for up to eight cycles in a row, and the rotation moves on only with
       a new candidate.
     - Bench run ``review`` (new flows at eight offsets against a free cycle
       in every 2, 4, 6 and 8, one and three flows); it failed on the RTL
       of release 1.1 at every odd offset.
   * - 47
     - The write buffer drained the lowest dirty slot of a way, so a slot
       merged again before every free cycle was drained every time and the
       way's other slots never were. A hot bank then answered every later
       INSERT busy and every new way unmerged.
     - serious
     - Each way drains the first dirty slot above the one it drained last.
     - Bench run ``review`` (a held flow and five queued flows must get in
       after the six slots drain) and the bank bench's ``buffer`` run; both
       failed on the RTL of release 1.1.
   * - 48
     - The bank's budgets gave requests 45% outside, responses 50% and each
       feedthrough 35% in and 35% out. On an outer bank's link the shares
       then added up to 126 ps over the period on the request and 89 ps
       over on the response at 1.35 GHz, and the layout closed only because
       the crossings and the hub used less than their shares.
     - minor
     - Budgets of 58% on requests, 25% and 44% on the request feedthrough
       and 52% and 20% on the response feedthrough, so that each outer link
       adds up to one period less the uncertainty (Integration notes, Port
       budgets).
     - Sign-off's ``sdc`` and ``slack`` checks of the bank at both grades
       on the builds of release 1.2 (SIGNOFF PASS ``bfc_bank`` and
       ``bfc_bank_1450`` at ``247a095``, Layout runs of release 1.2).

Faults found after release 1.2
------------------------------

Tests at the ports of ``bfc_top`` found two more faults of the resolver's
transit set after release 1.2. The repair of row 46 had mended the cases
that it was given but not their cause. Both faults change the top's RTL, so
the top was laid out again at both grades (release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - A transit candidate that was passed over, after eight kept cycles or
       at once under rule 2, had no turn in the next cycle even when no other
       entry could take it. A lone queued flow's turns then followed a fixed
       pattern against the traffic. With its bank free in one cycle of every
       nine, a flow that arrived just after a free cycle was never inserted,
       and a new flow that came every nine cycles in an idle block never hit.
       A walk's SWAP and a lone export were passed over in the same way.
     - serious
     - A candidate takes the turn again when no other entry can, and an
       entry whose window bits show that rule 2 holds it in the next cycle
       gets no turn, so a flow that keeps arriving takes no turns from one
       that could be inserted.
     - Bench run ``review``, case lone turns (one new flow at each of the
       eight phases of a free cycle in every nine, two or three flows under
       a free cycle in every 9 or 18, one beside a flow held by rule 2, and
       one every nine cycles in an idle block); it failed on the RTL of
       release 1.2.
   * - 50
     - The walk's 16-cycle hold counted every cycle in which the carried
       entry was ready and not issued, also when the bank's lookup or
       another entry took the cycle. Under a bank free less often than once
       in 16 cycles every walk ended by the hold and started over, so new
       flows whose two buckets were full never entered the table.
     - serious
     - The hold counts only cycles in which rule 2 holds the carried entry,
       and clears when the entry is issued.
     - Bench run ``review``, case walk under busy banks (a walk under a held
       flow's records in 63 cycles of every 64 must make eight kicks and one
       walk export while the traffic lasts); it failed on the RTL of release
       1.2.
