Design review
=============

The plan was read against the requirements in separate readings, each looking for one kind of
failure: ordinary operation, limits, errors and mode changes, and the budgets. Each reading
worked concrete cases through the plan step by step and recomputed its budgets, and a finding was
kept only with a failing case. The plan was then fixed, and this table keeps the result. R14 to
R19 come from a second reading of the plan's integration rules, and R20 to R25 from a reading of
the routed block's first whole sign-off run (R3) for what a chip team needs at hand-off. R26 to R30
come from one reading of the plan for the 1.0 GHz speed grade, R31 to R36 from a second reading of
its section against the budgets, and R37 and R38 from the layout's first runs at 1.0 GHz. R39 to
R43 come from one reading of the plan of the table-turn fix of release 1.2, R44 from a reading of
the fixed grant against the pipeline's rules (deadlock, bank aging, hazard window, page walk,
response order) before its layout, and R45 from a bench case written against the fixed grant.
R46 to R49 come from one reading of the plan of the metal-only change (releases 1.3 and 1.3.1),
and R50 and R51 from a reading of the patch against the RTL change, after its first trial routes
and before the change's release runs. That reading traced every net of the patch to its registers,
proved both stall registers' next states against the RTL of both releases in every state, and
found no functional fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Two lookups of one set, one cycle apart. The second compares before the first one's update
       is decided. An eviction and then an allocation in a full set back-invalidate a line in use
       and leave a way empty. Two allocations into a set with one free way both take it. A SnpData
       one cycle after the allocation that replaced its line writes the old line back. Two
       allocations undo each other's back-pointer field.
     - high
     - No lookup reads a set while an older lookup of the same set lies between its read and its
       write-buffer entry. The younger one waits, and the write buffer's bypass gives it the new
       contents.
     - Pipeline model with one bank, one set of two ways and both pipes, with the invariant that
       every line the device holds is in a valid way or in the back-invalidate table. Bench runs
       ``same_set`` (the three cases) and ``random``.
     - passes: pipeline model, ``same_set``
   * - R2
     - A SnpInv hit is answered RspIHitSE while its back-invalidate waits behind a page walk or a
       low ``dc_binv_ready``, and the device can still hit. A SnpInv on a victim whose
       back-invalidate is not yet in the table misses and answers RspIHitI. An allocation held in
       ``device_ingress`` by steady snoops to its bank is overtaken by a later snoop.
     - high
     - The device cache stops hitting on a line when it accepts that line's back-invalidate. An
       RspI leaves only when no back-invalidate of its line waits to be accepted. The hazard check
       covers allocations not yet written, and a device lookup that has waited four cycles takes
       its bank. A SnpInv hit then takes 9 cycles.
     - Message model with a delayed back-invalidate channel, checking that the host never holds an
       RspI while the device can hit. Bench runs ``binv_order`` (``dc_binv_ready`` low for 50
       cycles, the victim race, the held allocation) and ``latency``.
     - passes: message model, ``binv_order``
   * - R3
     - A victim is chosen while its line has a DMA id registered, and is back-invalidated during
       that
       DMA. The DMA then needs a link read, while a snoop of the line waits on the DMA at the head
       of the in-order pipe. The block deadlocks.
     - high
     - Every back-invalidate waits in the issue queue while its line matches a conflict-queue entry,
       through the queue's second compare port.
     - Message model with one DMA, an allocation into a full one-set directory and a snoop, checked
       for deadlock. Bench run ``dma``, checking that no back-invalidate of a line leaves before
       that line's ``dma_done``.
     - passes: message model, ``dma``
   * - R4
     - Five SnpData hits to one bank, one a cycle, fill a two-entry write buffer before the stall
       reaches S1, and lookups past the SRAM read cannot be held. A walk of a fully cached page with
       slow acknowledgements overruns the 16-entry table. Snoops overrun the response queue while
       ``d2h_rsp_ready`` is low.
     - high
     - Each lookup takes credits for its write-buffer, table and response entries before S1. The
       write buffer has four entries.
     - Bench runs ``credits`` (five and six updating snoops, five allocations to one bank with
       read-back, ``d2h_rsp_ready`` low for 50 cycles) and ``walk`` (a cached page with
       acknowledgements 100 cycles late). Pipeline model at the planned depths.
     - passes: pipeline model, ``credits``
   * - R5
     - A device stream that allocates the first line of each 2 KB buffer always uses bank 0. Each
       allocation reads and writes there, and the device pipe runs at 0.5 lookups a cycle.
     - medium
     - None. The macros are single-port and the back-pointer word has no write mask. The plan
       states when two lookups a cycle are sustained and the single-bank limit, and the README
       lists the limit.
     - Bench runs ``single_bank`` and ``workload``.
     - passes: 500 a kcycle in ``single_bank``, 2000 in ``workload``
   * - R6
     - Conflict-queue entries, queue entries, bank registers and ``csr`` are gated by enables that
       never fire during reset, and their valid bits keep power-up or pre-reset values. A DMA entry
       left valid stalls every later snoop.
     - high
     - Every clock gate is open while its domain's synchronized reset is asserted.
     - Four-state simulation from power-up, sign-off's gate simulation from all ones, and bench run
       ``core_reset`` (reset with DMA ids registered, then snoops of those lines).
     - passes: ``core_reset``, ``make reset-check`` on the routed netlist, sign-off ``gatesim`` from
       three random starts and all ones (run R2)
   * - R7
     - A core reset alone. A snoop accepted before it never gets a response, a walk never completes,
       and a DMA engine reset on its own never sends ``dma_done``, which stalls the in-order pipe. A
       ``dma_done`` ordered behind a later ``dma_req`` of the same line deadlocks with a stalled
       snoop.
     - high
     - The core reset is the reset of the whole coherent interface. The link layer, device cache,
       DMA engine and translation cache are reset with it and never alone. A ``dma_done`` never
       waits on a later ``dma_req``.
     - Bench run ``core_reset`` with a snoop in flight, a walk half done and three DMA ids
       registered, a watchdog on every agent's open requests, and an access in the first cycle
       after the clear. The reset rule in the message model.
     - passes: message model, ``core_reset``
   * - R8
     - An APB read cut by a core reset returns zero with OKAY. The bridge sees the acknowledge
       before
       the reset status, then captures held data that the reset has cleared.
     - medium
     - The core's read-data holding register has no reset and is loaded before each acknowledge.
       The core answers no request while in reset or clearing its SRAMs.
     - Bench run ``core_reset``, asserting ``rst_n`` at 1 ns steps across an APB read and an APB
       write, and accepting only the true value with OKAY, or PSLVERR with zero data.
     - passes: ``apb_reset``
   * - R9
     - An eviction that crosses its line's victim choice or a SnpInv misses and is counted as an
       error in normal traffic. A ``dma_req`` with an id at or above ``CQ_DEPTH`` reads past the
       last entry. A second ``dma_req`` on a live id and a ``dma_done`` on a free id are not
       handled.
     - medium
     - An eviction that misses changes nothing and is not counted. The three DMA id errors are
       counted and leave the entries unchanged at every depth.
     - Bench run ``errors``, with an eviction in the cycle of its victim choice and of a SnpInv hit
       (the counter stays 0), and each DMA id error.
     - passes: ``errors``
   * - R10
     - The kit's SRAM views carry placeholder clock energy of 1.345 pJ an edge, 2.29 mW a macro at
       850 MHz, which sign-off adds to the specified macro power. The 20 macros count about 73 mW
       against the specified 27.2 mW, and the north row reaches 6.4 W/mm2.
     - high
     - Sign-off reads run-time copies of the SRAM views without the placeholder power, and each
       macro counts its 1.2 or 2.0 mW. The grid has at least two M5 straps of each net over every
       macro, multi-cut stacks to M8, and feed points under each 16 um pad.
     - ``signoff run --only power,ir`` on the first routed database, checking the macro power, the
       drop on each rail and the voltage map over the north row.
     - passes: 39.35 mW on the workload, drop VDD 2.55% and VSS 2.24% with the pads' feed points
   * - R11
     - With late 1.113 and early 0.95 on clock cells, a timing report shows about 16% of the
       unshared latency as skew, 41 to 49 ps for a balanced tree. Port registers must lie within
       59 ps of the mean. RVT clock cells give 250 to 370 ps of insertion after aging, against the
       350 ps target.
     - medium
     - Skew and insertion are measured on nominal delays with the aging at SS and no OCV. The tree
       is LVT, with equal stages on gated and free branches and the SRAM clock pins on the register
       tree. Port registers are balanced to sign-off's window.
     - After the first clock tree, the skew and insertion script and sign-off's clocks check, at SS
       with the grade, TT and FF.
     - passes: skew and insertion 58 and 302 ps at SS, 42 and 214 ps at TT, 35 and 173 ps at FF;
       sign-off ``clocks`` (run R2)
   * - R12
     - The plan gave no firm ceiling for the cell count, so the size check had no bound to hold
       the synthesized netlist to.
     - low
     - The ceiling is ``cells`` in the specification's limits, 100,000, twice the 50,000 estimate.
     - ``signoff run --only size`` on the first synthesized netlist, and the routed cell count.
     - passes: 41,123 synthesized cells at the first synthesis, far under the 100,000 ceiling
   * - R13
     - The hazard check with about 80 comparators and the SRAM-to-compare path come to 0.8 to
       0.95 ns at SS with setup and uncertainty, not the 0.58 ns first estimated.
     - low
     - The plan carries the corrected figures. Both paths still close in RVT.
     - Placed timing at SS with the grade, then sign-off's slack check on the routed database.
     - passes: placement +70.6 ps (run P3), routed +52.2 ps worst over modes and corners (run R2)
   * - R14
     - Every outstanding-table entry holds a victim back-invalidate blocked by a live DMA, and an
       allocation accepted before those DMAs end waits for a table credit. The architecture made
       each ``dma_done`` wait for the device requests accepted before it, so the ``dma_done`` waits
       on the allocation, the allocation on a credit, and the credit on the ``dma_done``.
     - high
     - A ``dma_done`` frees its id in the cycle after acceptance and waits on no device request.
       Only the page walk's start keeps that wait, and it ends because every DMA now ends.
     - Bench run ``dma`` with sixteen blocked victims and a waiting allocation while all 32 ids
       are registered, and with one blocked victim at the head of the issue queue and fifteen
       back-invalidates behind it that must complete before its ``dma_done``.
     - passes: ``dma``
   * - R15
     - A back-invalidate of a line reaches the device cache while its fill for that line is pending
       after the allocation was accepted. If the device drops the fill and later allocates the line
       again, the second allocation finds the line tracked, is counted as an error and keeps the old
       back-pointer, so a page walk of the new translation index misses the line.
     - medium
     - The interface requires the device cache to send an eviction of every line that it drops, on a
       back-invalidate too, before it allocates the line again. The message model found that a
       filled line removed by a stale back-invalidate needs it as much as a dropped fill.
     - Message model (bad variants 7 and 8). Bench run ``errors`` (the tracked allocation with and
       without the eviction, and a victim's back-invalidate that waits in the issue queue while the
       device evicts the line and allocates it again under another index) and ``random``, whose
       device cache model drops fills.
     - passes: message model, ``errors``, ``random``
   * - R16
     - The device cache allocates four lines that fill one set and asks the host for them, then
       allocates a fifth line of the set before the first one's data returns. The first line is the
       pseudo-LRU victim, and the device acknowledges its back-invalidate while the fill is pending.
       The data then arrives and is installed, but the directory no longer lists the line, and a
       later SnpInv of it answers RspIHitI while the device hits stale data. A SnpInv hit or a page
       walk during a fill does the same.
     - high
     - A line counts as held by the device cache from the acceptance of its allocation. A
       back-invalidate accepted before the line's data arrives cancels the fill, the data is never
       installed, and the device evicts the line and allocates it again before asking for it
       again. The interface states this as an integration rule for the device cache.
     - Bench run ``binv_order`` with fills of 300 cycles overtaken by a victim choice, a SnpInv hit
       and a page walk, then a SnpInv of each line once its data would have arrived. The message
       model's device cache drops a pending fill on a back-invalidate.
     - passes: ``binv_order``
   * - R17
     - Page P sits in translation-cache entry 5, and line X of P is allocated with index 5. The
       translation cache replaces entry 5 without telling the filter, translates P again into entry
       9, and the host then invalidates P, so ``ats_inv`` carries index 9. The walk skips X, whose
       back-pointer is 5, and X stays cached after ``ats_cpl``.
     - high
     - Before the translation cache replaces or drops an entry, it sends ``ats_inv`` with the
       entry's page and index, and it reuses the entry only after ``ats_cpl``. A host invalidation
       of a page gives one ``ats_inv`` for each entry that holds the page, and every allocation
       under an entry is accepted before that entry's ``ats_inv``. The interface states these as
       integration rules for the translation cache and the device cache.
     - Bench run ``walk`` with entry 5 invalidated before its reuse, the page allocated again under
       entry 9 and the host's invalidation of index 9. The same steps with a silent replacement
       leave the line of index 5 tracked.
     - passes: ``walk``
   * - R18
     - The grade asks for a 6% late derate on all cell delays at SS, but the plan's derate table
       named it for setup alone, and said that hold is checked on fresh delays. In a hold check the
       late path is the capture clock: 250 ps of unshared capture-branch delay is timed at 262 ps
       with OCV alone and at 278 ps with the aging, so a path buffered to zero hold slack can fail
       at end of life.
     - medium
     - The constraints give late 1.113 and early 0.95 to cells at SS (1.166 and 0.90 to the SRAMs)
       with no ``-data`` or ``-clock`` qualifier, so the late factor reaches the capture clock of
       every hold check. The aging is a derate, not a scaling of the Liberty delays.
     - ``make hold-derate``: on the routed design at SS it reads each cell arc of the worst hold
       path and of an SRAM hold path against its delay without derates, and fails on a copy of the
       constraints with the late derate on data alone. Sign-off's hold check at SS.
     - passes: ``make hold-derate``, capture clock arcs at 1.113
   * - R19
     - The device holds X, and a SnpInv of X is in the serialized pipe when the DMA engine raises
       ``dma_req`` for X. The registration waits, the snoop back-invalidates X, the device drops X
       and acknowledges, and the registration is then taken for a line that the device no longer
       holds. A victim choice or a walk hit does the same. A DMA that fetches X again then holds
       X's conflict-queue entry while it waits on the host, which may wait on a snoop of X.
     - high
     - Acceptance of ``dma_req`` is the registration. If the device cache accepts a back-invalidate
       of the line while the request waits or the id is registered, the DMA engine sends
       ``dma_done`` at once without moving data under the id, and reads the line over the link
       without an id. The interface states this as the DMA engine's rule.
     - Message model (the counterexample that set the rule). Bench run ``dma``, whose phase sweeps
       ``dma_req`` against a SnpInv hit, a walk hit and a victim choice, so that both orders occur
       for each.
     - passes: message model, ``dma``
   * - R20
     - The worst hold of the signed-off layout (run R3) was +4.2 ps, in ``shift`` at FF: an APB
       input into an APB register that the test clock mux puts on ``clk``. The flow repaired hold
       in ``func`` alone, with SS and FF in one session, so no hold path of ``shift`` alone was
       repaired, the fast corner got the slow corner's derates, and the port budgets' reference
       register was chosen for both corners at once. A parent that times the block flat reads hold
       4 to 6 ps worse, so 4.2 ps does not survive integration.
     - high
     - The repairs after the tree and on the routed design run one session for each corner and
       mode, as sign-off does, with hold aimed at 15 ps, setup first and the fast corner last. Each
       session loads its wires before the constraints, because the router's timer fixes the
       reference arrival when they are read (6 ps off before any wire existed). The final SPEF
       comes from OpenROAD, whose extraction sign-off uses; the router's gave 9% more capacitance.
       The scan enable's tree is repaired after the gate split and kept, and the fast corner's
       repairs keep to a slew that stays within the limit at SS (runs R4 and R5).
     - Sign-off's slack check in every mode and corner. ``make flow-timing`` beside it, scene by
       scene, in runs/ (runs R5 and R6).
     - passes: hold +15.7 ps at worst (FF, both modes), setup +147.1 ps; the flow's figures
       within 0.7 ps of sign-off's in every scene (run R6)
   * - R21
     - The detailed router ended with 108 markers, a short and an end-of-line spacing on every ATS
       pin. The polygon die puts an obstruction over the notch on every layer, which the router
       takes for wide metal, and each ATS pin ends on its edge.
     - medium
     - On the two pin layers the notch obstruction starts the wide-metal spacing (0.072 um) back
       from the edge that the layer's wires cross. The pins keep their places on the edge, and no
       wire can pass it.
     - The router's log of the detailed route and of each routed repair. Sign-off's routing check.
       Sign-off's DRC with further seeds until the windows of the ATS pins, the notch corner and
       the macro channels have each been drawn (runs/drc_windows.rst).
     - passes: no router marker. DRC partly: eight runs drew the notch corner and 4 of the 9
       ATS-pin windows, 22 of the 70 channel windows, all clean; the rest were never drawn
       (runs/drc_windows.rst)
   * - R22
     - The outstanding table has one free entry. A stream of SnpInv hits in banks 1 to 3 and an
       allocation into a full set of bank 0 both wait for it. The serialized lookup won every such
       contest, so each entry that freed went to the next SnpInv, and the allocation, with its
       device cache, waited without a bound.
     - high
     - A turn flop in the bank grant gives the contested last entry to the two pipes alternately,
       so an allocation takes the first or the second entry that frees. The interface states the
       bound under Throughput and latency. This is the one RTL change after the freeze.
     - Pipeline model, bad variant 6 (no turn), caught by the invariant that an allocation loses
       at most one contest. Bench run ``credits``, whose table-turn phase drives the stream with
       acknowledgements 20, 40 and 100 cycles late and fails on the RTL before the change.
     - passes: pipeline model, ``credits`` (worst wait 87 cycles beyond an allocation alone, at
       100 cycles of acknowledgement delay)
   * - R23
     - The routed block's worst paths were not on record, so a chip team could not see what limits
       the block, where its clock skew helps or hurts, or what to try next.
     - low
     - runs/ keeps the three worst setup paths at SS, the three worst hold paths of each mode at SS
       and FF and the worst paths through an SRAM, with the clock arrivals at launch and capture and
       a note on each.
     - ``scripts/path_excerpts.py`` on the sign-off run's reports (runs/worst_paths.rst).
     - passes: written from run R6
   * - R24
     - This table opened by describing the people who read the plan, and R12 quoted 150,000 cells
       as the ceiling, which the limits set at 100,000.
     - low
     - The opening says what was done, and R12 names the limits' ceiling.
     - This document and the plan's Size section.
     - fixed
   * - R25
     - The abstract LEF closed the notch on every layer, so the translation cache could be neither
       placed nor routed there. With every pin of the block connected, a parent's router found no
       access point on 14 ``ats_inv_page`` pins, each under an obstruction of its own shape on M5.
     - high
     - The views step cuts every obstruction back to the L and drops the obstructions that repeat
       a pin's shape (``flow/layout/abstract_edit.py``). The integration notes state that the block
       lies on the track grid and that a bounding-box overlap check must allow the notch.
     - A trial parent in OpenROAD with the block at (17.28, 17.28) um, an SRAM in the notch and
       23 sampled nets (integration notes, section Outline).
     - passes: every pin accessible, the sampled nets routed with no violation; a parent with
       power, timing and DRC was not tried
   * - R26
     - The 1.0 GHz configuration would take its power and drop at 850 MHz. The design file gives
       ``clk`` 1.176 ns, and the bench run whose activity power reads runs at that period, so the
       cells' power would count at 850 MHz beside macro power scaled to 1.0 GHz, and the drop would
       read about 15% low in the cells' share.
     - high
     - The 1.0 GHz configuration has its own design file, ``design_1g.json``, with ``clk`` at
       1.0 ns (period and target).
     - The 1.0 GHz configuration's sign-off run: ``power_mw`` near 1.18 times R7's 39.06 mW, and
       its ``ir`` figures.
     - passes: 46.07 mW at 1.0 GHz (1.18 times 39.06), drop VDD 2.64%, VSS 1.90% (run R8)
   * - R27
     - A missed 1.0 GHz target and a ``--release`` run of that grade cannot both stand, since a
       release allows nothing open.
     - medium
     - If a 1.0 GHz target stayed missed after three attempts, that grade would get no release run,
       release 1.1 would be the new layout with the 850 MHz release run passing, and the README
       would say which grade is signed off.
     - The release runs listed in the run record.
     - no 1.0 GHz target missed; both grades' release runs are listed in run R9
   * - R28
     - The bench is locked. It checks exact latencies at the ports, so a retiming that adds a stage
       fails it, and a new RTL file breaks the locked file list.
     - high
     - A retiming may only move logic between registers within a stage and keep the files, and the
       bars, not release 1.0's figures, must be met. No retiming was needed.
     - The locked bench, coverage and mutants in the 1.0 GHz configuration's sign-off run, and
       ``signoff lock``.
     - passes: locked bench, coverage and mutants at 1.0 GHz (R8), ``signoff lock``; no retiming
   * - R29
     - The worst setup path at 1.0 GHz on release 1.0's layout launches from a register behind a
       gated branch that takes the clock 58 ps after its capture register (+147.1 ps at 850 MHz,
       -28.9 ps at 1.0 GHz). A later launch clock, as the first plan had it, makes it worse.
     - medium
     - An earlier clock at such a launch register or a later one at its capture register; a later
       clock for port registers only within sign-off's 5% window, with input hold at FF in both
       modes checked after it. With the whole flow aimed at 1.0 GHz the path closed without a clock
       move.
     - The grade's worst setup and hold paths with their clock arrivals (runs/worst_paths_1g.rst).
     - passes: closed with no clock move (R8 +46.2 ps), arrivals in runs/worst_paths_1g.rst
   * - R30
     - The record check would fail on the new layout: ``runs/signoff.csv`` held only release 1.0's
       850 MHz rows.
     - medium
     - Both configurations were recorded on the new layout (``--record``) and the rows committed
       before the runs on a fresh clone.
     - The ``record`` check in both whole runs.
     - passes: ``record`` in both whole runs of R9 on a fresh clone (19 of 19 each)
   * - R31
     - A later clock at a port register makes a hold-bound input worse. Hold wants 1.113 ps more
       delay at SS for each picosecond of later capture clock, so each costs about 0.35 ps of
       setup, and an output loses the whole of it. A clock gate's enable, the worst port class, is
       captured at the gate, which no register's clock moves.
     - medium
     - The plan states which short port paths hold binds, moves a register's clock only for a path
       that setup binds and while its hold keeps the aim, and treats the gates' enables apart. The
       inputs gained their setup from the hold repair instead (R37), and no clock was moved.
     - The 1.0 GHz sign-off run's setup and hold on the host link's inputs, and its ``clocks``
       check.
     - passes: no clock moved; R8 setup +46.2 ps, hold +16.1 ps, ``clocks`` passes
   * - R32
     - The plan gave the SRAM paths 54 ps at 1.0 GHz on release 1.0's layout. The worst, from the
       S1 line to bank 2's SRAM, had +188.6 ps at 850 MHz and so +12.6 ps at 1.0 GHz, on the route
       of the failing broadcast, which Hard paths estimates at 0.35 ns where it measures 0.72 to
       0.86 ns. Against 1.000 ns the worst estimate leaves 0.05 ns.
     - medium
     - The plan gives the corrected figure, the estimate against 1.000 ns, and names the S1 route to
       bank 2 as the risk of the grade.
     - The worst paths into an SRAM in runs/worst_paths_1g.rst.
     - passes: worst setup into an SRAM input +161.4 ps, read +307.7 ps at 1.0 GHz (R8)
   * - R33
     - The plan understated the derate spread of the tree (16% where the timer reads 53 ps, 19%,
       since slews are derated too) and the hold need of the inputs (40 ps at SS where they need
       58 ps, and 35 ps at FF, which binds).
     - low
     - The plan gives the measured spread and needs, and the scene that binds.
     - ``make flow-timing`` at 1000, SS and FF, on the host link's inputs.
     - fixed in the plan
   * - R34
     - The plan's port budget table gave only the 850 MHz figures, and said every budget stays in
       absolute time, while the scan ports' budget is 40% of the period (400 ps at 1.0 GHz).
     - low
     - The table gives the time left inside at both grades and states that the scan budget scales.
     - ``views/snoop_filter_1000_func.sdc`` and sign-off's ``sdc`` check in the 1.0 GHz run.
     - passes: 400 ps on ``scan_*`` in the 1.0 GHz view, ``sdc`` passes (R8)
   * - R35
     - The plan's Timing repair and Clock tree sections no longer matched the flow: the hold aim is
       18 ps and the hold repairs pad no ends, and the SRAM clock buffers stand halfway to their
       feed. Trial 3 at a 15 ps aim ended at 12.9 ps at FF.
     - low
     - Both sections describe the flow as it is, with the reasons.
     - ``make flow-timing`` at both grades, sign-off's hold in both configurations, and
       ``make clock-check``.
     - passes: hold +16.1 ps at FF in both grades, skew 53.1 and insertion 295.0 ps at SS (R8)
   * - R36
     - The grid trial had no baseline, and M8 pairs every 25.2 um, with as many straps as release
       1.0, dropped 7.52% on VSS, which the stated mechanism does not explain. The chosen grid
       doubles the via stacks through the trunk layers.
     - low
     - The plan gives release 1.0's drop at 1.0 GHz (3.37% and 2.63%) and says the 25.2 um case was
       not traced. The trunk audit and sign-off's routing and DRC are read on the chosen grid.
     - Sign-off ``ir`` in both configurations, ``make trunk-audit``, sign-off ``routing`` and
       ``drc``.
     - passes: R8 drop at 1.0 GHz, trunk audit, ``routing`` and ``drc``; the 25.2 um case stays
       untraced
   * - R37
     - The repairs after the tree ran without the dont-use list that synthesis and placement keep.
       They mended hold with ``HB1xp67`` stages (65 ps each at SS) and padded ends that already met
       the aim: the routed repair at FF put 1,451 buffers on 108 ends between 11 and 15 ps. The host
       link's inputs carried 160 to 200 ps of hold buffers with 100 ps of hold slack left at SS,
       and setup at 1.0 GHz was +5 to +14 ps.
     - high
     - Every repair session applies the dont-use list, and every hold repair mends only the ends
       that miss the aim (a router option, in tools/). The aim is 18 ps, since the final extraction
       reads the ends 2.2 ps lower than the router's.
     - The attempts of the plan's 1.0 GHz section, and the 1.0 GHz sign-off run.
     - passes: setup +46.2 ps at 1.0 GHz in R8, from +5.0 ps in the first attempt
   * - R38
     - At 1.0 GHz the repairs took ``presetn``'s port buffer out, since nothing times that input
       beyond its bound, and sign-off's ``electrical`` check refuses a port that meets logic with no
       buffer.
     - medium
     - The reset inputs' port buffers are kept as placed (``flow/layout/place.tcl``).
     - Sign-off ``electrical`` in both configurations.
     - passes: ``electrical`` in both R8 runs
   * - R39
     - The bound that release 1.1 states for an allocation (the first or the second entry that
       frees)
       breaks. SnpInv hits in banks 1 to 3 fill the table, and allocation A into a full set S of bank
       0 waits. For each acknowledgement the host puts a SnpCur of another line of S at S1 in the
       cycle the entry shows, with a SnpInv hit in bank 1 behind it. A's re-check sees the SnpCur on
       its set and stalls, the SnpInv takes the entry alone, and the turn, which changes only with
       ``d1_pending``, never passes to A. Three entries are missed after three acknowledgements.
     - high
     - The fault is stated as an allocation that is not pending when the entry is taken, from any
       stall term that a serialized lookup sets (``set_conflict``, ``wb_short``).
     - Two-bank turn model, release 1.1's grant as a bad variant. Bench case of this trace at the
       ports, run on release 1.1 and 1.2.
     - passes: the turn model's fault 1 (release 1.1) is caught, and the bench case misses 3 of 4
       entries on release 1.1 and 1 of 2 on release 1.2 (run T1)
   * - R40
     - The first draft of the fix never engages on the trace of R39. Its turn is ``device_turn``,
       which the trace never sets, ``table_contest`` uses ``d1_allocation``, a payload flop that keeps
       its value after D1 empties, and the turn clears only with ``s1_pending``.
     - high
     - The turn passes when the serialized pipe takes an entry while an allocation is valid at D1
       (``d1_valid``). A single free entry is then kept for the allocation, except while it waits on
       its own line's table entry (``d1_line_wait``). The turn clears whenever the allocation takes
       an entry.
     - The R39 trace in the model and at the ports, and the model's deadlock check.
     - passes: the turn model with the fixed grant, 1,255,127 states, no error and no deadlock, and
       the R39 case at the ports (run T1)
   * - R41
     - A bound for serialized lookups fails on the fixed RTL. SnpInv X (bank 1, set T) waits at S1.
       For each acknowledgement the device sends an eviction of a line in T, pending at D1 when the
       entry shows, with an allocation in bank 2 behind it. X stalls and the allocation takes the
       entry, three times. Keeping the entry for a stalled X deadlocks when X waits on an allocation
       of its own line that waits for the kept entry.
     - medium
     - The specification states the bound for allocations alone and gives the serialized case, with
       the reasons against a kept entry for S1 (a deadlock without a condition, a livelock with the
       bank aging with one).
     - Two-bank model with eviction events and the serialized check, expected to fail. Bench case of
       this trace, measured and not asserted.
     - listed: the turn model's serialized check fails as expected (three entries lost), and the
       bench case misses 3 of 4 entries on release 1.2, measured and not judged (run T1)
   * - R42
     - The pipeline model's check could not fail. It counted contests lost, and a contest needs both
       lookups ready, so a loser that is never ready passed. Its readiness came from the current
       cycle, where the RTL's stall bits are registered a cycle early and count the other pipe's
       pending lookup. A two-bank model with tag contents would not fit in the time limit.
     - high
     - A credit-and-grant model with two banks and line identities but no tag contents, both
       registered stall bits, ``d1_valid`` against ``d1_pending`` and the stall after a lost grant.
       Its check counts the entries that the other pipe takes while a lookup waits. The one-bank
       model keeps the R1 invariant and runs again with the new grant.
     - ``make model`` and ``make model-bad``.
     - passes: ``make model`` (turn and pipeline models no error, every bad variant caught, run T1)
   * - R43
     - The bench's watch could not see entries freed by a returned credit and absorbed one lost
       entry. It counted only ``dc_ack`` handshakes as frees and saw the allocation only through its
       victim's offer, and it failed only when the bound broke under every split of arrival and read
       edges.
     - medium
     - The new cases use SnpInv hits and victimizing allocations only, so every entry frees on an
       acknowledgement that the bench sees, with acknowledgements 20 or more edges apart.
     - The R39 case fails on release 1.1 by more than the watch's slack.
     - passes: the R39 case fails on release 1.1 by two entries beyond the bound (run T1)
   * - R44
     - With the fix of R40 the turn passed only when S1 took the last entry. The table is full and
       allocation A (no victim) waits. Two acknowledgements land on consecutive edges while a SnpCur
       of A's set is at S1 and S2, so A is stalled. SnpInv X takes an entry with two free, which left
       the turn clear, and SnpInv X2 then wins the contest for the last entry. A takes the third
       entry that frees.
     - medium
     - The turn passes on any entry that S1 takes while an allocation is valid at D1, and an
       allocation's own take clears it first, since with two entries free both pipes can take one in
       the same cycle.
     - Bench case of this trace and the model with two frees in consecutive cycles.
     - passes: the case fails on the first draft (2 of 3 entries missed) and passes on release 1.2,
       and the turn model's fault 5 is caught (run T1)
   * - R45
     - With the fixes of R40 and R44 only the last entry was kept for the allocation. The table is
       full and allocation A waits, stalled by a SnpCur of its set. Three acknowledgements land on
       consecutive edges with a SnpInv hit behind each. The first SnpInv takes an entry and passes
       the turn, the second takes one while two are free, and A takes the third entry that frees.
     - medium
     - While the turn is the device's and the allocation waits on nothing of its own line, S1 takes
       no table entry at all, so the serialized pipe takes at most one entry while an allocation
       waits.
     - Bench case of this trace in run ``credits``, failing on the grant of R44 and passing on
       release 1.2.
     - passes: the case fails on the second draft (2 of 3 missed) and passes on release 1.2 (1 of
       3), and the turn model's fault 6 is caught (run T1)
   * - R46
     - The frozen check compares the metal-only change with a base rebuilt in the same run, not
       with the base on the masks. A tool or kit update between the releases, or a setting of the
       change put into a file that a base stage reads, places the base anew. The patch then names
       repair cells and nets that the new base may not hold, and the frozen check passes against
       that rebuild while the new GDS needs a full mask set.
     - high
     - A digest of the base's final DEF, GDS and netlist, the kit as the flow reads it and the
       tools' versions is committed at release 1.3. The change's stage rebuilds the base and stops
       before the patch on any difference, and its settings stand in files that no base stage
       reads.
     - ``make base-digest-check`` on a fresh clone, and once on a copy with one placement setting
       changed.
     - passes: the fresh clone of run R12 matched the digest, the change's stage rebuilt the base
       from its own file list and matched it, and a copy with the placement density at 0.63
       stopped at the comparison before the patch (run E1)
   * - R47
     - The new bench case makes the base fail its own sign-off in the 1.3.1 checkout. With the
       change in ``rtl/``, the base configuration's ``rtl`` check compares the base layout with the
       new RTL and fails at ``d1_stall``'s next state. With ``rtl/`` kept at the base, the new case
       fails the base's ``bench`` and ``gatesim`` checks.
     - high
     - From release 1.3.1 the sources describe the changed design and sign-off judges the changed
       layout only. The base's changed files are kept with their own file list, only to rebuild
       the change's start, and the base is signed off at its own commit.
     - Whole and release runs of both grades at release 1.3.1 on the changed layout, and at 1.3's
       commit on the base.
     - passes: release 1.3's whole and release runs passed at its commit (runs R12, R13); on the
       change's layout ``make signoff`` passed at both grades on fresh clones of 48fd697 and
       0554238 (runs R14, R15), and ``make release`` on a fresh clone of the release commit
       ce0056e (run R17), after R16 on 7b736bc had failed for want of the current RTL's synthesis
   * - R48
     - Spare scan flops with their scan enable tied low break the chains. The flow's scan swap
       skips masters that are scan flops already, and the stitch connects only the scan input, so
       in shift mode each spare flop loads its data input and every chain that holds one shifts
       out a constant for the bits upstream of it. Two spares a chain cannot hold either, since the
       stitch cuts the chains by location.
     - high
     - The spare flops' scan enable is on the ``scan_en`` net from their creation, only their data
       input is tied, and the spares of each chain follow placement, with the 16 chains balanced
       within one flop.
     - The floorplan and scan check on the first placement with islands, and the shift simulation
       of the base's routed netlist.
     - passes: 16 chains of 643 flops, every scan flop on the ``scan_en`` tree, and every chain
       shifts in the routed netlist (run R12)
   * - R49
     - Sign-off's DRC may never look at the change's new metal. Each run draws 89 of the 442
       windows, and five runs of release 1.2 drew 176. The change's nets cross perhaps five to ten
       windows, so a passing run can judge none of them, and the only masks that change could be
       released with a marker no run saw.
     - medium
     - The windows that the rerouted nets cross are listed, and further seeds run until each is
       drawn, with their stock-rule markers compared with the same windows of the base.
     - The DRC window report of the change lists each such window with the seed that drew it.
     - passes: the change's rerouted nets cross 8 windows; the whole run drew 5 and seed 31 the
       other 3, with no marker outside the stock rules: the base's markers in 5 of them, up to ten
       more M4.S.5 and five more V5.M6.AUX.2 markers in 10:6 and 11:6, and two fewer in 11:5
       (run E1)
   * - R50
     - The record of the changed paths covers only paths through the three moved pins. The nets that
       the patch reads gain a load, and the largest slack loss of the change is off those pins:
       ``_11239_``'s other load, into bank 2's write-buffer clock gate enable, loses 27.5 ps at
       1.0 GHz and SS (+172.4 to +144.9 ps).
     - low
     - ``eco/paths.tcl`` also reports the worst setup and hold through every load of each net that
       the patch reads, on the base and on the change.
     - ``make eco-paths``.
     - passes: ``make eco-paths`` lists the loads of the three read nets; the worst is ``_11239_``'s
       into bank 2's write-buffer gate enable, +172.4 ps on the base and +144.9 ps on the change at
       1.0 GHz and SS (run E1)
   * - R51
     - The change's stage releases the taken island's tie net from dont-touch and never restores it,
       so in the change's database the net that still ties 17 unused spares could be buffered by a
       later repair, which the plan forbids.
     - low
     - The stage marks every island's tie net dont-touch again after the patch.
     - The change's route rerun, with its final DEF compared with the one before.
     - passes: in the rerouted change's database all 39 tie nets are dont-touch, and its final DEF
       is the same, byte for byte (run E1)

