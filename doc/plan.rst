Snoop filter plan
=================

The snoop filter keeps an inclusive directory of the host lines that the SmartNIC's device cache
holds, keyed by translated host physical address. It answers CXL.cache host snoops from that
directory, and back-invalidates device lines when a snoop, its own replacement or a translation
invalidation requires it. The NIC has one filter, behind its single x16 coherent link. The link's
CXL.cache layer lies to the west of the block, the device cache and the DMA engine to the south,
and the translation cache fills a notch cut from the block's northeast corner.

We build the block on ASAP7 at 850 MHz and close it on the long-life grade. It is one level,
``snoop_filter``, laid out flat. At about 50,000 placed cells a flat run fits the machine, so we
harden no partition and have no timing across levels. What is seen at the ports and registers is
specified in "Snoop filter interface". The names of the level, clocks, modes, port prefixes, macros
and the sizing parameter stay as given here, because the specification's limits use them.

Addresses and memories
----------------------

A host line address is 42 bits, a 48-bit physical address of 64-byte lines. We take the bank from
bits [1:0], the set from [9:2] and the tag from [41:10]. Consecutive lines rotate over the four
banks, and the 64 lines of a 4 KB page fall on 16 sets of every bank.

==================  ====================  ==============  =========================================
Memory              Implemented as        Count           Contents
==================  ====================  ==============  =========================================
Tag way             ``fakeram7_256x34``   4 a bank, 16    ``{state[1:0], tag[31:0]}`` of one way
Back-pointers       ``fakeram_256x64``    1 a bank, 4     way w in bits [16w+15:16w], each
                                                          ``{parity[1:0], index[13:0]}``
Pseudo-LRU          flops                 3 a set, 3,072  tree bits over the set's four ways
==================  ====================  ==============  =========================================

The directory holds 4 banks of 256 sets of 4 ways, 4,096 lines. The device cache is clean-only. A
tracked line is S or E, an untracked way holds I, and the fourth code is reserved. The directory
never writes the reserved code, because an allocation that carries it is refused. Parity bit 0 is
the exclusive OR of index[6:0] and bit 1 that of index[13:7] (even parity).

Both macros are single-port, with a synchronous read and no write mask. A bank reads its five
macros together, and writes one tag way and its back-pointer word together. Read data is used only
in the cycle after the read, because the kit's model drives unknown values at other times. Every
SRAM sits behind a wrapper (``tag_sram``, ``backptr_sram``), and so do the clock gates
(``clock_gate``), the test clock mux (``clock_mux``) and the synchronizers (``bit_sync``,
``reset_sync``).

Each set's three pseudo-LRU bits form a tree. Bit 0 chooses between ways {0, 1} and {2, 3}, bit 1
between ways 0 and 1, and bit 2 between ways 2 and 3, and a bit at 0 points to the lower-numbered
side. An allocation takes the lowest-numbered invalid way, else the way that the bits point to, and
then sets the bits on its path to point away from the way it took. Only allocations move the bits,
because the filter sees no hits in the device cache. The bits and the macros are not reset. The
core clears both after each core reset (see Reset and initialization), the bits to 0 in the same
256 cycles as the macros.

Units
-----

======================  ============================================  ==============================
Module                  Job                                           Size driver
======================  ============================================  ==============================
``snoop_ingress``       H2D snoop queue, 4 entries, bypass when       4 x 57 bits
                        empty
``device_ingress``      allocation and eviction queue, 4 entries      4 x 60 bits
``conflict_queue``      one entry per DMA id in flight, compared      ``CQ_DEPTH`` x 43 flops, two
                        with every serialized lookup and every        42-bit comparators an entry
                        back-invalidate before issue
``binv_tracker``        table of 16 outstanding back-invalidates,     16 x 42 bits and comparators
                        acknowledged by id, and the issue queue
                        that orders its waiting entries
``serial_arbiter``      round-robin choice of a snoop or a walker
                        lookup, one a cycle
``bank_crossbar``       2x4 crossbar from the two pipes to the
                        banks, and back
``tag_bank`` (x4)       five SRAMs, pseudo-LRU flops, tag compare,    768 pseudo-LRU flops each
                        write buffer of four entries with bypass
``snoop_response``      D2H response queue
``ats_walker``          64 lookups of an invalidated page,
                        outstanding count, completion
``apb_bridge``          APB slave in the ``pclk`` domain, four-phase
                        handshake to the core
``csr``                 control, status and error counters, in the
                        core domain
======================  ============================================  ==============================

``CQ_DEPTH`` is the sizing parameter. We plan 32 entries, and 24 to 48 are allowed. The
DMA id is 6 bits wide at every depth, ids at or above ``CQ_DEPTH`` are never sent, and the number of
DMA lines in flight follows the depth.

The depth is set after the first synthesis, to the value that comes nearest 50,000 placed cells.
It stays 32, as the section Size derives.

Pipelines
---------

Two pipes run side by side. The serialized pipe carries host snoops and walker lookups, and every
lookup in it passes the hazard check. The device pipe carries allocations and evictions. Its issue
stage does the work of S0 and S1 (credits, the same-set rule and the bank grant), and it then has
the same access, compare and decision stages as the serialized pipe.

A snoop with no contention goes through these stages, counted in ``clk`` edges from the one that
accepts it.

====  ==========================================================================================
Edge  Stage
====  ==========================================================================================
0     request accepted into the snoop queue at the west edge
1     S0, the arbiter picks it
2     S1, hazard check and credits registered as one stall bit
3     S2, SRAM access driven from S1 through the crossbar
4     S3, tag compare with write-buffer bypass, hit, way and state registered
5     S4, response, directory update and back-invalidate decided
6     response registered at the west edge, ``d2h_rsp_valid`` high
7     response sampled by the host
====  ==========================================================================================

A miss, a SnpData hit and a SnpCur hit take 7 cycles. A SnpInv hit is answered only once the device
cache has accepted its back-invalidate. The back-invalidate is registered at the south edge at edge
6 and accepted at edge 7, and the response is registered at edge 8 and sampled at edge 9. That is 9
cycles, within the specification's limit of 10.

Credits
~~~~~~~

Nothing can be held after the SRAM read, because the read data is valid for one cycle. Every lookup
therefore takes the resources it may need before S1, as credits:

- an entry in its bank's write buffer (every lookup that may update, which is all but SnpCur),
- an entry in the outstanding back-invalidate table (SnpInv, walker lookups and allocations),
- an entry in the response queue (snoops).

A lookup without its credits waits at S1, or at the device issue stage. A write-buffer credit that
the lookup does not use comes back in its decision cycle (S3, or D3 in the device pipe), and the
other credits that it does not use come back at S4. A write-buffer credit is then out for four
cycles from the check, so a bank's four entries serve a lookup every cycle. The credit counters
feed the registered stall bit and add no logic to the hazard compare.

Write buffer and the same-set rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that updates the directory (a snoop invalidation or downgrade, an allocation, an eviction
that hits, a walker invalidation) writes the changed way and the changed back-pointer word through
its bank's write buffer of four entries. Having no write mask, the back-pointer macro always has
its word read, changed in one field and written whole. The buffer drains in order, in cycles when
neither pipe reads that bank, and a later read of the same set takes the buffered data at S3.

