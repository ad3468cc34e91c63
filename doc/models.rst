Protocol models
===============

We checked the snoop filter's ordering rules with two Murphi models before writing the RTL. The
message model covers the agents and their channels. The pipeline model covers one bank, cycle by
cycle. Both run with ``make model``, which generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 seconds. ``make model-bad`` builds
variants that each break one rule, and passes only when every variant fails. A run that times out,
crashes or prints no summary fails both targets. Neither target runs in CI.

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

A SnpInv at S1 and an allocation at the issue stage that are both ready while fewer than two table
entries are free contest the last entry. The turn flop is clear after reset. The allocation wins a
contest when the flop is set and the SnpInv wins otherwise. The flop is set when the SnpInv wins a
contest and cleared when the allocation wins one. In the RTL an allocation also wins a contest on
its own bank when it has waited its cycles there. The model leaves that grant out, and the turn
alone decides a contest, as it does in the RTL when the two lookups use different banks. With one
bank the wait counter reaches its threshold before a taken entry can free, so the aging would grant
the allocation its second contest and hide a missing turn. That grant can only shorten an
allocation's wait. The aging still decides every other meeting of the two pipes. The RTL's
condition that the allocation's bank can take a write is part of each lookup's readiness in the
model, where both use the one bank.

The checks are the R1 invariant (every line the device holds is in a valid way, in the
outstanding table or in an allocation not yet in the write buffer), a back-pointer field equal to
its way's line in the merged view of SRAM and write buffer (no lost update of the word), no line in
two ways, no overflow of the write buffer, the table or the response queue, no RspI while the device
can hit, an allocation that loses at most one table contest while it waits at the issue stage (the
model counts the contests it has lost since it arrived there), and Murphi's deadlock check.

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

Results
-------

Measured with ``make model`` on 4 threads:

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
     - 143 s
     - no error
   * - pipeline
     - 11,789,893
     - 59,984,891
     - 184 s
     - no error

Times vary with the machine's load. The message model uses about half of its limit and the pipeline
model about 60%, so a machine busy with other jobs can take the pipeline model past its limit. The
table turn flop raised the pipeline model from 6,895,704 states.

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
     - allocation loses at most one table contest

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
