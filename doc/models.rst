Protocol models
===============

We checked the snoop filter's ordering rules with two Murphi models before writing the RTL. The
message model covers the agents and their channels. The pipeline model covers one bank, cycle by
cycle. A third model, the turn model, covers the bank grant, the table turn of release 1.2 and the
device pipe's re-check of release 1.3.1 with two banks. All three run with ``make model``, which
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads
with a limit of 300 seconds. ``make model-bad`` builds variants that each break one rule, and
passes only when every variant fails. A run that times out, crashes or prints no summary fails
both targets. Neither target runs in CI.

Message model
-------------

The model contains the host, the filter, the device cache, the DMA engine and the translation
cache, at the smallest size at which requests collide:

- two lines in one set of one way, so every second allocation has a victim;
- one DMA id, on the first line, an outstanding back-invalidate table of one entry and its issue
  queue;
- a snoop queue of one entry, the arbiter's S1 slot, a device request queue of three entries and a
  response queue of one entry;
- one page, holding both lines, for the walker;
- the core reset, offered once from any state.

A filter lookup is one atomic step, with every hazard and credit check of S1. The serialized pipe
is in order, so a lookup held at S1 holds the snoops and walker lookups behind it. A message that
the receiving state does not expect fails an assertion, and an allocation that finds its line
tracked is such a message. The device cache drops a line that it holds or is filling when it
accepts a back-invalidate of it, and then owes an eviction of the line, which it sends before it
allocates the line again. The channels are modelled as follows.

.. list-table::
   :header-rows: 1

   * - channel
     - ordering
   * - H2D snoops into the snoop queue
     - FIFO
   * - D2H responses
     - FIFO, the head leaves when its rule allows
   * - device requests (allocations and evictions)
     - FIFO
   * - back-invalidates, issue queue to ``dc_binv``
     - FIFO, one on the port at a time, accepted whenever the device chooses (``dc_binv_ready`` may stay low)
   * - ``dc_ack``
     - by id, in any order and after any delay
   * - ``dma_req``, ``dma_done``, ``ats_inv``, ``ats_cpl``
     - one outstanding request each

The checks are these:

- the directory covers the device cache (every line that the device holds, or has had its
  allocation accepted for, is in a valid way, in the outstanding table or in the device request
  queue);
- the host never receives, and the filter never queues, an RspI while the device can hit the line;
- a snoop that misses never finds the device holding the line (a snoop sees every allocation
  accepted before it);
- an allocation never finds its line tracked;
- a registered DMA keeps its line in the device until ``dma_done``;
- ``ats_cpl`` leaves only when no line held at ``ats_inv`` is still cached;
- Murphi's deadlock check, and three liveness properties (from every state a state is reachable
  where no snoop is open, where the DMA is idle and where no page invalidation is open).

The liveness properties are checked on the half of the state space that follows the reset, which
is the whole behaviour without a reset.

The model leaves out the back-pointer compare of the walker (every tracked line of the page is
invalidated), the SnpCur and SnpData paths of a set with two ways, the E and S choice of the
device (every allocation asks for E), the parity and reserved-state errors, and APB. A table of two
entries ran past five minutes, so we cut it to one. The device request queue has three entries,
because a line that the device drops must be evicted before it is allocated again, and the
``dma_done`` deadlock below then needs an allocation, an eviction and a second allocation queued
together. To keep that size within five minutes the DMA engine registers only the first line. The
two lines are alike for the DMA, and only the walker's order tells them apart.

Pipeline model
--------------

The model contains one bank with one set of two ways and three lines, the serialized pipe (S0 to
S4) and the device pipe (issue stage, read, compare, decide), one step per clock edge. It contains
the write buffer of two entries with bypass, the tag and back-pointer words of both ways, the
pseudo-LRU bit, the conflict queue with one DMA id on one line, the outstanding table of one entry
with its issue queue, a response queue of one entry, the device's bank wait counter and the table
turn flop. In each cycle the host offers at most one event (a SnpInv or SnpData, or taking a
response) and the device side offers at most one (an allocation or eviction, accepting or
acknowledging a back-invalidate, ``dma_req`` or ``dma_done``). The pseudo-LRU bit is cleared while
the set has a free way, because it is read only in a full set and the allocation that fills the set
writes it. This keeps the state space small and changes no behaviour.