No lookup reads a set while an older lookup of the same set, in either pipe, lies between its read
and its write-buffer entry. We use the waiting variant of this rule. The younger lookup waits at S1,
or at the device issue stage, until the older one has passed S4 and, if it updates, has put its
entry into the write buffer. The bypass then gives it the new contents. The pipeline model checks
this variant (see Rules settled by the models).

Bank priority and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank does one access a cycle, a read of its five macros or a write from its buffer. When both
pipes want one bank in the same cycle, the serialized lookup goes first, except that a device lookup
that has waited four cycles for its bank takes it.

The entries of the outstanding table are shared in the same spirit. A turn flop in the bank grant
gives them to the serialized lookup after reset. When a SnpInv or walk lookup takes an entry while
an allocation is valid at the device issue stage (``d1_valid``, not only pending), the turn passes
to the device. While the turn is the device's and an allocation is valid at D1, the grant refuses
every table entry to S1 (``table_kept``), whether or not the allocation's stall bit is set in that
cycle. The entries are not kept while the allocation waits for a back-invalidate of its own line
(``d1_line_wait``, the registered line check of its re-check), because a snoop would then wait on
an unrelated acknowledgement. The turn clears whenever an allocation takes an entry, and that clear
wins over a take by S1 in the same cycle. An allocation that waits for an entry, and on nothing of
its own line, takes the first or the second entry that frees, a bound that the specification states
under Throughput and latency, the pipeline models check and the bench measures at the ports. The
terms come from registered signals only.

The device pipe's re-check counts the lookups that may take an entry in the same cycle, so that
its registered stall bit still holds when the allocation reads. In a cycle in which the grant
keeps the serialized lookup off the table (the turn is the device's and the allocation at D1 waits
on nothing of its own line) it does not count that lookup. Release 1.2 counted it. An allocation whose last other stall, such as a SnpCur of its set at S2, ended while a
SnpInv or walk lookup waiting for an entry was pending at S1 then lost one cycle before it read its
bank. The turn model bounds that loss at one cycle, and the specification now gives the edge of
the allocation's victim after the freeing acknowledgement exactly. The term is the grant's kept
condition, from registers that exist already. Synthesis shares the serialized lookup's table term
between the two pipes' re-checks, and with the kept condition the shared term may change only in a
cycle in which S1 does not fire, where the serialized pipe sets its stall bit whatever the term.
The turn flop alone would give the device pipe the same stall bit, since the two differ only in
the cycle in which the allocation's wait on its own line ends, when a pending serialized lookup
finds two entries free, and the turn model checks this in every state.

The turn acts only while an allocation waits at D1 after S1 took an entry. A stream of lookups in
different banks, which never stalls at D1, never sets it, so the nine-cycle SnpInv hit and the rate
of two lookups a cycle do not change, and the bench's mixed-traffic figure is the same as with
release 1.1's grant.

Release 1.0 and 1.1 passed the turn only on a contest of two pending lookups. An allocation whose
stall bit was set, by a snoop of its set at S1 or by its bank's last write-buffer credit, in each
cycle that an entry freed was never pending at that moment, so the turn never passed and a SnpInv
stream behind the snoops took every entry (findings R39 and R40). Two readings of the fix found two
more ways round it. The turn first passed only when S1 took the last entry, so two entries that
freed one or two cycles apart while the allocation was stalled both went to S1 (finding R44). With
only the last entry kept, three entries that freed on consecutive edges went two to S1, each taken
while two were free (finding R45). A serialized lookup gets no kept
entry, and its wait has no bound when device requests of its set stall it in each cycle that an
entry frees (finding R41). The specification gives the reasons, a deadlock or a livelock with the
bank aging, for which the entry is kept only for allocations.

Two lookups, one in each pipe, are taken in a cycle exactly when all of these hold:

- the serialized and the device lookup are to different banks,
- neither meets an older lookup of its own set inside that lookup's read-to-buffer window,
- the serialized lookup is not held by the hazard check,
- both find their credits.

The last condition holds cycle after cycle only if every bank gets a cycle without a read for each
write it must drain, so that its reads and writes together average at most one a cycle and the
four-entry buffer covers the bursts. It also needs the host to take the responses and the device
cache to accept and acknowledge back-invalidates fast enough that the response queue and the
16-entry table do not fill. Updating device lookups that rotate over two banks, with the serialized
lookups on the other two, meet it, and so do both streams rotating over all four banks in step.

An updating lookup uses its bank twice, for the read and for the write. A stream of updating device
lookups that all use one bank therefore runs at one lookup every two cycles at best, even with the
serialized lookups on other banks. This limit is a property of the single-port macros and of the back-pointer word
without a write mask, and no change of the pipeline removes it. The bench measures it (run
``single_bank``), and the README lists it.

Ordering rules
--------------

Coherence is the block's main job, and these rules are model-checked in Murphi, in a message model
and a pipeline model.

- The device cache sends an allocation, and the filter accepts it, before the device cache asks the
  host for the line. Every line that the device holds is therefore in the directory, or in the
  back-invalidate table once it has been chosen as a victim.
- A snoop sees every allocation accepted before it. The hazard check covers allocations waiting in
  ``device_ingress`` and those in the device pipe that have not yet reached the write buffer.
- The DMA engine registers an id only for a line that the device already holds, and its DMA
  finishes without waiting on the host link. A ``dma_done`` never waits on a later ``dma_req``. A
  snoop stalled behind a DMA always resumes.
