Runs
====

One row for each run of the layout flow that decided something. Setup slack is at SS with the
aging and OCV derates and 35 ps of uncertainty, on estimated wires and ideal clocks in the P runs
and by sign-off on extracted wires over both modes and all corners in the R runs, at 850 MHz up to
R7 and at the grade named after. Hold is not
judged before the tree. Utilization is cells, taps and macros over the core of the L. The DRC count
is sign-off's, on the GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Placed cells
   * - P1
     - 4c6a9d9
     - global placement
     - -763.9
     - -42,664
     - not judged
     - 0.0985
     - not routed
     - 7,466
     - 55.8%
     - 48,944
   * - P2
     - f71a259
     - global placement
     - +70.6
     - 0
     - not judged
     - 0.0987
     - not routed
     - 7,599
     - 56.3%
     - 49,230
   * - P3
     - 0d0d5de
     - global placement
     - +70.6
     - 0
     - not judged
     - 0.0987
     - not routed
     - 7,599
     - 56.3%
     - 49,230
   * - P4
     - aadb537
     - global placement
     - +85.9
     - 0
     - not judged
     - 0.0999
     - not routed
     - 7,604
     - 56.3%
     - 49,337
   * - R1
     - ba5fc19 to 0fd75fb
     - GDS, whole sign-off
     - -492.7
     - -723.8
     - +0.8
     - 0
     - 0
     - 8,517
     - 59.4%
     - 55,546
   * - R2
     - 9711d90
     - GDS, whole sign-off
     - +52.2
     - 0
     - +4.2
     - 0
     - 0
     - 8,454
     - 52.7%
     - 54,272
   * - R3
     - 36014d3
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +52.2
     - 0
     - +4.2
     - 0
     - 0
     - 8,454
     - 52.7%
     - 54,272
   * - R4
     - 2b533e4
     - GDS, whole sign-off, failed electrical (scan-enable slew)
     - +99.4
     - 0
     - +16.7
     - 0
     - 0
     - 8,282
     - 52.7%
     - 56,605
   * - R5
     - 26972a2
     - GDS, whole sign-off with the record, SIGNOFF PASS
     - +147.1
     - 0
     - +15.7
     - 0
     - 0
     - 8,336
     - 52.9%
     - 56,858
   * - R6
     - f49a908
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +147.1
     - 0
     - +15.7
     - 0
     - 0
     - 8,336
     - 52.9%
     - 56,858
   * - R7
     - 254e53c
     - release 1.0: whole sign-off and release run from a clean checkout, both SIGNOFF PASS
     - +147.1
     - 0
     - +15.7
     - 0
     - 0
     - 8,336
     - 52.9%
     - 56,858
   * - A1
     - uncommitted trial
     - GDS at 1.0 GHz, sign-off's timing checks only: constraints at 1.0 GHz, release 1.0's grid
     - +5.0
     - 0
     - +15.7
     - not recorded
     - not run
     - 8,498 (flow's count)
     - 52.9%
     - 63,328 with taps
   * - A2
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: M8 pairs every 12.6 um, dont-use list in every repair
     - +14.3 (flow)
     - 0
     - +16.0 (flow)
     - not recorded
     - not run
     - 8,582 (flow's count)
     - 53.1%
     - 62,063 with taps
   * - A3
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: hold repairs pad no ends, SRAM clock buffers halfway
     - +52.0 (flow)
     - 0
     - +12.9 (flow)
     - not recorded
     - not run
     - 8,356 (flow's count)
     - 52.4%
     - 59,233 with taps
   * - R8
     - 2a77dd4
     - GDS, whole sign-off of both grades with ``--record``, both SIGNOFF PASS
     - +46.2 at 1.0 GHz, +222.2 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,301
     - 52.8%
     - 55,048
   * - R9
     - 0883161
     - release 1.1: whole sign-off and release run of both grades from a clean checkout, all
       SIGNOFF PASS
     - +46.2 at 1.0 GHz, +222.2 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,301
     - 52.8%
     - 55,048
   * - L1
     - bc3680b
     - GDS at 1.0 GHz, flow's timing: the first draft of the turn fix, release 1.1's flow
     - +36.7 (flow)
     - 0
     - +16.0 (flow)
     - not recorded
     - not run
     - 8,502 (flow's count)
     - 52.9%
     - 61,137 with taps
   * - L2
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: RTL of 6e4b245, release 1.1's flow; 10 clock slew misses
     - +44.0 (flow)
     - 0
     - +15.3 (flow)
     - not recorded
     - not run
     - 8,541 (flow's count)
     - 53.0%
     - 61,324 with taps
   * - L3
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: L2 with setup repair weighing area less; 6 clock slew misses
     - +49.7 (flow)
     - 0
     - +16.0 (flow)
     - not recorded
     - not run
     - 8,562 (flow's count)
     - 53.1%
     - 61,356 with taps
   * - L4
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: L3 with SRAM clock feeds chosen by driver distance
     - +46.6 (flow)
     - 0
     - +16.7 (flow)
     - not recorded
     - not run
     - 8,563 (flow's count)
     - 53.1%
     - 61,672 with taps
   * - L5
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: L4 with at most three SRAM buffers a feed net
     - +26.4 (flow)
     - 0
     - +16.6 (flow)
     - not recorded
     - not run
     - 8,535 (flow's count)
     - 53.0%
     - 61,512 with taps
   * - L6
     - 426e151
     - GDS at 1.0 GHz, flow's timing: RTL of f4c9de0 with L4's flow; 11 clock slew misses
     - +39.9 (flow)
     - 0
     - +16.5 (flow)
     - not recorded
     - not run
     - not kept
     - not kept
     - not kept
   * - R10
     - ed16608
     - GDS, whole sign-off of both grades with ``--record``, both SIGNOFF PASS (release 1.2 layout, L5's flow)
     - +46.0 at 1.0 GHz, +222.0 at 850 MHz
     - 0
     - +14.3
     - 0
     - 0
     - 8,383
     - 53.0%
     - 56,282
   * - R11
     - df2c69a
     - release 1.2: whole sign-off and release run of both grades from clean checkouts, all SIGNOFF PASS
     - +46.0 at 1.0 GHz, +222.0 at 850 MHz
     - 0
     - +14.3
     - 0
     - 0
     - 8,383
     - 53.0%
     - 56,282
   * - L7
     - uncommitted trial
     - global route at 1.0 GHz, flow's timing: spare islands on a 21 um grid, SRAM feeds by arrival from free-tree nets' drivers
     - +43.1 (flow)
     - 0
     - +18.9 (flow)
     - 0
     - not run
     - not kept
     - not kept
     - not kept
   * - L8
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: islands on a 23 um grid moved off macros; 2 clock slew misses on an SRAM feed; skew 36.5 ps
     - +42.9 (flow)
     - 0
     - +16.5 (flow)
     - 0
     - not run
     - not kept
     - 53.3%
     - 56,981 with the spares
   * - L9
     - uncommitted trial
     - GDS at 1.0 GHz, flow's timing: SRAM feeds by arrival at any free-tree load within 90 um; 13 clock slew misses
     - +35.0 (flow)
     - 0
     - +16.4 (flow)
     - 0
     - not run
     - not kept
     - not kept
     - not kept
   * - L10
     - 161f928
     - GDS at 1.0 GHz, flow's timing: reach 65 um, two SRAM buffers a net, buffer at 0.6 of the way; skew 46.9 ps (release 1.3 layout)
     - +34.7 (flow)
     - 0
     - +16.1 (flow)
     - 0
     - not run
     - 8,596 with taps (utilization check)
     - 53.2%
     - 56,544 with the spares
   * - R12
     - 20d13e2
     - release 1.3 layout with spare cells: ``make signoff`` from a clean checkout, both grades SIGNOFF PASS, 10 of 10 project checks
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares
   * - R13
     - d5211eb
     - release 1.3: release run of both grades from a clean checkout, both SIGNOFF PASS, hand-off package of 35 files
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares
   * - E1
     - 48fd697
     - release 1.3.1's metal-only change on release 1.3's layout: whole sign-off at 850 MHz on the working build, SIGNOFF PASS with the frozen check (0 cells changed, 8 nets rerouted)
     - +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares, 2 of them taken
   * - R14
     - 48fd697
     - release 1.3.1's change: ``make signoff`` from a clean checkout, base rebuilt and held to its digest, both grades SIGNOFF PASS with the frozen check, 9 of 9 project checks
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares, 2 of them taken
   * - R15
     - 0554238
     - release 1.3.1's change: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, both grades SIGNOFF PASS (29 passed; lock and record not applicable), 9 of 9 project checks, ``signoff.csv`` written
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares, 2 of them taken
   * - R16
     - 7b736bc
     - release 1.3.1: ``make release`` from a clean checkout; both release runs SIGNOFF FAIL (27 passed; size, equiv and gatesim found no synthesis of the current RTL, record missed its cell count); same final DEF, GDS and netlist as R15
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares, 2 of them taken
   * - R17
     - ce0056e
     - release 1.3.1: ``make release`` from a clean checkout, both release runs SIGNOFF PASS (31 passed, lock, record and frozen among them, nothing pending), hand-off package of 35 files
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares, 2 of them taken
   * - R18
     - ce0056e
     - release 1.3.1: ``make signoff`` on R17's build (layout and views already built), both grades SIGNOFF PASS (31 passed), 9 of 9 project checks
     - +35.4 at 1.0 GHz, +211.4 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,436
     - 53.2%
     - 56,544 with 507 spares, 2 of them taken
   * - L11
     - 11a46b8
     - GDS at 1.0 GHz, release 1.3.1's RTL and flow laid out in full; tightened trunk audit 69.0 um below M6
     - +22.0 (flow)
     - 0
     - +16.3 (flow)
     - 0
     - not run
     - 8,604 with taps (flow)
     - 53.2%
     - not counted
   * - L12
     - uncommitted
     - GDS, as L11 with the M5 and M6 tracks on the phase of M3 and M4; audit 73.8 um
     - +41.2 (flow)
     - 0
     - +16.3 (flow)
     - 0
     - not run
     - 8,604 with taps (flow)
     - 53.2%
     - not counted
   * - L13
     - uncommitted
     - GDS, as L11 with trunk pins clear of the M5 straps; audit 53.5 um
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 8,575 with taps (flow)
     - 53.1%
     - not counted
   * - L14
     - uncommitted
     - GDS, as L13 with short trunk nets spread to 3 um; audit 70.5 um
     - +19.5 (flow, SS, routed repair stage)
     - 0
     - not timed at FF
     - 0
     - not run
     - 8,571 with taps (flow)
     - 53.1%
     - not counted
   * - L15
     - uncommitted
     - GDS, as L13 with short trunk nets spread to 1 um; audit 52.0 um
     - +30.8 (flow, SS, routed repair stage)
     - 0
     - not timed at FF
     - 0
     - not run
     - 8,595 with taps (flow)
     - 53.2%
     - not counted
   * - L16
     - 39a8cca
     - GDS, release 1.4's RTL with L15's flow; 5 clock pins over 60 ps at SS (62.1 ps); audit 52.4 um
     - +44.7 (flow)
     - 0
     - +16.8 (flow)
     - 0
     - not run
     - 8,550 with taps (flow)
     - 53.0%
     - not counted
   * - L17
     - uncommitted
     - GDS, as L16 with a 50 ps slew aim for the tree builder; 13 clock pins over 60 ps at SS (65.8 ps)
     - +32.2 (flow)
     - 0
     - +15.3 (flow)
     - 0
     - not run
     - 8,533 with taps (flow)
     - 53.0%
     - not counted
   * - L18
     - 2fd60b0
     - GDS, as L16 with clock drivers sized on global routes at SS; no pin over a slew limit; audit 51.7 um; the layout of release 1.4
     - +43.3 (flow)
     - 0
     - +16.1 (flow)
     - 0
     - not run
     - see R19
     - see R19
     - see R19
   * - R19
     - 343eac2
     - release 1.4: ``make signoff --record`` on L18's working build, both grades SIGNOFF PASS (29 passed), 9 of 10 project checks (trunk audit fails, listed)
     - +42.6 at 1.0 GHz, +218.6 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,391
     - 53.0%
     - 56,173 with 507 spares
   * - R20
     - 9c13b2d
     - release 1.4: ``make signoff`` on a fresh clone, both grades SIGNOFF PASS (30 passed, lock and record among them), 9 of 10 project checks (trunk audit fails, listed), 47 minutes
     - +42.6 at 1.0 GHz, +218.6 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,391
     - 53.0%
     - 56,173 with 507 spares
   * - R21
     - 8ec03f6, hand-off at 6e34cef
     - release 1.4: ``make release`` on R20's build, both release runs SIGNOFF PASS (30 passed, lock and record among them, mutants 30 of 30); hand-off package of 36 files with the audit's miss
     - +42.6 at 1.0 GHz, +218.6 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,391
     - 53.0%
     - 56,173 with 507 spares
   * - R22
     - cfffd64 (design files of 6e34cef)
     - release 1.4: ``make signoff`` then ``make release`` on a fresh clone, the same DEF and GDS, all four runs SIGNOFF PASS (30 passed each; mutants 30 of 30), 9 of 10 project checks (trunk audit fails, listed), hand-off package of 36 files, 44 and 36 minutes
     - +42.6 at 1.0 GHz, +218.6 at 850 MHz
     - 0
     - +16.1
     - 0
     - 0
     - 8,391
     - 53.0%
     - 56,173 with 507 spares

The records of the runs are in this folder, one file each, with excerpts of the last sign-off
run's reports in signoff_excerpts.rst, its worst paths at 850 MHz in worst_paths.rst and at
1.0 GHz in worst_paths_1g.rst, and the DRC windows drawn in drc_windows.rst. The A runs are trial
layouts at 1.0 GHz from uncommitted states of the flow, which the plan's section The 1.0 GHz speed
grade describes as attempts 1 to 3, and the L runs are the layouts of release 1.2's RTL and its
drafts that run R10 describes; their cell figures are the flow's own, with the taps. Run T1 holds
the model and bench runs of the table-turn fix, which reach no layout, and run T2 the bench and
gate-simulation runs of the bench's scan-port check. The L7 to L10 runs are the
layouts with the spare cells that run R12 describes, and E1 is the metal-only change of release
1.3.1 on release 1.3's layout. L11 to L18 are the trunk audit's layout trials and the layouts of release 1.4 (l11.rst). The R runs' cell areas include the taps, and their cell counts do not.
``signoff.csv`` holds the main figures of the last recorded whole sign-off run of each
configuration (``snoop_filter`` at 850 MHz, ``snoop_filter_1g`` at 1.0 GHz), written by run R19,
against which sign-off's record check holds later runs of that configuration. E1 and R14 to R18 are
recorded in e1.rst, and R19 to R22 in r19.rst.