The table turn follows the RTL's grant as far as one bank allows. The turn flop is clear after
reset. It is set when a SnpInv at S1 takes a table entry while an allocation is at the issue stage,
and cleared when an allocation takes an entry, the clear first. While the flop is set and the
allocation at the issue stage waits on nothing of its own line, a SnpInv at S1 takes no entry.
Otherwise a SnpInv and an allocation that are both ready while fewer than two entries are free
contest the last entry, and the SnpInv wins, as it does in the RTL when the two lookups use
different banks. In the RTL an allocation also takes its own bank when it has waited its cycles
there. The model leaves that grant out of a table contest. With one bank the wait counter reaches
its threshold before a taken entry can free, so the aging would give the allocation the entry and
hide a missing turn. That grant can only shorten an allocation's wait. The aging still decides
every other meeting of the two pipes. The RTL's condition that the allocation's bank can take a
write is part of each lookup's readiness in the model, where both use the one bank.

With one bank and one set, a SnpInv that is ready finds the allocation ready too, since they share
every stall. The model therefore cannot show an allocation that is stalled when the entry frees,
which is the case the turn was changed for in release 1.2. The turn model covers it.

The allocation's table credit is a registered bit, as the RTL's re-check forms it. The bit is
formed in each cycle from that cycle's credits, and it counts the SnpInv at S1 that may take an
entry in the same cycle, except in a cycle in which the grant keeps it off the table. The model
also forms the count with the turn in place of the kept SnpInv and requires the two to agree. The other terms of both
pipes' readiness still come from the current cycle. With one set, a SnpInv that takes an entry
holds the allocation on its set until the bit has been formed again, so the count of S1 changes no
behaviour here. A copy that never counted S1 passed with the same 6,452,285 states, so it is not a
bad variant of this model. The turn model catches it.

The checks are the R1 invariant (every line the device holds is in a valid way, in the
outstanding table or in an allocation not yet in the write buffer), a back-pointer field equal to
its way's line in the merged view of SRAM and write buffer (no lost update of the word), no line in
two ways, no overflow of the write buffer, the table or the response queue, no RspI while the device
can hit, an allocation that loses at most one table entry to S1 while it waits at the issue stage on
nothing of its own line (the model counts the entries that a SnpInv takes in that time), and
Murphi's deadlock check.

The model leaves out SnpCur and the walker, so S0 takes snoops only, and it has no liveness
property, because rumur's final liveness pass ran past five minutes on this state space. The bank
wait threshold is 2 cycles instead of 4, and the write buffer has two entries instead of four, to
keep the run within five minutes. With one set, the same-set wait spaces the reads so far apart
that the write buffer can never fill, so the write-buffer credit is not exercised here. Its
overflow (finding R4) is left to the bench runs of five and six updating snoops to one bank.
For the same reason a variant whose read took no bypass was not caught: the table credit and the
wait on unwritten allocations keep two lookups of one line apart long enough for the buffer to
drain, and a stale view of the other way changes no tag or back-pointer that the lookup writes. The
bypass is therefore not shown necessary by this model, and the bench must cover it with an
allocation followed in the next cycles by lookups of the same set from both pipes.

Turn model
----------

The turn model checks the bound that the specification gives an allocation that waits for a table
entry (Snoop filter interface, section Throughput and latency). It is a credit-and-grant model of
both pipes, whose lookups carry their kind and line but no tag contents. It contains:

- two banks, with lines A and B in set 0 and C in set 1 of bank 0, and X in bank 1;
- S1 to S4 and D1 to D4, one step per clock edge, with the registered stall bits of S1 and D1 and
  their re-check (a stalled stage checks itself, otherwise the entering request is checked), the
  stall after a lost grant, ``d1_valid`` against ``d1_pending``, ``d1_line_wait``, the bank wait
  counter with its threshold of four cycles and the turn flop;
- the outstanding table of two entries, held by line, and a write buffer of two entries in each
  bank, which drains in a cycle in which neither pipe reads the bank;
- the table and write-buffer credits, counted as the entries in use plus the lookups between S2
  and S4 or D2 and D4, with the same-set, own-line and credit terms of both hazard checks.