- A serialized lookup waits while its line is in the conflict queue or in the back-invalidate table
  (which holds the issue queue's entries too). A DMA registration waits in its port register while
  an older serialized lookup of its line is at S1 to S4, stalled or not, or while its line has a
  back-invalidate in that table decided before it. The register counts in the hazard check of every
  lookup that enters S1 after the ``dma_req``, while the older lookup at S1 does not see it, or the
  two would wait on each other. A lookup stalled behind a DMA of its line therefore waits only for
  the DMAs of its line registered before it entered the serialized pipe. When both arrive together,
  the serialized lookup goes first.
- A ``dma_done`` acts in the cycle after its acceptance. One whose id is that of a registration
  waiting in the port register, accepted after that ``dma_req``, ends the registration without an
  entry and without an error, because the registration may wait for a back-invalidate that waits
  for another ``dma_done``.
- Every back-invalidate, whether of a victim or of a walker hit, waits in the issue queue while its
  line matches a conflict-queue entry. This is the conflict queue's second compare port, off the S0
  path.
- The device cache stops hitting on a line in the cycle it accepts that line's back-invalidate. An
  RspI response, to a hit or a miss, leaves only when no back-invalidate of its line waits to be
  accepted. A SnpInv of a line whose back-invalidate has been decided misses and answers RspIHitI no
  earlier than that back-invalidate's acceptance. Whether it also waits for the acknowledgement is
  free.
- The start of a page walk waits until every device request accepted before its ``ats_inv`` has
  reached its bank's write buffer. It counts the device requests ahead of it when it arrives, and
  later device traffic cannot hold it back.
- A ``dma_done`` frees its id at once, so a ``dma_req`` of the id at the same edge registers again,
  and it waits on no device request.
  The architecture first had it wait like the page walk, which deadlocks (finding R14 of the
  review table): with every table entry holding a victim back-invalidate blocked by a live DMA,
  an allocation accepted before those DMAs end needs a table credit that only their ``dma_done``
  can free.
- The device cache acknowledges every back-invalidate within a bounded time, and never waits on the
  filter to do so.
- The device cache sends an eviction of every line that it drops, also on a back-invalidate and for
  a fill dropped because a back-invalidate of its line arrived, before it allocates the line again.
  A stale victim back-invalidate can otherwise remove a line that a newer allocation tracks, and the
  next allocation of the line then finds it tracked, is counted as an error and leaves a stale
  back-pointer, which a later page walk would miss.
- A device allocation waits while its line has any entry in the back-invalidate table, so a line
  has at most one back-invalidate waiting or outstanding, as long as the device cache allocates
  only lines that it does not hold. The block finds an allocation of a held line only when the line
  is tracked.
- A snoop hit answers from the directory and a miss answers RspIHitI, as "Snoop filter interface",
  section Host snoop, gives. SnpInv leaves the line untracked, SnpData turns E into S and SnpCur
  changes nothing.
- The walker invalidates each tracked line of the page whose back-pointer equals the invalidated
  index or fails its parity check. It completes when every back-invalidate it issued has been
  acknowledged, and takes one page at a time.

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results of the Murphi message and pipeline models, and the choices made in writing them, are
recorded in the note "Coherence models".

Reset and initialization
------------------------

Each clock domain has its own reset input, ``rst_n`` for the core and ``presetn`` for APB, and each
passes through a two-flop ``reset_sync``. Flops use a synchronous reset from the synchronized
signal, because ASAP7 scan flops have no asynchronous reset.

The core reset is the reset of the whole coherent interface. While ``rst_n`` is low, and for the two
synchronizer edges after it rises, every core register is held in reset. The reset drops every
tracked line, every queued snoop, every DMA registration, every outstanding back-invalidate and any
page walk. It also returns ``CONTROL`` to its reset value and clears the error counters, which live
in the core domain.

The macros are not reset. When the core reset ends, the core writes state I into every way of every
set, all banks and ways in parallel, one set a cycle for 256 cycles. During the reset and the clear
every ``ready`` of a request port and every ``valid`` that the block drives stays low, and the bridge
completes every APB access with PSLVERR and zero data. The request ports open after the clear, at the
edge that "Snoop filter interface", section Clocks and resets, gives, and a request accepted at that
first edge is handled normally.

An APB reset alone resets only the bridge. The configuration and the counters keep their values, and
the coherent ports keep working. An access cut by ``presetn`` is abandoned cleanly, because the
handshake between the bridge and the core is four-phase, and the first access after ``presetn`` rises
completes normally. The core's read-data holding register has no reset and is loaded before each
acknowledge. A read that the core acknowledged just before a core reset therefore returns its true
value ("Design review", finding R8).

Every clock gate is forced open while its domain's synchronized reset is asserted, so that gated
flops see the reset (finding R6). The gate's enable is the functional enable or the reset.

The link's CXL.cache layer, the device cache, the DMA engine and the translation cache must be reset
together with the core, and none of them without it. This is an integration rule. A DMA engine or a
device cache reset alone would leave registrations and back-invalidates that nothing completes.

Errors
------

The block counts protocol errors in ``csr``. Each error is counted once and none stalls the block.
An erroneous request is taken like a legal one. None changes the directory, a queue or a table,
except that a walk still invalidates a line whose back-pointer fails its parity check.

===========================================  =======================  ==============================
Error                                        Counter                  Effect
===========================================  =======================  ==============================
Allocation of a line that is tracked         ``ERR_ALLOC_TRACKED``    dropped
Allocation with state I or the reserved      ``ERR_STATE``            dropped
code
Acknowledgement of an id not outstanding     ``ERR_ACK``              ignored
Back-pointer parity failure in a walk        ``ERR_PARITY``           the walk invalidates the line
                                                                      as if it matched
``dma_req`` or ``dma_done`` with an id at    ``ERR_DMA_RANGE``        ignored, no entry is read
or above ``CQ_DEPTH``
``dma_req`` on a registered id               ``ERR_DMA_LIVE``         ignored, the entry keeps its
                                                                      line
``dma_done`` on a free id                    ``ERR_DMA_FREE``         ignored
Reserved snoop opcode                        ``ERR_OPCODE``           answered as SnpCur
===========================================  =======================  ==============================

An eviction that misses is not an error. It can legally cross its line's back-invalidate, from a
victim choice, a SnpInv or a walk, and it changes nothing and counts nothing (finding R9).

Clocks, modes and scan
----------------------

=========  ======  =====  ======================  ===========================================
Clock      Port    Mode   Period                  Drives
=========  ======  =====  ======================  ===========================================
``clk``    south   func   1.176 ns (850 MHz)      the core, every bank and queue
``clk``    south   shift  10 ns (100 MHz)         every flop, the ``pclk`` flops through
                                                  ``clock_mux``
``pclk``   north   func   10 ns (100 MHz)         ``apb_bridge``, asynchronous to ``clk``
``pclk``   north   shift  10 ns                   nothing, ``clock_mux`` selects ``clk``
=========  ======  =====  ======================  ===========================================

The modes are ``func`` and ``shift``. In ``shift`` the ``scan_mode`` input switches the ``pclk``
flops onto ``clk`` through ``clock_mux``, and one clock shifts all 16 chains. In ``func`` the
constraints hold ``scan_en`` and ``scan_mode`` at 0 by case analysis, and in ``shift`` they hold
both at 1.

Scan is full. Every flop is in one of 16 chains, and the chains are balanced within one flop. At
about 8,000 flops a chain is about 500 flops long, which is 5 us of shift at 100 MHz. Chains are
stitched by location after the first placement, and no chain ends on a synchronizer's first stage.
The kit's scan flop has only an inverting output. Data therefore inverts at each stage, and the
shift simulation allows for it. Every clock gate's test enable is ``scan_en``, which opens every gate
during shift.

The bench's run ``core_reset`` begins, under both resets, with a shift phase at the ports: the
clocks stop, ``scan_mode`` rises, the clocks restart at 100 MHz, ``scan_en`` rises, and 2,000 edges
of a pseudo-random pattern go into ``scan_in``; then both inputs return to 0 the same way before the
power-up. Each ``scan_out`` bit must either stay low at every edge, as in the RTL and the
synthesized netlist, or repeat its ``scan_in`` bit a fixed number of edges later, true or inverted,
as in the stitched netlist. All 16 bits must be of one kind, and stitched chains may differ in
length by one flop at most. Sign-off's gate simulation runs it on both netlists.

Crossings
~~~~~~~~~

=====================================  ==============  ==========================================
Crossing                               Direction       Scheme
=====================================  ==============  ==========================================
handshake request                      ``pclk`` to     ``bit_sync``
                                       ``clk``
write, address and write data          ``pclk`` to     held from before the request rises until
                                       ``clk``         the acknowledge falls
handshake acknowledge                  ``clk`` to      ``bit_sync``
                                       ``pclk``
read data and error                    ``clk`` to      held from before the acknowledge rises
                                       ``pclk``        until the request falls
core ready status                      ``clk`` to      ``bit_sync``
                                       ``pclk``
``rst_n``, ``presetn``                 asynchronous    ``reset_sync`` in each domain
=====================================  ==============  ==========================================

Every crossing and both reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` of at
most 1.176 ns, with the hold check cut, and each exception carries its reason in a comment. We use
no clock groups and no full false path, which would remove the bound. The bound is enough for the
held data into ``clk``. That data is launched no later than the request, which needs at least one
full ``clk`` period more to pass the synchronizer. The data has settled before the core acts.
Into ``pclk`` the period is 10 ns, far above the bound.

Timing
------

The slow corner is SS, 0.63 V, 100 C. Setup is checked there with OCV and the aging derate. Hold is
checked at SS and at FF, with 5% OCV. The kit has one RC deck, so the flow's repair extraction and the
final extraction define one nominal RC corner, and sign-off uses one set of RC rules for the slow
and the fast corner. Every corner is therefore timed on that one extraction, and RC spread is covered
only by the 5% net derate. The typical
corner, TT, serves power and the static drop.

====================================  =============================  ============
Item                                  Late                           Early
====================================  =============================  ============
Cells at SS                           1.05 x 1.06 = 1.113            0.95
SRAMs at SS, typical view only        1.10 x 1.06 = 1.166            0.90
Cells at TT and FF                    1.05                           0.95
Nets, every corner                    1.05                           0.95
====================================  =============================  ============

The factor 1.05 is sign-off's OCV, 1.06 is the aging of the grade, and 1.10 is sign-off's OCV for an
instance with only a typical view. The late factors multiply, and a slow-corner cell is timed 11.3%
above its Liberty delay. The SRAM read of 218 ps in its view becomes 218 x 1.166 = 254 ps. Aging
only slows cells, so the early derates carry none of it. The late factors apply at SS in every
check: to the launch clock and the data in a setup check, and to the capture clock in a hold check,
so a hold check at SS carries the aging on its late clock path (finding R18). The aging is a
derate in the constraints, not a scaling of the Liberty delays, which would slow early paths too.

The clock uncertainty is 35 ps for setup and 8 ps for hold, in both modes and on both clocks. The
maximum transition is 150 ps on data nets and 60 ps on clock nets.

Port budgets
~~~~~~~~~~~~

Budgets are input and output delays against the mean clock arrival at the registers. Every input and
output is registered next to its pin, so no path goes straight from an input to an output. The time
left inside is the period less the budget and the setup uncertainty.

=====================  ==========================  ==============  ==============  ==============
Interface              Ports                       Budget, func    Left inside     Budget, shift
=====================  ==========================  ==============  ==============  ==============
host link              ``h2d_*``, ``d2h_*``        650 ps          491 ps          4 ns
device cache           ``dc_*``                    470 ps          671 ps          4 ns
DMA                    ``dma_*``                   530 ps          611 ps          4 ns
translation            ``ats_*``                   410 ps          731 ps          4 ns
configuration          ``apb_*``                   5 ns of 10      4,965 ps        4 ns
test                   ``scan_*``                  40%, 470 ps     671 ps          4 ns
=====================  ==========================  ==============  ==============  ==============

In ``shift`` every port gets 40% of the 10 ns period, and the scan ports get 40% of the period in
both modes. The minimum delays are 0, and every input keeps its hold check with no help from outside.
The resets are asynchronous and bounded like the crossings. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Hard paths
~~~~~~~~~~

The estimates below are at SS with the derates, setup and uncertainty, in RVT, and carry the
corrections of finding R13. Each closes against 1.176 ns.

=============================================  =========================================  ==========
Path                                           Logic                                      Estimate
=============================================  =========================================  ==========
hazard check into the registered conflict bit  a 42-bit line against up to 48 conflict    0.85 to
                                               entries, 16 table entries, the             0.95 ns
                                               serialized lookups ahead and the
                                               unwritten allocations, about 80
                                               comparators and 13 gate levels
SRAM read to the S3 register                   254 ps read, four 32-bit compares with     0.8 to
                                               the write-buffer bypass, hit and way       0.95 ns
crossbar from S1 to the SRAM pins              bank select and address across the L       0.35 ns
pseudo-LRU read                                256-to-1 selection of 3 bits from the      8 levels
                                               registered set index
=============================================  =========================================  ==========

The worst estimate leaves 1.176 - 0.95 = 0.23 ns, about 19% of the period, for placement and wire.
The stall fans out only from the registered conflict bit, never from the compare itself.

Timing repair
~~~~~~~~~~~~~

Sign-off times each mode at each corner in a session of its own, and the flow repairs the same way.
After the clock tree and again on the routed design, one router session for each scene (SS and FF,
``func`` and ``shift``) loads that corner alone and the constraints of that mode, and repairs hold,
with setup repaired first in ``func`` at SS. A session that loads both corners would choose the
port budgets' reference register for both at once and give the fast corner the slow corner's
derates. The functional mode alone would leave every hold path that exists only in ``shift``
unrepaired, such as an APB input into an APB register that the test clock mux puts on ``clk``.

Hold keeps 15 ps in every scene. The specification's sign-off needs 10 ps, and a parent that times
this block flat reads hold 4 to 6 ps worse than the block alone, so 10 ps is the least that
survives integration. Release 1.2's layout misses this by 0.7 ps at FF (run R10), into bank 0's
SRAM data pin, and the README lists it. Every repair session applies the dont-use list of synthesis and placement,
and the hold repairs mend only the ends that miss their aim, with no padding of ends that meet it
(The 1.0 GHz speed grade). The ends then lie at the aim as the router extracts them, and OpenROAD's
final extraction read them 2.2 ps lower at FF, so the repairs aim at 18 ps. Setup aims at 60 ps,
above the first signed-off layout's 52 ps.

Two traps of the router's timer set the order of each session. It fixes the reference register
and its arrival when the constraints are read, so every session that times the built tree loads
its wires first; read before the wires, the arrival was about 6 ps off sign-off's. Its extraction
also gave about 9% more capacitance than OpenROAD's with the same rules, so the final SPEF comes
from OpenROAD, as sign-off's does. ``make flow-timing`` reports every scene on that SPEF, and
runs/ keeps its figures beside sign-off's.

Grade
-----

The long-life grade is applied by one script at build time, to run-time copies of the kit under
``build/``. The script only tightens the kit, and it records each change it makes.

- The slow corner's late cell derate is multiplied by 1.06 for end-of-life aging, which gives the
  1.113 and 1.166 of the derate table.
- The maximum transition becomes 150 ps on data, from the kit's 320 ps for cells and 227 ps for the
  SRAMs, and 60 ps on clock nets.
- Clock trunks, from the root to the last buffer level before the flops, are held to M6 and M7.

A value that the kit already sets tighter is kept, and the script fails if it cannot apply a change.
Its record goes into the hand-off with the grade-derated timing and drop reports, together with
"Applied derate and limits", which gives every limit of the specification, where it is applied
and the figure measured.

Floorplan
---------

Outline
~~~~~~~

The die is a 1.6:1 rectangle of width W and height H, with its northeast corner cut away, 0.4 W wide
and 0.45 H tall, for the translation cache. The cut is part of the die polygon, so no cell, wire or
strap of ours lies in it. The usable L has the area WH - 0.4 W x 0.45 H = 0.82 WH.

We set W and H at RTL freeze so that cells and macros fill 53% of the L. With the kit's macro sizes,
8.930 by 42.000 um and 16.720 by 42.000 um, the macros take
16 x 8.93 x 42 + 4 x 16.72 x 42 = 6,001 + 2,809 = 8,810 um2. With about 7,000 um2 of cells the total
is 15,810 um2, and the L must be 15,810 / 0.53 = 29,830 um2, so WH = 29,830 / 0.82 = 36,378 um2. With
W = 1.6 H that gives H = 150.8 um and W = 241.3 um.

The first floorplan took H = 151.2 um and W = 241.92 um, with the notch from x = 145.152 um and
y = 83.16 um, for an estimated 52.8%. The routed design on it held 8,517 um2 of cells and taps, so
the L was 59.4% full.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit aadb537. Later RTL changes need a reason from a report, a review or a
failing test. One change came after the freeze, at commit 662f33d: the turn for the last table
entry (finding R22), one flop and a term of the bank grant, for a wait without a bound found on
reading the routed block's sign-off. Synthesis gives 41,322 cells with it, and the outline stays
as set. Release 1.2 changes the same grant again, for the case of findings R39 to R45, which the
two-bank pipeline model and the bench show failing on release 1.1: one more flop in the device
pipe (``d1_line_wait``) and the kept-entry term, with the outline and floorplan unchanged.
Release 1.3.1 changes the device pipe's re-check, so that it does not count the serialized lookup
in a cycle in which the turn keeps it off the table (Bank priority and throughput), for the cycle
that release 1.2's re-check lost. It adds no flop, and it is made in the metal layers of release 1.3's layout.
Release 1.4 mends three faults found by driving the ports: the DMA port register's wait for an
older lookup of its line, the completion of a registration that waits there, and the return of an
unused write-buffer credit at S3 or D3 (Ordering rules, Credits). Synthesis gives 42,107 cells
and 10,250 registers, one more than release 1.3.1, and the block is laid out in full again on
the same outline.
With the frozen netlist routed on the first outline, cells, taps and macros take
8,517 + 8,810 = 17,327 um2. At 53% the core of the L must be 17,327 / 0.53 = 32,692 um2. With a
core margin m = 1.08 um and the notch at 0.6 W and 0.55 H, the core of the L is
(W - 2m)(H - 2m) - 0.4 W x 0.45 H, which with W = 1.6 H gives H = 160.0 um.

We take 593 rows and 4,744 sites:

==========================  ==================
Die width W                 256.176 um
Die height H                160.11 um
Notch corner                (153.684, 88.02) um
Die area (the L)            33,628 um2
Bounding box                41,016 um2
Core of the L               32,733 um2
==========================  ==================

The notch corner is 0.6 W and 0.55 H rounded to the nearest site and row. The notch is 102.492 um
wide and 72.09 um tall. The routed design on this outline fills 52.9% of the core of the L (run R2
in the run table).

Macro rows
~~~~~~~~~~

The macros are 42 um tall, with all pins on their west edge in M4. They are placed R0 or MY only.
They stand in rows, paired so that two pin edges face one channel, and the other edges of
neighbouring pairs abut. The north strip of the west arm, above the notch line, is 151 - 83 = 68 um
tall, and the east arm is 83 um tall. Each holds one row and neither holds two.

=========  ============================================  ========  =========
Row        Place                                         Macros    Width
=========  ============================================  ========  =========
banks 0    along the north edge, west of the notch       10        135 um
and 1
bank 2     along the south edge of the east arm          5         70 um
bank 3     along the south edge, at the west end         5         70 um
=========  ============================================  ========  =========

A bank's five macros are 4 x 8.93 + 16.72 = 52.4 um wide. In the north row the two back-pointer
macros face each other across one channel. The ten macros then form five pairs, and five channels
of 6 um make 104.9 + 30 = 135 um of the 145 um strip. A bank alone has two pairs and one macro whose
pins face the logic across a channel of its own, 52.4 + 3 x 6 = 70 um. The channels carry wires only,
and a placement blockage keeps cells out of them, because rows that short get no tap cells. The hold
buffers of the SRAM inputs go at the channel mouths.

The serialized pipe and the conflict queue sit in the middle of the west arm, between the link pins
and the banks. The walker sits at the inner corner of the notch, and the device and DMA logic in the
south middle, where their pins are. We change the row arrangement when the first placement shows its
congestion and wire lengths, and the floorplan script finds every macro by its instance name.

Pins
~~~~

The pin counts follow from the port widths in "Snoop filter interface", section Ports.

==============================  ===============================  =====  ======  ==============
Edge                            Interfaces                       Pins   Span    Pitch
==============================  ===============================  =====  ======  ==============
west                            host link                        76     67 um   0.9 um
south                           device cache 114, DMA 58, test   208    100 um  0.5 um
                                34, ``clk`` and ``rst_n``
inner edges of the notch        translation                      54     120 um  2.2 um
north, west of the notch        configuration 81, ``pclk`` and   83     145 um  1.7 um
                                ``presetn``
==============================  ===============================  =====  ======  ==============

The span is the free length of edge that the macro rows leave. On the west edge it runs between bank
3 and the north row, from y = 42 to 109 um. On the south edge it lies between the bank 3 and bank 2
rows, with ``clk`` in the middle of the edge. The translation pins use the notch's south-facing edge
and the lower part of its west-facing edge, near the walker. The APB pins sit above the north row
and reach the bridge over the macros on M5 and M7, which the macros leave free because their
obstructions stop at M4. The APB budget of 5 ns covers that wire with room to spare. The finest
pitch, 0.5 um, is about ten M5 tracks, far from what each edge can hold.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps over cells and macros, and an M8 and M9 mesh, joined by
multi-cut via stacks that pass M6 and M7 narrowly to leave room for the clock trunks. Each macro's
M4 supply pins run across its full width and reach the M5 straps. The straps of each net stand at
most 4.4 um apart over the macros, so that at least two of each net cross the narrower macro
(8.93 um) wherever it sits. Signals use M1 to M7, and M8 and M9 carry power only.

The chip's bumps land on 16 um pads, each rail's pads 50 um apart, which puts about
29,964 / 2,500 = 12 pads of each rail over the L. Sign-off feeds each rail at the M9 points under
its pads, and our 3% covers everything from there to the cell rails.

The static drop must stay within 3% on each rail, 21 mV of the 0.7 V at TT, where sign-off takes
power. Each ``fakeram7_256x34`` counts 1.2 mW and each ``fakeram_256x64`` 2.0 mW. The macros
draw 16 x 1.2 + 4 x 2.0 = 27.2 mW, 39 mA. The kit's SRAM views also carry placeholder clock energy
of 1.345 pJ an edge, which is 1.345 x 2 x 850 MHz = 2.29 mW a macro and 45.7 mW for all twenty.
Sign-off would add that to the specified figures, giving about 73 mW, and the north row would reach
(13.6 + 22.9) mW / (135 x 42 um) = 6.4 W/mm2 in place of 2.4 (finding R10). A committed script
therefore makes run-time copies of the SRAM views with the power tables removed, and says why.
Each SRAM then counts exactly its specified power. Power and drop figures rest on these abstract
SRAM models and are marked as estimates.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers hold spare cells, so that a late logic fix can be made in the
metal layers alone. They stand in islands of one row, with the cells abutted:

=========================  ==========================  =====
Cell                       Use                         Count
=========================  ==========================  =====
``TIELOx1`` (RVT)          the island's tie-low        1
``NAND2x1``, ``NOR2x1``    inverting gates             1 each
``INVx1``                  inverters, or a mux select  2
``AOI21x1``, ``OAI21x1``   AND-OR and OR-AND inverts   1 each
``AO22x1``                 a 2:1 mux with an inverter  1
``XOR2x1``                 parity or compare           1
``BUFx4``                  a 20 um net                 1
``SDFHx1``                 a register                  1
``NAND2x1``, ``INVx1``     on a path with little       1 each
(SLVT)                     slack
=========================  ==========================  =====

The kit has no 2:1 mux, so the AND-OR with one of the island's inverters makes one. ``BUFx4`` is
the strength that the repairs use most for nets of about 20 um. An island is 13 cells and
5.8 um wide.

The islands stand on a square grid over the core, and the ECO's reach sets its pitch. A logic
change of a control unit needs a spare gate within about 20 um of the registers that it touches,
so that the new wire is no longer than a typical net of the unit. The grid point is the island's
centre, and a point that lies within 5 um of a macro, which covers the macros' keep-outs and the
channels between them, or that finds no free stretch of row within 5 um, moves by up to half a
pitch, nearest first, and is dropped if none serves. The rows of the notch and of the macro rows
hold no island.

The count follows from the pitch. At 20 um the grid over the L gave 52 islands once the points
near macros had moved, 676 cells, which is 1.2% of the 56,000 routed cells and more than the 1% we
aim for. At 23 um it gives 39 islands and 507 cells (0.9%), 56 um2, which raises the utilization by
0.2 points. Every register of the control units then has an island within 21 um, counted as the
Manhattan distance from the register's centre to the island's outline on the placed design
(``make spare-cells``). Registers that placement puts into a macro channel, most of them the APB
bridge's and ``csr``'s beside the north pins, are reported without a bar, because the channels
hold no island.

Each island has its own tie-low cell, which every input of its logic gates and the flop's data
input take. The outputs stay open. The spare flop is a scan flop with its scan enable on the
``scan_en`` net from its creation and its clock on the clock port's net, so the tree gives it an
ungated leaf. Its scan input is left to the stitch, which cuts the chains by location, so the
spares of each chain follow placement and the 16 chains stay balanced within one flop (finding
R48). An ECO that uses a spare flop needs no clock or scan change.

Sign-off's ``rtl`` and ``equiv`` checks needed no entry for the unused spares: their outputs drive
nothing, and the spare flops load a tied input, so both checks passed on the layout with the
islands without a declaration (run R12).

The islands are made after the taps and before global placement, named ``spare_LINE_COLUMN_ROLE``,
and placed FIRM, so that no placement moves them. Every spare gate, the tie cells and the tie nets
are marked dont-touch, so no repair resizes, removes or buffers them. The spare flops get the mark
once the tree is built, since the tree builder must connect their clock pins. ``make spare-cells``
checks on the final design that every spare cell kept its master and place and that each tie net
reaches only its own island.

Metal-only change
~~~~~~~~~~~~~~~~~

A later logic change in the metal layers alone uses the spare cells of the layout that
``eco/base_digest.txt`` records: release 1.4's final DEF, GDS and netlist, the kit as the flow reads
it and the tools' versions. Its stage rebuilds that layout, stops unless the rebuild matches the
record (finding R46), applies a list of spare cells taken and pins connected, and routes only the
touched nets, with sign-off's ``frozen`` check holding the base layers, pins and outline to the
rebuilt layout. Release 1.3.1 was made so on release 1.3's layout; its stage, patch and base
sources are kept in the tree, outside the build, and run at its own commit.

Clock tree
~~~~~~~~~~

The clock enters at ``clk`` in the middle of the south edge, at x = 128 um. The farthest registers lie
in the northwest corner, 128 + 160 = 288 um away, and the east arm's far end is 128 + 88 = 216 um
away. The trunk, from the root to the last buffer level before the registers, is routed on M6 and M7
only, by a layer range on each trunk net, with a rule of double spacing. Leaf nets
use the lower layers.

The tree is built of LVT cells, and gated and free branches get the same number of stages. The SRAM
clock pins hang on the register tree and get no tree of their own. The synthesized netlist at the
planned depth has 170 clock gates, on the pseudo-LRU groups of 16 sets, the conflict-queue
entries, the queue and table entries, the bank pipeline registers and ``csr``.

The tree is built in these steps, each in ``flow/layout/cts.tcl``:

- The clock gates and the test clock mux move to their LVT twins.
- Each clock gate is split by location into copies that drive at most 16 registers, placed among
  them, so that a gate ends its branch at the leaf level like a leaf buffer. With one gate for each
  enable, the tree builder put three buffer levels behind every gate, and gated registers came
  150 ps after the gates against 20 to 30 ps for free ones. The 170 gates become 806.
- The SRAM clock pins leave the clock net, the tree is built over the registers and gates with a
  skew aim of 40 ps, and each SRAM then gets a BUFx8 of its own. It is first fed from the net of
  the last-level cell (a leaf buffer that drives registers, or a clock gate) whose net's driver
  lies nearest, with at most three SRAM buffers on one net, and stands halfway between that driver
  and the SRAM's clock pin.
- The SRAM buffers then move to the feed that brings each SRAM's clock nearest the registers'
  mean arrival less 5 ps. Any load of the free tree (a buffer's input or a clock gate's clock pin)
  within 65 um may serve, with at most two SRAM buffers on one feed net, and the SRAM's arrival is
  predicted as the arrival at that load plus a buffer delay and a delay per micron to the SRAM, both
  fitted to the first feeds. The choice weighs the distance at 0.2 ps a micron, and the buffer stands
  0.6 of the way from the load to the pin. A reach of 90 um, three buffers on one net and the buffer
  halfway gave 65 ps of clock slew at SS on a feed net. Fed by distance alone, bank 0's SRAMs were the tree's latest sinks, 45 ps after the
  registers at SS, which left their data pins the least hold at FF (14.3 ps in release 1.2), and
  bank 3's way 3 came 12 ps before the earliest register, so the skew at SS rose from 53 ps in
  release 1.1 to 70 ps. Left on the clock net, the SRAMs would get a tree of their own, clocked well
  before the registers. Placed beside the pin, the buffer's input wire reached 60 to 75 um from its
  feed, and its clock slew passed 60 ps at SS. In release 1.2's first layouts the feed was chosen
  by the cell's own distance, and a clock gate at the far end of an upper-level net drew four SRAM
  buffers 50 um from that net's driver (66 ps of slew). Chosen by the driver's distance with no
  cap, nine buffers joined one leaf net (61 ps).
- Every clock net that reaches only tree cells (buffers, inverters, gates and the mux) is a trunk
  net. It gets the ``clock_trunk`` rule of the grade and the layer range M6 to M7. The tree has
  about 970 trunk nets.
- The rule doubles the spacing on M6 and M7 but keeps the minimum width of 0.032 um, because the
  layers' width table (0.032, 0.16, 0.288 um and up) has no double width. At 0.064 um the router
  wrote every trunk wire at the narrow width without the rule's spacing. At 0.16 um it hopped
  through M4 and M5 beside 137 of the trunk's vias, which the trunk audit refuses, and left nine
  spacing markers.
- Each trunk pin leaves by a via stack to M6. Every cell with a pin on a trunk net moves by whole
  sites until each such pin has a point 0.1 um clear of every M5 strap, where the straps' own stacks
  to the M2 rails leave no M5 track for a stack and the router jogged on M4. The driver of a trunk
  net to one load stands at least 1 um from it, because the router joined 100 clock gates to the
  buffers abutting them on M2 and M3 alone. These cells are then fixed in place. The router still
  steps between the M4 and M6 track grids inside a stack, since the two grids never meet, and the
  trunk audit counts those steps (run record L11).
- On the global routes, at SS, the driver of each buffered clock net whose slowest load reads over
  55 ps takes the next larger buffer of the tree. The tree builder sizes on estimated wires, and one
  upper net of the tree, 148 um to 13 loads behind a BUFx12f, read 62 ps at SS once routed.

The skew is at most 80 ps and the insertion delay at most 350 ps at every corner, measured from
``clk`` to every register and SRAM clock pin on nominal delays, with the 6% aging at SS and no OCV
derate (finding R11). OCV is taken in the timing checks instead. With late 1.113 and early 0.95 on
clock cells, a timing report would show 16% of the unshared latency as skew, 41 to 49 ps for a
balanced tree, which is not imbalance. The registers on port paths must also lie within 5% of the
period of the mean arrival, 59 ps in ``func``, at every corner.

The 1.0 GHz speed grade
-----------------------

A faster speed grade runs the same block, function, grade, outline and bench with ``clk`` at
1.0 GHz. One layout is made for it and signed off twice: under the 850 MHz configuration with the
specification's limits, and under a 1.0 GHz configuration whose limits differ only in the core
period, in the bound on crossings and asynchronous inputs, which follows the period (1.000 ns), and
in the macro power, which scales with the clock (1.412 mW a ``fakeram7_256x34`` and 2.353 mW a
``fakeram_256x64``). The constraints take the grade as a variable (``SPEED_GRADE``, 1000 or 850).
Synthesis, the flow and the views default to the faster grade.

The port budgets of the interfaces stay in absolute time, since they are the neighbours'
clock-to-output and wire delays. The scan ports' budget is 40% of the period, so it shrinks with
it. The time left inside is the period less the budget and the setup uncertainty:

=====================  ==============  ==================  ==================
Interface              Budget, func    Left, 850 MHz       Left, 1.0 GHz
=====================  ==============  ==================  ==================
host link              650 ps          491 ps              315 ps
device cache           470 ps          671 ps              495 ps
DMA                    530 ps          611 ps              435 ps
translation            410 ps          731 ps              555 ps
configuration          5 ns of 10      4,965 ps            4,965 ps
test                   40%             671 ps (470 ps)     565 ps (400 ps)
=====================  ==============  ==================  ==================

The crossings and the reset inputs are bounded to 1.000 ns at this grade, and the estimates of
Hard paths, made against 1.176 ns, leave 0.05 ns of the 1.000 ns period for the worst of them.

Where 1.0 GHz fails on the 850 MHz layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's layout, timed by sign-off with the 1.0 GHz constraints before any change
(``signoff run signoff/snoop_filter_1g.toml --only timing`` on the layout of run R7), misses setup
at SS in the functional mode at 42 of 22,295 endpoints, by -28.9 ps at worst and -0.46 ns in all.
Hold and the shift mode pass. We listed the failing endpoints from that run's database and
parasitics with OpenROAD's ``report_checks`` and sorted them by hand. By class, with the clock
arrivals at SS (launch late, capture early, as sign-off derates them):

==========================================  =========  ========  ===========  ===================
Class                                       Endpoints  Worst     Total        Clock arrivals
==========================================  =========  ========  ===========  ===================
gated launch: device queue's read pointer   1          -28.9 ps  -28.9 ps     launch 299,
into ``d1_stall``                                                             capture 242 ps
host link inputs (west edge) into the       15         -21.6 ps  -171.8 ps    capture 228 to
ingress queue's entries                                                       242 ps
host link inputs into the ingress queue's   9          -14.6 ps  -85.3 ps     capture 176 to
clock gates (``ENA``)                                                         182 ps
``d2h_rsp_ready`` (west edge) into the      1          -24.4 ps  -24.4 ps     capture 237 ps
response credits
``dma_done_valid`` (south edge) into the    1          -5.4 ps   -5.4 ps      capture 241 ps
conflict queue
broadcast: serialized pipe's S1 line into   14         -11.7 ps  -134.9 ps    launch 281,
bank 2's write buffer                                                         capture 228 to 239
conflict queue's hold id into the error     1          -11.7 ps  -11.7 ps     launch 280,
counters                                                                      capture 237 ps
SRAM inputs and outputs                     0
==========================================  =========  ========  ===========  ===================

The worst path into an SRAM, from the S1 line to bank 2, had +188.6 ps at 850 MHz and so +12.6 ps
at 1.0 GHz, on the same route as the failing broadcast. The port budgets count from the mean
arrival at the registers, 285 ps late at SS. A port path therefore loses the spread between the
late and early derates of the tree on top of its budget, 53 ps at SS (19% of the latency, since
the slews are derated too).

What limits each class, and the fix at its cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Internal classes (gated launch, the broadcast, the conflict queue's hold id, the S1 route to the
  SRAMs). The repairs of release 1.0 aimed at 60 ps over 1.176 ns and stopped there, and these paths
  had no reason to be faster. Fix: synthesis, placement and every repair aim at the 1.0 GHz
  constraints. Where a path still misses after that, the launch register behind a late gated branch
  gets an earlier clock, or its capture register a later one (finding R29: the worst launch
  register already takes the clock 58 ps after its capture register, so a later launch clock would
  make it worse).
- Port inputs. Each input is registered next to its pin, so the logic is a buffer and the wire to
  the register, and hold sets the rest. With the input's minimum delay of 0 against the reference's
  early arrival and the capture clock late, an input into the ingress queue needs 58 ps of delay at
  SS and 35 ps at FF to meet hold at all, and FF binds, where a buffer is 2.5 times faster than at
  SS. The repairs after the tree ran without the dont-use list of synthesis and placement, took the
  weak hold buffers (``HB1xp67``, 65 ps a stage at SS), and padded ends that already met the aim. The
  host link's inputs then carried four to six buffers, 160 to 200 ps at SS, with hold slack of
  +100 ps at SS and +44 ps at FF. Fix: every repair session applies the dont-use list, and the hold
  repairs mend only the ends that miss the aim and pad no others. A later clock at a port register
  does not help here: for a hold-bound input each picosecond of later clock costs about 0.35 ps of
  setup, since hold wants 1.113 ps more delay at SS for it, and an output loses the whole of it. The
  enable of a clock gate is captured at the gate, 107 ps ahead of the reference, and no register's
  clock moves it. A port register is moved only for a path that setup binds and while its hold
  keeps the aim; none needed it.
- Vt: the SLVT share of release 1.0 is 2.9% of the 35% allowed. The repairs' sizing and Vt swaps
  may use more SLVT where a path needs it, and the share is checked at sign-off.
- RTL retiming is the last resort, only where a path can't close otherwise, with the report that
  shows it. It would move logic between registers inside a stage and keep every port's cycle and
  the file list (finding R28), because the bench is locked. None was needed.

Attempts
~~~~~~~~

Each attempt is the whole flow at 1.0 GHz. The flow's figures are its own timing of the final
database on OpenROAD's extraction, at SS in the functional mode for setup and at FF for hold.

=============================================  ========  =======  ======================================
Change                                         Setup     Hold FF  Note
=============================================  ========  =======  ======================================
1. constraints at 1.0 GHz through synthesis    +5.0 ps   +15.7    sign-off's figures; ``presetn`` lost
   and every repair, release 1.0's grid                           its port buffer (``electrical``)
2. as 1, M8 pairs every 12.6 um, and the       +14.3 ps  +16.0    eight clock slews over 60 ps at SRAM
   dont-use list in every repair session                          clock buffers
3. as 2, hold repairs pad no ends that meet    +52.0 ps  +12.9    hold at FF under the 15 ps aim
   the aim, SRAM clock buffers halfway to
   their feed
4. as 3, hold aim 18 ps, the reset inputs'     +45.4 ps  +16.1    the layout of release 1.1
   port buffers kept
=============================================  ========  =======  ======================================

In the fourth, every endpoint under 60 ps of setup is a host link input into the ingress queue:
into its occupancy count (+45.4 ps), the enables of its entries' clock gates (+50.9 ps), and its
entries' tag, address and opcode (+59.5 ps and more). These are mostly the logic levels of the queue's
write behind the input; the worst also carries one hold buffer of 33 ps at its end. The setup aim of 60 ps is not met there.

Power grid at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the cells' power grows with the clock and the macros count 1.18 times their 850 MHz
power. Release 1.0's layout then draws 45.8 mW and drops 3.37% on VDD, which fails, and 2.63% on
VSS. Its worst point, the clock buffer of bank 1's back-pointer SRAM at the north edge, lay 16 um
north of the last VDD strap on M8, where only the M5 straps carried the current. The M8 straps now
stand in pairs of VSS and VDD, 3 um apart, every 12.6 um from y = 3 um to y = 157.2 um, so that each
rail has a strap along the south and the north edge and no point lies more than 12.6 um from one.
The bumps, the M9 straps and the feed points stay as they were.

Trial layouts at 1.0 GHz, sign-off's drop:

==========================================  =========  =========
M8 straps                                   VDD drop   VSS drop
==========================================  =========  =========
release 1.0's, one of each net every 25 um  3.37%      2.63%
pairs every 25.2 um                         3.99%      7.52%
pairs every 12.6 um (chosen)                2.42%      1.90%
==========================================  =========  =========

The trials' figures are of trial layouts; on the layout of release 1.1 the chosen grid drops 2.64%
on VDD and 1.90% on VSS at 1.0 GHz (run R8). Pairs every 25.2 um have as many straps of each net as
release 1.0 and made both rails worse, VSS by far. The cause was not traced, so the straps' number alone does not explain the gain at 12.6 um.
The chosen grid doubles the via stacks from M5 to M8 through the trunk layers M6 and M7, so the
trunk audit and sign-off's routing and DRC checks are read on it.

Size
----

We first expected about 8,000 flops. Of these, 3,072 are pseudo-LRU and 32 x 43 = 1,376 are in the
conflict queue. Synthesis was expected to give 28,000 to 35,000 cells, and gave 41,123 cells with
10,246 registers. The clock tree, hold buffers on the
16 x 44 + 4 x 74 = 1,000 SRAM inputs, and repair bring this toward 50,000 placed cells.

The specification's limits set the ceiling, ``cells``, to 100,000, twice the estimate. If the
design is off 50,000 with the depth at its bound, we correct the estimate and neither pad nor cut
the design.

The first full synthesis at the planned depth gave more than the estimate, because the write
buffers hold whole back-pointer words and the outstanding table carries its own comparators.
We measured three depths with the same RTL and constraints (run P3 in the run table):

=========  ==================  =========  ==================
depth      synthesized cells   registers  placed cells
=========  ==================  =========  ==================
24         40,045              9,902      about 47,900
32         41,123              10,246     49,230
40         42,813              10,590     about 51,300
=========  ==================  =========  ==================

A conflict-queue entry costs about 135 to 210 cells, more than the 110 first estimated. The placed
figures at 24 and 40 are scaled from the placed-to-synthesized ratio at 32 (1.20). We keep 32,
which comes nearest 50,000 placed cells at global placement. The clock tree, its split clock gates,
hold repair and the routed repair took the count from 49,337 placed cells (run P4) to 54,272
routed standard cells besides 5,496 taps (run R2). Scaled the same way, 24 entries would give about
52,900 routed cells. The depth was set by the placed count, as the plan asks, and the RTL is frozen
at 32.

Sign-off and our own checks
---------------------------

The level is ``snoop_filter``, with modes ``func`` and ``shift`` and corners SS, TT and FF. The
``signoff`` command judges everything it measures, against the specification's limits. That
includes the two bench figures, which the bench prints. One is the sustained rate, at least 2,000
serialized and device lookups per 1,000 cycles on the workload. The other is the snoop latency
without contention, held to the limit given in Pipelines.

Our own scripts measure the rest, and each fails when it cannot run and is seen to fail on a
damaged input:

- the bench's measurement of the snoop latency and the sustained lookup rate (runs ``latency`` and
  ``workload``), which prints the two figures, and of the single-bank rate of one updating lookup
  every two cycles (run ``single_bank``),
- skew and insertion delay as defined in Clock tree, at SS with the grade, TT and FF
  (``make clock-check``),
- the SLVT share, at most 35% of cells (``make vt-share``),
- utilization over the L, 53% within one point at the floorplan of the frozen RTL
  (``make utilization``, which reports the figure),
- pin sides as in Pins, and every macro R0 or MY (``make floorplan-check``),
- the clock-trunk audit, which must read zero trunk wire below M6 beyond the via stacks at buffer
  pins (``make trunk-audit``, from the routed DEF),
- a shift simulation that passes a pattern through every chain (``make scan-shift``),
- a short four-state simulation in which no control output (a ``valid``, ``ready``, ``apb_ready``
  or ``apb_slverr``) is unknown once both resets have ended (``make reset-check``),
- the derates on the worst hold path at SS, late 1.113 on the capture clock (``make hold-derate``,
  finding R18).

``make signoff`` runs the whole sign-off and then all of these on the routed design.
