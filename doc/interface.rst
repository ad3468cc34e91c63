Snoop filter interface
======================

The snoop filter keeps an inclusive directory of the host lines held in the NIC's device
cache. It answers host snoops from that directory, and back-invalidates device lines when a
snoop, its own replacement or a translation invalidation requires it. This note gives what is
seen at the ports and registers, fully enough to verify the block from. Sizes and the pipeline
behind the ports are in the plan.

Conventions
-----------

Every interface with a ``valid`` and a ``ready`` transfers on a rising edge of its clock at which
both are high. The block never lowers a ``valid`` that it drives before the transfer, and keeps
the payload stable meanwhile. The block does not require its neighbours to do the same, but it
samples a payload only in the cycle of the transfer. ``dc_ack`` has no ``ready`` and is always
taken.

A host line address is 42 bits, the 48-bit host physical address without its six offset bits.
The block splits it into tag ``addr[41:10]``, set ``addr[9:2]`` and bank ``addr[1:0]``.

Every input is registered next to its pin and every output comes from a register, so no path
goes straight from an input to an output. All times below are counted in ``clk`` edges.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns) in functional mode and 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Synchronized inside by two flops.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion. Synchronized inside by two flops.

Each reset must stay low for at least three cycles of its own clock, with that clock running. The
reset takes effect at the third rising edge after it falls, so from power-up the outputs of a
domain are defined only from that edge on, and a shorter reset leaves them unknown for a cycle
after its release.

The core reset is the reset of the whole coherent interface. ``rst_n`` passes through two
synchronizing flops, so the core enters reset at the third rising edge of ``clk`` after ``rst_n``
falls and leaves it at the third after ``rst_n`` rises. Transfers in the edges before the reset
takes effect are dropped with the rest of the state. The block then writes
state I into every way of every set, all banks in parallel, which takes 256 cycles. Until
that clear is done, ``h2d_req_ready``, ``dc_req_ready``, ``dma_req_ready``, ``dma_done_ready``
and ``ats_inv_ready`` stay low, and ``d2h_rsp_valid``, ``dc_binv_valid`` and ``ats_cpl_valid``
stay low. A core reset drops every tracked line, every queued snoop, every DMA registration,
every outstanding back-invalidate and any page walk. The host link layer, the device cache,
the DMA engine and the translation cache must be reset together with the core, and none of
them alone. Acknowledgements that arrive for back-invalidates issued before the reset are
counted as errors. The configuration register and the error counters are in the core domain,
so a core reset clears them.

Counting the first edge of ``clk`` at which the core sees ``rst_n`` high as edge 0, the readys of
the five request ports rise together after edge 259, so a request is first accepted at edge 260, at
both grades, and is handled normally. Status bit ``STATUS.ready`` rises with them.

An APB reset alone (``presetn`` low, ``rst_n`` high) resets only the APB bridge. It leaves the
configuration and the counters as they are, and the coherent ports keep working. An APB
access cut by ``presetn`` is abandoned without changing any register beyond what the core had
already done, because the handshake between the bridge and the core is four-phase. The
first access after ``presetn`` rises completes normally.

``pclk`` may stay stopped in functional mode, with ``presetn`` low, from power-up on too. The
coherent ports do not need it. The core takes a configuration request only after it has seen the
request low, so a bridge that was never reset starts nothing.

Ports
-----

Host link (west edge)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``h2d_req_valid``
     - 1
     - in
     - Snoop request valid.
   * - ``h2d_req_ready``
     - 1
     - out
     - The snoop queue can take a request.
   * - ``h2d_req_opcode``
     - 3
     - in
     - Snoop kind, see the encodings.
   * - ``h2d_req_addr``
     - 42
     - in
     - Host line address.
   * - ``h2d_req_tag``
     - 12
     - in
     - Host tag, returned with the response.
   * - ``d2h_rsp_valid``
     - 1
     - out
     - Response valid.
   * - ``d2h_rsp_ready``
     - 1
     - in
     - The host takes the response.
   * - ``d2h_rsp_opcode``
     - 3
     - out
     - Response kind, see the encodings.
   * - ``d2h_rsp_tag``
     - 12
     - out
     - The tag of the snoop that it answers.