In each cycle the host offers none, a SnpInv of B, C or X, a SnpData of B or C, or a SnpCur of B.
The device offers none, an allocation of A, B or C, an eviction of B, C or X, or the acknowledgement
of a table entry of any line. A lookup's hit at S3 or D3 is a free choice, and an allocation of A or
B that misses has the other line of set 0 as its victim. An entry frees on its acknowledgement, or
when the lookup that took it leaves S4 or D4 without a back-invalidate. The bank grant and the turn
are those of the RTL:

- the turn passes to the device when S1 takes a table entry while an allocation is valid at D1;
- the turn clears when an allocation takes an entry, and the clear comes first when both pipes take
  one in the same cycle;
- while the turn is the device's and the allocation at D1 waits on nothing of its own line, S1
  takes no table entry;
- in a cycle in which the grant keeps the serialized lookup off the table, D1's re-check does not
  count it as a taker of an entry. The model forms the stall bit with the kept lookup, as the RTL
  does, and in every state also with the turn flop alone, and requires the two bits to agree.

The checks are these:

- the serialized pipe takes at most one table entry while an allocation that waits on nothing of
  its own line is valid at D1 (an entry taken in the cycle in which the allocation takes its own is
  not counted), which is the specification's bound and fails at two;
- an allocation that holds the turn, waits on nothing of its own line and has an entry and a
  write-buffer credit free, with no lookup of its bank at S1 and none of its set at S2 or D2, reads
  its bank in the first or the second such cycle in a row. Nothing but its registered stall bit
  holds it then, and the check fails at the second such cycle without a read;
- D1's stall bit formed with the kept lookup equals the bit formed with the turn alone;
- no overflow of the table or of a write buffer, and no credit count below zero;
- Murphi's deadlock check.

A second run of the same model counts, for a SnpInv at S1 whose line has no table entry and no
other request in either pipe or at the device queue head, the entries that allocations take while
it waits. That check fails at three, and ``make model`` requires it to fail (see the
counterexamples). It has a switch of its own, so the model with the switch off is the one that must
pass.

We chose a write buffer of two entries and a table of two. The shallow buffer makes a write-buffer
credit stall more often, not less. With a buffer of four entries (``BUFFER_DEPTH`` set to 4 in a
copy of the model at commit 18d6820) the model also passes, at 2,084,866 states and 28,933,267
rules in 155 s on 4 threads. That is too close to the limit on a loaded machine for ``make model``.
The model leaves out the following:

- tag contents, ways, the pseudo-LRU state and the back-pointer word, so a hit and a victim are
  free choices and the model checks grants and credits, not the directory (the pipeline model does
  that);
- the device cache's own state, so the device may allocate a line that it already holds or evict
  one that it does not. In the RTL such a request meets the same grant and hazard checks as any
  other of its set;
- the response queue and its credit, the conflict queue and DMA, the walker (a walk lookup takes an
  entry as a SnpInv does), the back-invalidate issue queue and ``dc_binv``. An acknowledgement may
  come in any cycle after the entry is written, and frees its entry at the next edge, where the RTL
  first registers it at the port. The model therefore bounds cycles at D1, and the edges at the
  ports that the specification gives come from the RTL;
- banks 2 and 3, further sets, and the RTL's 16-entry table and four-entry buffers;
- the queues in front of S1 and D1, which offer a request only in a cycle in which the stage can
  take one;
- any liveness property. The checks bound the entries that S1 takes from a waiting allocation and
  the cycles that an allocation with the turn waits once nothing else holds it, and the deadlock
  check finds a state with no move. A cycle of states in which lookups of its set or bank hold the
  allocation in every cycle, and S1 takes no entry, would pass. The bench's ``table_turn`` case
  measures the wait in cycles.

Results
-------

Measured with ``make model`` on 4 threads, one run at a time, with the models of commit 788e937
(release 1.3.1's re-check) on an otherwise idle machine:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 9,640,278
     - 46,463,995
     - 140 s
     - no error
   * - pipeline
     - 6,452,285
     - 32,070,672
     - 111 s
     - no error
   * - turn
     - 1,258,128
     - 14,431,891
     - 99 s
     - no error
   * - turn, serialized bound
     - 986,420
     - 8,594,122
     - 60 s
     - fails as required: serialized lookup loses three entries

The serialized run stops at the first error that a thread finds, so its figures vary between runs
(from 856,820 to 1,155,214 states in earlier runs). On the same machine the models of release 1.2
gave 9,640,278 states in 147 s (message) and 6,023,180 states in 96 s (pipeline). Release 1.2's
turn model had 1,255,127 states. The registered table bit adds 7% to the pipeline model's states,
and the turn model grows by 3,001 states. The message model, unchanged, is still the closest to its
limit.

Three further runs, on copies of the turn model outside ``make``, settle the figures of the change:

- The allocation's entry bound stays one. With the check at zero entries the model fails, so a
  waiting allocation does lose the entry that passes the turn, and one is the tightest bound.
- Release 1.2's re-check (fault 9) with the idle check at three cycles passes, at 1,258,189
  states. Release 1.2 therefore lost at most one cycle against the changed re-check, where the
  README of release 1.2 had estimated about two.
- A re-check that leaves S1 out whenever an allocation is at D1, with the agreement check left on,
  fails that check after 2,417 states. The check can fail.

Each bad variant and the check that caught it, from ``make model-bad``:

.. list-table::
   :header-rows: 1

   * - variant
     - broken rule
     - caught by
   * - message 1
     - RspI leaves before the back-invalidate is accepted (R2)
     - host holds RspI while the device can hit
   * - message 2
     - a victim back-invalidate ignores the conflict queue (R3)
     - registered DMA keeps its line
   * - message 3
     - the core reset clears the filter alone (R7)
     - the directory covers the device cache
   * - message 4
     - a snoop overtakes an allocation in the device queue (R2)
     - a snoop that misses finds the device holding the line
   * - message 5
     - a DMA registered after its line was lost goes to the link
     - registered DMA keeps its line
   * - message 6
     - ``dma_done`` waits for earlier device requests
     - deadlock
   * - message 7
     - the device drops a pending fill and allocates the line again without an eviction
     - allocation of a tracked line
   * - message 8
     - the device drops a filled line on a back-invalidate and allocates it again without an
       eviction
     - allocation of a tracked line
   * - pipeline 1
     - no same-set wait at S1 and the issue stage (R1)
     - back-pointer field matches its way
   * - pipeline 2
     - no response credit (R4)
     - response queue overflow
   * - pipeline 3
     - the snoop hazard check skips unwritten allocations (R2)
     - RspI while the device can hit
   * - pipeline 5
     - an allocation takes no table credit (R4)
     - back-invalidate table overflow
   * - pipeline 6
     - the serialized lookup always takes the last table entry, with no turn
     - allocation loses at most one table entry
   * - turn 1
     - release 1.1's grant, a turn only in a contest of two pending lookups (R39)
     - allocation at D1 loses two table entries
   * - turn 2
     - the turn passes only when the allocation is pending at D1 (R40)
     - allocation at D1 loses two table entries
   * - turn 3
     - the entry is kept only while the allocation is pending at D1
     - allocation at D1 loses two table entries
   * - turn 4
     - no turn
     - allocation at D1 loses two table entries
   * - turn 5
     - the grant of bc3680b, the turn passing only on the last entry, which alone is kept (R44)
     - allocation at D1 loses two table entries
   * - turn 6
     - the grant of 6e4b245, only the last entry kept (R45)
     - allocation at D1 loses two table entries
   * - turn 7
     - D1's re-check never counts the serialized lookup
     - table credits never negative
   * - turn 8
     - D1's re-check leaves the serialized lookup out whenever an allocation is valid at D1, with or
       without the turn
     - table credits never negative
   * - turn 9
     - release 1.2's re-check, which counts a serialized lookup that the turn keeps off the table
     - allocation with the turn waits two cycles with an entry free

Rules for the RTL
-----------------

Writing the models needed these decisions. The RTL must follow each one.

- An allocation whose line is already tracked is a protocol error. It is counted in
  ``ERR_ALLOC_TRACKED`` and changes nothing (see the first counterexample).
- ``dma_done`` is accepted without waiting for earlier device requests. The start of a page walk
  still waits until every device request accepted before ``ats_inv`` has its write-buffer entry.
- The DMA engine raises ``dma_req`` only for a line that the device holds. If the device cache
  accepts a back-invalidate of that line before the registration is accepted, the engine sends
  ``dma_done`` at once and reads the line over the link without an id.
- The device cache does not evict a line while a DMA request or registration of that line is open.
- When the device cache accepts a back-invalidate of a line that it holds or is still filling, it
  drops the line and sends an eviction of it before it allocates the line again. This holds for a
  filled line as well as for a pending fill, because the device cannot tell a stale back-invalidate
  from a current one.
- The host holds a device read of a line while its own snoop of that line is open. The models rely
  on this property of the link.
- An RspI waits only while a back-invalidate of its line is queued or on ``dc_binv``. It does not
  wait for the acknowledge.
- A serialized lookup waits at S1 while its line has a registered DMA, an outstanding table entry
  (until acknowledged) or an allocation in the device queue or device pipe before its write-buffer
  entry. An allocation in D4 does not block it, because its entry is visible to the next read.
- Same-set rule: we chose the wait variant, not forwarding. A lookup waits at S1, or at the device
  issue stage, while any lookup of the same set is in S2 or S3 of either pipe. S4 writes the write
  buffer at the end of its cycle, and the read of the next cycle takes it through the bypass.
- The bypass merges every write-buffer entry of the set, oldest first, over the SRAM data, and each
  entry carries the whole back-pointer word.
- A credit in flight is a lookup between S2 and S4 (or D2 and D4). The credit counters must equal
  the entries in use plus those lookups, which the model computes directly.
- The device's bank wait counter counts every cycle that a lookup stays at the issue stage,
  same-set waits included. Counting lost grants alone bounds the wait in contests and not in
  cycles, because a stream of snoops to the set lets the device lookup contend only once in every
  three cycles.
- The write buffer drains its oldest entry in a cycle in which neither pipe reads the bank.
- The pseudo-LRU state is updated when the allocation enters the write buffer.
- The table turn passes to the device when S1 takes any table entry while an allocation is valid
  at D1, and clears when an allocation takes an entry, the clear first. While the turn is the
  device's and that allocation waits on nothing of its own line, S1 takes no entry at all. Keeping
  only the last entry is not enough (see the counterexamples).
- D1's re-check does not count the serialized lookup in a cycle in which the grant keeps it off
  the table. The turn flop alone would give the same stall bit: the two differ only in the cycle
  in which the allocation's wait on its own line ends, and a pending serialized lookup then finds
  two entries free, because the allocation was stalled in the cycle before and took none. We keep
  the grant's own condition, because the serialized pipe's re-check reads the same term in the
  netlist, and there it may change only in cycles in which S1 does not fire. Counting the kept
  lookup, as release 1.2 did, holds the allocation one cycle longer (see the counterexamples).

Counterexamples
---------------

The message model found three faults in the plan's rules on the way, and one in the first fix of
the specification. The pipeline model found none after its host was given the link's rule above.
Its first run had failed because the model's host granted a line with a snoop of it still open,
which was a fault of the model.

**Allocation of a tracked line in normal traffic.** The device requests B, then A. B is written.
The device fills B and evicts it, and the eviction waits behind A's allocation. A takes B's way and
queues a back-invalidate of B. The device requests B again. The eviction misses, and B's new
allocation takes A's way. The device then accepts the old back-invalidate of B, which cancels its
fill, and sends B's allocation again, which finds B tracked. The plan counted this as an error, and
so does the specification, which requires the eviction. A device cache that drops the fill sends an
eviction of B first, which removes B's way, and its next allocation is written normally. With only
a dropped pending fill owing the eviction, the model then found the same race with B already filled
when the stale back-invalidate arrives. The device drops B, the directory still tracks it, and the
next allocation of B finds it tracked. The eviction is therefore owed for every line that the device
drops on a back-invalidate (bad variants 7 and 8). An eviction after a current back-invalidate
misses and changes nothing. The RTL also holds an allocation at the device issue stage while its
line has any entry in the outstanding table, so that a line never has two back-invalidates there.
B's second allocation then waits for the old back-invalidate's acknowledgement, and the device's
eviction is still needed, because the device dropped that allocation's fill.

**``dma_done`` deadlock.** A DMA is registered on A, which the device holds. An allocation
victimizes A, and A's back-invalidate takes the last table entry and waits for A's ``dma_done``. A
later allocation that needs a victim waits for a table entry. The DMA sends ``dma_done``, which
waited for that allocation. With a 16-entry table the same cycle needs 16 victims of registered
lines, which 32 DMA ids allow. We dropped the fence on ``dma_done``.

**DMA registered on a lost line.** The device holds A and raises ``dma_req`` for A. An allocation
victimizes A, so the registration waits for A's table entry. The device accepts the
back-invalidate and acknowledges it, and the registration goes through for a line that the device
no longer holds. The DMA then needs a link read of A, which the host holds while a new snoop of A
waits at S1 for A's conflict-queue entry. Nothing moves. The DMA engine rule above is the fix.

The turn model found the faults below in three grants of the table turn, showed that a serialized
lookup has no bound, and found the cycle that release 1.2's re-check loses.

**Release 1.1's grant (fault 1).** Release 1.1 changed the turn only in a contest of two pending
lookups, so an allocation that is stalled when an entry frees never gets the turn. The shortest
trace needs no acknowledgement. An eviction of B enters the device pipe, and allocation A follows it
to D1, where its re-check sees B's set in D2 and stalls. SnpInv C and then SnpInv X come to S1 and
take both free entries while A is stalled. With the check at three (the model of commit 6ba77cd)
the trace has the pattern of finding R39 of the design review. A SnpCur of B at S1 and S2 keeps A
stalled while the entries free, so SnpInv lookups take two of them and the turn never passes. A
then contests the third entry with a SnpInv and loses it, because the turn is still clear.

**The grant of 6e4b245 (fault 6), and why every entry is kept.** This grant passed the turn on any
entry that S1 took, but kept only the last entry for the allocation. Allocation A comes to D1 and
SnpInv B to S1, both of bank 0, with both entries free. B has the bank, takes an entry and passes
the turn to A. A is then stalled for four cycles, first by B on its set and then by its bank's
write-buffer credits, which B and a hit eviction of C hold. B misses, so both entries are free again
when SnpInv X comes to S1, and X takes one, because only the last entry is kept. With the check at
three the same grant still failed at a write buffer of two (the model of commit 6ba77cd, 1,117,292
states). A SnpInv won the last entry in a contest and passed the turn. A SnpData and a SnpCur of
A's set and its bank's write-buffer credits then kept A stalled while the misses returned their
entries, and S1 took two more, each with two free, with no acknowledgement at all. The RTL now refuses
S1 every entry while the turn is the device's, so the entry that passed the turn is the only one
that S1 takes.

**A serialized lookup has no bound (serialized run).** Allocation A of set 0 reads bank 0, and
SnpInv B of set 0 comes to S1 stalled on A's set. Allocation C of set 1 takes an entry while B is
stalled (one lost). A second allocation of set 0 comes to D1 and waits behind A, and then it and B
are both stalled by the table credits until A's and C's entries return, neither having a victim.
They become pending in the same cycle. The allocation has by then waited its four cycles at D1, so
it takes bank 0 and the entry with it (two lost). Another allocation of set 1 then takes an entry
while B is stalled on the set 0 allocation in D2 (three lost). No acknowledgement is needed, B waits
on nothing of its own line, and nothing in the grant ends such a sequence while the device keeps
sending requests to its bank. The trace differs from run to run, since the threads share the
search. Two earlier runs of the same model found the turn itself taking an entry from a SnpInv at
S1 for a waiting allocation, and allocations of set 0, each aged at D1 behind the one before, taking
bank 0 and the returning entry from SnpInv C of set 1 three times. Keeping the entry for a
serialized lookup would meet that bank aging, which refuses the bank to S1 while the kept entry
refuses the table to D1. The specification therefore gives the bound for allocations only. The
model's device may allocate a line twice. Allocations of different lines of one set meet the same
grant and credits, since the grant sees only the set and the bank of a line that has no table
entry.

**Release 1.2's re-check (fault 9).** Allocation A and SnpInv B, both of set 0, come to D1 and S1
in the same cycle with both entries free. B has bank 0, takes an entry and passes the turn to A,
which lost the grant and then waits on B at S2. SnpInv X of bank 1 reaches S1 while B is at S3 and
finds an entry free, so it is pending, and the turn keeps it off the table. In that cycle nothing
holds A any more, but release 1.2's re-check counts X against the one free entry, so A stays
stalled. X, refused, is stalled in the next cycle, A's bit clears, and A reads bank 0 a cycle later
than with the changed re-check. The specification's exact edge after a SnpCur of the allocation's
set (Snoop filter interface, section Throughput and latency) is the same case at the ports, with
the SnpCur in place of B.

Directed bench tests
--------------------

Each counterexample, and each case that a bad variant showed, becomes a bench test:

.. list-table::
   :header-rows: 1

   * - test
     - sequence
   * - ``tracked_allocation``
     - allocate B then A into a full set, evict B behind A's allocation, allocate B again, hold
       ``dc_binv_ready`` low for 50 cycles, then accept the back-invalidate of B, send an eviction
       of B and allocate B a third time with a new index; the error counter stays 0 and B is
       tracked with the new index. The same sequence without the eviction is counted once in
       ``ERR_ALLOC_TRACKED`` and keeps the second allocation's index
   * - ``dma_done_behind_victim``
     - register DMA ids on lines held by the device, allocate until every table entry holds a
       victim back-invalidate of a registered line, send one more victimizing allocation, then
       ``dma_done``; ``dma_done`` is accepted and every snoop answers
   * - ``dma_registration_lost_line``
     - raise ``dma_req`` for a held line A, victimize A before the registration, accept and
       acknowledge the back-invalidate, then snoop A; the DMA model sends ``dma_done`` without a
       link read and the snoop answers
   * - ``rspi_binv_ready_low``
     - SnpInv hit with ``dc_binv_ready`` low for 50 cycles; RspIHitSE only after the accept
   * - ``victim_binv_during_dma``
     - DMA registered on A in a full set, allocation that victimizes A, SnpInv of A; no
       back-invalidate of A before ``dma_done``, then the snoop answers
   * - ``core_reset_open_requests``
     - core reset with a snoop in flight, a walk half done and a DMA id registered; every agent's
       open request ends and the first access after the clear is answered
   * - ``snoop_behind_allocation``
     - allocation held at the device issue stage by snoops to its bank, then a snoop of its line;
       the snoop hits
   * - ``same_set_snpdata_allocation``
     - allocation of A into an empty set, then SnpData of A and allocation of B one cycle apart;
       both back-pointer fields are right after the write buffer drains
   * - ``response_queue_full``
     - ``d2h_rsp_ready`` low for 50 cycles under a snoop stream; no response is lost
   * - ``allocation_table_full``
     - victimizing allocations with acknowledges 100 cycles late; the table never overflows
   * - ``table_turn`` (in run ``credits``)
     - SnpInv hits in banks 1 to 3 keep the table busy, acknowledged 20, 40 and 100 cycles late,
       while victimizing allocations into bank 0 wait for an entry; each allocation reads its bank
       within four cycles of the second acknowledgement after it reaches the issue stage, and the
       serialized pipe takes at most one of the entries that free while it waits (the case of
       pipeline fault 6)
   * - ``turn_set_snoop`` (in run ``credits``)
     - SnpInv hits in banks 1 to 3 fill the table, and an allocation into a full set of bank 0
       waits; for each of three acknowledgements 24 cycles apart a SnpCur of the allocation's set
       is accepted one cycle before it and a SnpInv hit in bank 1 with it; the allocation takes the
       first or second entry that frees (review finding R39)
   * - ``turn_serial_evictions`` (in run ``credits``)
     - a SnpInv hit of bank 1 waits for a full table; with each acknowledgement the device sends
       an eviction of the snoop's set and an allocation into a full set of bank 2; the entries the
       snoop misses are printed, not judged, and it must be answered (review finding R41)
   * - ``turn_close_frees`` (in run ``credits``)
     - as ``turn_set_snoop`` with one SnpCur of the set and then two or three SnpInv hits and
       acknowledgements on consecutive cycles; the allocation takes the first or second entry
       that frees
   * - ``turn_returns`` (in run ``credits``)
     - an allocation waits with a SnpInv hit for a full table and takes the second entry, after
       which a second SnpInv takes the next entry ahead of a second allocation; a SnpCur of a free
       line is answered in seven cycles while the allocation has the turn; an eviction at the
       issue stage when a SnpInv takes an entry passes no turn
   * - ``turn_own_line`` (in run ``credits``)
     - the device allocates a line again while that line's back-invalidate waits for its
       acknowledgement, and a SnpInv hit passes the turn to it; a later SnpInv hit is answered in
       nine cycles