Device cache (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``dc_req_valid``
     - 1
     - in
     - Allocation or eviction valid.
   * - ``dc_req_ready``
     - 1
     - out
     - The device queue can take a request.
   * - ``dc_req_op``
     - 1
     - in
     - 0 allocation, 1 eviction.
   * - ``dc_req_state``
     - 2
     - in
     - State of an allocated line, S or E. Ignored for an eviction.
   * - ``dc_req_addr``
     - 42
     - in
     - Host line address.
   * - ``dc_req_index``
     - 14
     - in
     - Translation-cache index of the line, kept as its back-pointer. Ignored for an eviction.
   * - ``dc_binv_valid``
     - 1
     - out
     - Back-invalidate valid.
   * - ``dc_binv_ready``
     - 1
     - in
     - The device cache takes the back-invalidate.
   * - ``dc_binv_addr``
     - 42
     - out
     - Line to invalidate.
   * - ``dc_binv_id``
     - 4
     - out
     - Outstanding-table entry, returned by the acknowledgement.
   * - ``dc_ack_valid``
     - 1
     - in
     - Back-invalidate acknowledged.
   * - ``dc_ack_id``
     - 4
     - in
     - The ``dc_binv_id`` being acknowledged.

DMA (south edge)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``dma_req_valid``
     - 1
     - in
     - DMA registration valid.
   * - ``dma_req_ready``
     - 1
     - out
     - The registration register is free.
   * - ``dma_req_id``
     - 6
     - in
     - DMA id, below ``CQ_DEPTH``.
   * - ``dma_req_addr``
     - 42
     - in
     - Line that the DMA reads or writes in the device cache.
   * - ``dma_done_valid``
     - 1
     - in
     - DMA completion valid.
   * - ``dma_done_ready``
     - 1
     - out
     - The completion can be taken.
   * - ``dma_done_id``
     - 6
     - in
     - DMA id that completes.

Translation cache (inner edges of the notch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ats_inv_valid``
     - 1
     - in
     - Page invalidation valid.
   * - ``ats_inv_ready``
     - 1
     - out
     - The walker can take a page.
   * - ``ats_inv_page``
     - 36
     - in
     - Host page number, ``addr[47:12]`` of the host physical address.
   * - ``ats_inv_index``
     - 14
     - in
     - Translation-cache index being invalidated.
   * - ``ats_cpl_valid``
     - 1
     - out
     - The page walk is complete.
   * - ``ats_cpl_ready``
     - 1
     - in
     - The translation cache takes the completion.

Configuration (north edge, ``pclk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``apb_addr``
     - 12
     - in
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_sel``
     - 1
     - in
     - PSEL.
   * - ``apb_enable``
     - 1
     - in
     - PENABLE.
   * - ``apb_write``
     - 1
     - in
     - PWRITE.
   * - ``apb_wdata``
     - 32
     - in
     - PWDATA.
   * - ``apb_rdata``
     - 32
     - out
     - PRDATA, valid in the cycle with ``apb_ready`` high, else zero.
   * - ``apb_ready``
     - 1
     - out
     - PREADY.
   * - ``apb_slverr``
     - 1
     - out
     - PSLVERR, valid in the cycle with ``apb_ready`` high.

Test (south edge)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable of the 16 chains and test enable of every clock gate. 0 in functional mode.
   * - ``scan_mode``
     - 1
     - in
     - Puts the ``pclk`` registers on ``clk``. 0 in functional mode.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs. Low in the RTL and joined to the chains in the layout, where in functional
       mode each one shows the last register of its chain. Their value carries no function.

Encodings
---------

.. list-table:: Snoop opcodes (``h2d_req_opcode``)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 3'b001
     - SnpData
     - The host wants the line shared. E becomes S.
   * - 3'b010
     - SnpInv
     - The host wants the line exclusive. The device copy is back-invalidated.
   * - 3'b011
     - SnpCur
     - The host wants the current state. Nothing changes.
   * - others
     - reserved
     - Answered as SnpCur and counted in ``ERR_OPCODE``.

.. list-table:: Response opcodes (``d2h_rsp_opcode``)
   :header-rows: 1

   * - Code
     - Name
     - Sent for
   * - 3'b000
     - RspIHitI
     - A miss, of any snoop kind.
   * - 3'b001
     - RspIHitSE
     - A SnpInv hit, after its back-invalidate is accepted.
   * - 3'b010
     - RspSHitSE
     - A SnpData hit.
   * - 3'b011
     - RspVHitV
     - A SnpCur hit (and a reserved opcode that hits).

.. list-table:: Line states (``dc_req_state`` and the directory)
   :header-rows: 1

   * - Code
     - State
   * - 2'b00
     - I
   * - 2'b01
     - S
   * - 2'b10
     - E
   * - 2'b11
     - reserved

Directory behaviour
-------------------

The directory holds 4 banks of 256 sets of 4 ways, 4,096 lines. Each tracked line has a state
(S or E) and a back-pointer, the 14-bit translation-cache index given with its allocation, kept
with two parity bits.

Host snoop
~~~~~~~~~~

A snoop looks its line up and is answered with the tag it came with. Responses leave in the
order in which their snoops were accepted. The host holds a device read of a line while its own
snoop of that line is open.

.. list-table::
   :header-rows: 1

   * - Snoop
     - Line state
     - Response
     - Directory after
     - Back-invalidate
   * - any
     - not tracked
     - RspIHitI
     - unchanged
     - none
   * - SnpData
     - S or E
     - RspSHitSE
     - S
     - none
   * - SnpInv
     - S or E
     - RspIHitSE
     - not tracked
     - one, accepted before the response is sent
   * - SnpCur
     - S or E
     - RspVHitV
     - unchanged
     - none

A response of kind RspI (RspIHitI or RspIHitSE) is sent only when no back-invalidate of its line
is waiting to be accepted by the device cache. A SnpInv of a line whose back-invalidate has
been decided (by a victim choice or a walk) misses and answers RspIHitI no earlier than the device
cache's acceptance of that back-invalidate. Whether it also waits for the acknowledgement is free.

Allocation and eviction
~~~~~~~~~~~~~~~~~~~~~~~

The device cache sends an allocation, and the block accepts it, before the device cache asks the
host for the line. An allocation writes the line with its state and back-pointer into the
lowest-numbered invalid way of its set. When the set has no invalid way, the pseudo-LRU victim is
replaced and its line gets a back-invalidate. The victim stays in the outstanding table until
acknowledged.

Each set has three pseudo-LRU bits, 0 after the clear. Bit 0 picks the pair of ways (0 picks ways
0 and 1, 1 picks ways 2 and 3), bit 1 picks way 0 or 1 within the first pair and bit 2 way 2 or 3
within the second (0 picks the lower way). The victim is the way that the bits pick. Every
allocation, into an invalid way or over a victim, then sets bit 0 to point at the other pair and the
bit of its own pair to point at the other way of that pair. Snoops, evictions and walks do not move
the bits.

An eviction of a tracked line makes it invalid. An eviction that misses changes nothing and is
not an error, because it can legally cross its line's back-invalidate.

The device cache allocates only a line that it does not hold. The block finds a breach of this
rule only when the line is tracked, so the outcome of an allocation of a line that the device cache
still holds is free unless the block finds the line tracked. It sends an eviction of every line
that it drops, also of a line dropped on a back-invalidate and of a fill that a back-invalidate
cancelled (see Back-invalidates), before it allocates that line again. A device cache cannot tell
a stale back-invalidate from a current one, and without that eviction the line's next allocation
could find it still tracked. After a current back-invalidate the eviction misses and changes
nothing.

.. list-table:: Device requests that change nothing and are counted
   :header-rows: 1

   * - Request
     - Counter
   * - Allocation of a line that is already tracked
     - ``ERR_ALLOC_TRACKED``
   * - Allocation with state I or the reserved code, whether or not the line is tracked
     - ``ERR_STATE`` alone

Back-invalidates
~~~~~~~~~~~~~~~~

A back-invalidate carries the line and an id from 0 to 15, the entry that it holds in the
outstanding table. The device cache stops hitting on the line in the cycle in which it accepts
the back-invalidate, and must acknowledge it (``dc_ack_valid`` with the same id) within a bounded
time, without waiting on the block. The id is free again after the acknowledgement. At most 16
back-invalidates are outstanding. An acknowledgement of an id that is free, or whose
back-invalidate the device cache has not yet accepted, is counted in ``ERR_ACK`` and changes
nothing.

A line counts as held by the device cache from the acceptance of its allocation, while its fill
is still pending too. A back-invalidate of the line that it accepts before the data has arrived
cancels the fill, so the data is discarded when it arrives and never installed. The device cache
then owes an eviction of the line, as for any line it drops, and must allocate the line again
before it asks the host for it again. This is an integration rule for the device cache, and it
holds for a back-invalidate from any source (a victim choice, a SnpInv hit or a page walk). The
directory stops listing the line when the back-invalidate is decided, so an installed fill would
leave a line in the device cache that no snoop or walk can find.

Back-invalidates are presented in the order in which they were decided, except as the DMA rule
below holds one back. A back-invalidate held back by a DMA does not hold back the others, and the
order between it, once its ``dma_done`` releases it, and those decided while it was held is free.

DMA registration
~~~~~~~~~~~~~~~~

The DMA engine registers each line before it reads or writes it in the device cache, and only for
a line that the device cache holds. The id must be below ``CQ_DEPTH`` and free. ``dma_req`` and ``dma_done`` each take at most one
transfer every two cycles. ``dma_done`` frees
the id, and never waits on a later ``dma_req``. A ``dma_done`` and a ``dma_req`` of one id accepted
at the same edge act in that order, so the id is registered again for the new line.

An accepted ``dma_req`` is registered at once unless an older lookup of its line holds it back. It
then waits, with ``dma_req_ready`` low, while a snoop or walk lookup of its line that was at S1 or
later when the ``dma_req`` was accepted is still being looked up, and while a back-invalidate of
its line decided before it is waiting or outstanding. A snoop or walk lookup of its line that has
not yet entered the serialized pipe (it waits in the snoop queue, or for its turn) does not hold it
back, and waits for the registration too. A ``dma_done`` of its id accepted while it waits ends it without registering
it and without counting an error, and both DMA ports open again. A DMA finishes without waiting on the host link.
If the device cache accepts a back-invalidate of the line while the DMA's ``dma_req`` waits or
its id is registered, which a back-invalidate decided before the ``dma_req`` can do, the DMA engine
sends ``dma_done`` as soon as that ``dma_req`` has been accepted, moves no data under the id, and
reads the line over the link without an id. The device cache does not evict a line while a DMA
request or registration of that line is open.

.. list-table:: DMA requests that change nothing and are counted
   :header-rows: 1

   * - Request
     - Counter
   * - ``dma_req`` with an id at or above ``CQ_DEPTH``
     - ``ERR_DMA_RANGE``
   * - ``dma_req`` with an id that is registered
     - ``ERR_DMA_LIVE``
   * - ``dma_done`` with an id at or above ``CQ_DEPTH``
     - ``ERR_DMA_RANGE``
   * - ``dma_done`` with an id that is free
     - ``ERR_DMA_FREE``

Page invalidation
~~~~~~~~~~~~~~~~~

A page invalidation looks up the 64 lines of the 4 KB page ``{ats_inv_page, 6'dN}``, N from 0
to 63. Each line that is tracked and whose back-pointer equals ``ats_inv_index``, or whose
back-pointer fails its parity check, is made invalid and gets a back-invalidate. A parity failure
is counted in ``ERR_PARITY``. ``ats_cpl_valid`` rises once all 64 lookups are done and every
back-invalidate that the walk issued has been acknowledged. The walker takes one page at a time:
``ats_inv_ready`` is low from the acceptance of a page until its completion is taken.

The walk finds a line only through the index given with its allocation, so every index that a
tracked line carries must stay bound to that line's page until the line is invalidated. These are
integration rules for the translation cache and the device cache:

- Before the translation cache replaces an entry, or drops it for any reason other than a core
  reset, it sends ``ats_inv`` with the entry's page and index. It reuses the entry only after it has
  taken the ``ats_cpl``.
- A host invalidation of a page is sent as one ``ats_inv`` for each entry that holds a translation
  of the page.
- The device cache sends an allocation under an index only while that entry holds the line's page.
  Every allocation under an entry is accepted before the entry's ``ats_inv`` is sent, because the
  walk may already have passed the line's set.

Without the first rule, a line allocated under entry 5 keeps back-pointer 5 after the entry is
replaced silently and its page is translated again into entry 9, and the host's invalidation of the
page, sent with index 9, skips it.

Ordering where requests meet
----------------------------

"Accepted" means the transfer at the port. "Registered" for a DMA means from the acceptance of
its ``dma_req`` to the acceptance of its ``dma_done``.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Snoop of L, allocation of L accepted earlier
     - The snoop sees the allocation.
   * - Snoop of L, allocation of L accepted at the same edge or later
     - Free. The snoop either misses (and the allocation then stands) or sees the allocation and acts
       on it. The directory ends consistent with the order that the block chose.
   * - Snoop of L, DMA of L registered before the snoop is accepted
     - The snoop is answered only after the DMA's ``dma_done`` is accepted. Later snoops wait behind it.
       A ``dma_req`` of L accepted while the snoop waits at S1 or later is held until the snoop
       has been looked up. One accepted while the snoop has not yet entered the serialized pipe
       (it waits in the snoop queue, or for its turn) is registered at once, and the snoop waits
       for it too. The snoop therefore waits only for the DMAs of L registered before it entered the
       serialized pipe. A walk lookup of L acts the same.
   * - Snoop of L accepted before a ``dma_req`` of L
     - Free. The snoop may be answered before or after the DMA completes.
   * - ``dma_req`` of L while a back-invalidate of L is waiting or outstanding
     - The registration is taken, and that back-invalidate completes as decided. No back-invalidate
       of L that is decided after the ``dma_req`` is accepted is presented before its ``dma_done``.
   * - Allocation into a full set whose victim line V has a DMA registered
     - The allocation completes. The back-invalidate of V is presented only after the ``dma_done`` of V.
   * - Eviction of L and a back-invalidate of L (victim, SnpInv or walk) crossing
     - The eviction misses and changes nothing, and no error is counted. The back-invalidate must
       still be acknowledged.
   * - Back-invalidate of L accepted by the device cache while the fill of L is pending
     - The fill is cancelled and its data never installed. The device cache evicts L before it
       allocates L again.
   * - Two device requests of one set
     - In acceptance order. Each sees the other's update.
   * - Snoop of L, eviction of L accepted earlier
     - Free while the eviction waits in the device queue or at the issue stage. The snoop may hit,
       and a SnpInv hit then sends a back-invalidate that the device cache acknowledges like any
       other.
   * - Snoop and device request of one set, different lines
     - Free, with the outcome of one order of the two. A snoop can pass device requests of other
       lines of its set that wait in the device queue or at the issue stage. In an idle block,
       requests accepted three or more edges apart act in acceptance order.
   * - Page walk and device requests
     - The walk sees every device request accepted before its ``ats_inv``. Device requests accepted
       during the walk are ordered freely against the walk's lookups of their set.
   * - Page walk and snoops
     - Snoops and walk lookups share the serialized pipe, taken in turn. Each sees the other's earlier updates.
   * - ``dma_done`` and device requests
     - Free. A ``dma_done`` frees its id at once and waits on no device request.
   * - ``dma_done`` of an id whose ``dma_req`` waits to be registered
     - Taken at once. The registration ends without an entry and without an error.
   * - Back-invalidates of one line
     - A line has at most one back-invalidate waiting or outstanding at a time, while the device
       cache allocates only lines that it does not hold.

Throughput and latency
----------------------

The block takes one serialized lookup (a snoop or a walk lookup) and one device lookup in each
cycle when they use different banks. On the same bank the serialized lookup goes first, except
that a device lookup that has waited four cycles for its bank takes it. A serialized lookup that
loses its bank reads two cycles later at the earliest. Against a stream of SnpCur of one bank,
eviction misses of that bank therefore take one lookup in three and the snoops two (about 333 and
667 per 1,000 cycles).

A SnpInv, a walk lookup and an allocation each take an entry of the outstanding back-invalidate
table before they read their bank. An entry frees on an acknowledgement, or when a lookup that took
one issues no back-invalidate (a SnpInv or walk lookup that misses, an allocation without a victim).

A table entry goes to the serialized lookup first after reset. When the serialized pipe takes an
entry while an allocation waits at the device issue stage, the turn passes to the device. From then
on no SnpInv or walk lookup takes an entry until that allocation has taken one, even in cycles when
the allocation itself is stalled by a lookup of its set or by its bank's write-buffer credits. This
does not apply while the allocation waits for the acknowledgement of a back-invalidate of its own
line. The turn returns to the serialized pipe when an allocation takes an entry. An allocation
that waits at the issue stage for a table entry, and on nothing of its own line, therefore takes the
first or the second entry that frees, whatever the snoop stream does, and the serialized pipe takes
at most one entry while it waits. Under a stream of SnpInv hits in the other banks every entry
frees on an acknowledgement, and the allocation reads its bank at most four cycles after the second
``dc_ack`` handshake that follows its arrival at the issue stage. Its wait is thus bounded by the
time the device cache takes for two acknowledgements (see Back-invalidates).

While an allocation holds the turn, a SnpInv or walk lookup that waits for a table entry never
delays it, and the edge at which it shows at the ports after its entry frees is exact. Take an
allocation into a full set that waits at the issue stage and holds the turn, with no other device
request ahead of it and no back-invalidate of its own line outstanding. For example, with no table
entry free, the allocation is accepted and then a SnpInv hit of another bank, and the next
acknowledgement's entry goes to the SnpInv. Let E be an edge that accepts a ``dc_ack`` handshake
while no table entry is free, and let these hold from edge E - 8 until the allocation's victim is
offered:

- no page walk is open, and no snoop of the allocation's bank is open (accepted and not yet
  answered) except at most one SnpCur of another line of its set, accepted at edge T while no other
  snoop is open, whose line has no back-invalidate outstanding;
- ``dc_binv_ready`` and ``d2h_rsp_ready`` are high, no other back-invalidate waits to be
  presented, and no DMA is registered.

The device cache then first samples the victim's back-invalidate (``dc_binv_valid`` high, with the
victim's line on ``dc_binv_addr``) at edge E + 10. A SnpCur accepted at edge T = E - 2 or
T = E - 1 moves it to edge T + 13, because the allocation waits while the SnpCur is at S1 and S2,
and one accepted at any other edge leaves it at E + 10. Snoops of other banks, including SnpInv hits that
wait for an entry at S1 or behind it, move neither edge.

A serialized lookup that waits for an entry has no bound. A SnpInv or walk lookup that is stalled
by a device request of its own set, or of its bank's last write-buffer credit, in each cycle that
an entry frees can lose every entry to allocations in other banks, for as long as the device keeps
sending such requests. It can also lose entries without being stalled, to an allocation of its own
bank that has waited its four cycles and takes the bank when both are ready. Its wait ends when the
device cache stops sending requests to the lookup's bank. The entry
is not kept for a serialized lookup, for two reasons. Kept without a condition, it deadlocks when
the lookup waits on an allocation of its own line that waits for the kept entry. Kept only while the
lookup waits on no device request of its own line, it meets the device lookup's bank aging: an
allocation that has waited its four cycles on the same bank refuses the bank to S1 while the kept
entry refuses the table to D1, and both lose the grant in every cycle.

A device lookup that changes the directory uses its bank twice, a read and a later write from the
write buffer, which drains in cycles when neither pipe reads that bank. A stream of such lookups
that all use one bank therefore runs at one every two cycles there. Responses leave in order, and
a SnpInv hit is answered two edges later than other snoops, so each SnpInv hit holds the response
stream, and the snoops behind it, for two cycles. A snoop of a line with a DMA registered waits
for the ``dma_done``.

Two lookups a cycle are sustained exactly when all of these hold:

- no snoop is a SnpInv hit, and no snoop meets a registered DMA or an outstanding back-invalidate
  of its line;
- each bank is read by at most one lookup a cycle, and every bank that an updating lookup read
  gets a cycle without reads before its write buffer fills (both streams rotating over the four
  banks, two banks apart, meet this with room to spare);
- no two lookups of one set are less than four cycles apart, which the rotation also gives;
- the host takes every response and the device cache every back-invalidate when offered.

A snoop with no contention is answered in this many edges from the one that accepts it:

.. list-table::
   :header-rows: 1

   * - Case
     - Edges to ``d2h_rsp_valid``
     - Edges to the host's sample
   * - Miss, SnpData hit, SnpCur hit
     - 6
     - 7
   * - SnpInv hit, ``dc_binv_ready`` high
     - 8
     - 9

The specification's limit is 10 cycles from acceptance to the response.

Registers
---------

Registers are 32 bits, at word addresses. Reads of unused bits return zero. An access to an
address that is not listed completes with PSLVERR and zero data. While the core is in reset or
clearing its SRAMs, and for up to three ``pclk`` cycles after the clear ends (the time for the
ready status to cross into ``pclk``), every access completes with PSLVERR and zero data and
changes nothing. ``apb_rdata`` is zero on the completion of a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5346, [15:8] 0x01, [7:0] ``CQ_DEPTH``.
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``ready`` (clear done). [1] ``walk_busy``, 1 from the acceptance of ``ats_inv`` until
       its ``ats_cpl`` is taken. [8:4] back-invalidates decided and not yet acknowledged, those
       held back by a DMA included (0 to 16). [21:16] DMA ids in the conflict queue (0 to 48), where
       a ``dma_req`` that waits in the port register counts once it enters.
   * - 0x008
     - ``CONTROL``
     - RW
     - [0] ``count_enable``, reset value 1. The error counters count only while it is 1.
       [1] ``count_clear``, write 1 to clear every error counter, reads 0.
   * - 0x010
     - ``ERR_ALLOC_TRACKED``
     - RO
     - [15:0] saturating count.
   * - 0x014
     - ``ERR_STATE``
     - RO
     - [15:0] saturating count.
   * - 0x018
     - ``ERR_ACK``
     - RO
     - [15:0] saturating count.
   * - 0x01C
     - ``ERR_PARITY``
     - RO
     - [15:0] saturating count.
   * - 0x020
     - ``ERR_DMA_RANGE``
     - RO
     - [15:0] saturating count.
   * - 0x024
     - ``ERR_DMA_LIVE``
     - RO
     - [15:0] saturating count.
   * - 0x028
     - ``ERR_DMA_FREE``
     - RO
     - [15:0] saturating count.
   * - 0x02C
     - ``ERR_OPCODE``
     - RO
     - [15:0] saturating count.

Writes to RO registers are ignored and complete with OKAY. Each error is counted once, in the
cycle in which the block acts on the request, and the counter stops at 0xFFFF. An error in the
cycle in which ``count_clear`` takes effect is not counted.

An APB access that the core completes takes at least four ``pclk`` cycles, because the request
and the acknowledge each cross between the clocks through two flops. An access that the bridge
refuses, because the core is in reset, clearing or not yet ready, completes with PSLVERR in the
access phase right after its setup, two cycles in all. The bridge starts an access on ``apb_sel`` in the setup
phase and raises ``apb_ready`` only in a later cycle, which is always an access phase, so it does
not read ``apb_enable``. A read returns the value that the core held when it
acknowledged. If the core is reset during an access, the access ends either with the true value
and OKAY, if the core had acknowledged, or with PSLVERR and zero data after at least three
cycles.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. For shift, ``scan_mode`` is set to 1, which
clocks the ``pclk`` registers from ``clk``, and ``scan_en`` is set to 1. Each of the 16 chains then
shifts one bit a ``clk`` cycle from ``scan_in[n]`` to ``scan_out[n]``. Chains are balanced within one
flop, and the chain order is written by the layout flow.
