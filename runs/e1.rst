E1: the metal-only change of release 1.3.1, from model to routed patch
======================================================================

E1 holds the runs that decided the change of release 1.3.1: the models with the changed re-check,
the bench case at the ports, the patch and its route on the base, the checks of the base's rebuild,
and a whole sign-off of the change's layout at 850 MHz on the working build of commit 48fd697.

Models
------

The turn model and the one-bank pipeline model ran with D1's re-check leaving out the serialized
lookup in a cycle in which the grant keeps it off the table (``make model`` and ``make model-bad``,
4 threads, models of commit 788e937):

================  ===========  =============  ======  ===================================
Model             States       Rules fired    Time    Result
================  ===========  =============  ======  ===================================
message           9,640,278    46,463,995     140 s   no error
pipeline          6,452,285    32,070,672     136 s   no error
turn              1,258,128    14,431,891     101 s   no error, no deadlock
turn, serialized  865,269      7,182,232      48 s    fails on its bound, as it must
================  ===========  =============  ======  ===================================

The allocation still loses at most one entry to S1 (a copy with the bound at zero fails). A new
check requires an allocation that holds the turn, with nothing else holding it, to read its bank
in the first or second such cycle. Release 1.2's re-check (fault 9) fails it with a trace, and two
wrong re-checks (faults 7 and 8, S1 never counted, or left out whenever an allocation is at D1)
break the table's credit count. The first draft of the RTL left S1 out whenever the turn was the
device's. The model showed that it gives the same stall bit in every state, but the base netlist
shares the serialized lookup's term between both pipes' re-checks, and with the turn alone the
serialized pipe's stall bit would change in cycles in which S1 fires. The RTL therefore uses the
grant's kept condition, and the model asserts that the two agree.

Bench case
----------

``turn_issue`` (run inside ``credits`` after a core reset, and alone) keeps the table full with
SnpInv hits, holds an allocation with the turn, and frees its entry at edge E, in 22 rounds with a
SnpCur of its set at T = E - 3 to E + 1 and a SnpInv hit of another bank waiting or not. Each round
is held to the interface's edge of the victim's offer, and each round with the waiting SnpInv to
the same round without it. The first statement of the rule counted the SnpCur's acceptance one
edge late, and the case found it. With the rule corrected (T = E - 2 or E - 1 moves the offer to
T + 13):

=====================  ========================================  =========================
RTL                    1.176 ns and 1.0 ns, both simulators      Result
=====================  ========================================  =========================
release 1.3            rounds 13, 14 and 17 one edge late, the   FAIL
                       waiting SnpInv moving the offer
release 1.3.1          every round at the rule's edge            PASS
=====================  ========================================  =========================

The whole bench passes on release 1.3.1's RTL at both periods in the four-state simulator and
under sign-off (design 14 of 14, bench 16 of 16 items, 2,000 and 1,759 lookups per 1,000 cycles,
latency 9). Sign-off's mutant check on it gives 29 of 30 and 18 of 20 in control logic, with the
three survivors of release 1.2 (11, 92 and 102), and coverage passes.

Patch and route
---------------

The base netlist was read for the term and the kept condition (plan, section Metal-only change),
and the patch takes two cells of island ``spare_2_4``. On the base of commit 20d13e2:

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
Base rebuilt from ``eco/base/files.f``  digest check PASS (DEF, GDS, netlist, kit, tools)
in an empty folder
Patch                                  9 connections, 7 nets touched
Route                                  incremental global route and detailed route,
                                       0 violations, 13 s; one neighbour (``net1304``)
                                       rerouted by the router
Sign-off ``frozen``                    PASS: base layers, pins, pin order, outline, V7 to
                                       M9 unchanged; cells added, removed, resized, moved
                                       0; nets rerouted 8
Sign-off ``rtl``, ``equiv``,           PASS against the changed RTL and its synthesis
``structure``
=====================================  ==================================================

The changed paths, through the three moved pins, from ``make eco-paths``:

==================  ===============  =================  ==============  ================
Grade, corner       Setup, base      Setup, change      Hold, base      Hold, change
==================  ===============  =================  ==============  ================
1.0 GHz, SS         +301.6 ps        +245.4 ps          +280.8 ps       +326.1 ps
1.0 GHz, FF         +645.5 ps        +623.1 ps          +139.9 ps       +164.4 ps
850 MHz, SS         +477.6 ps        +421.4 ps          +280.8 ps       +326.1 ps
850 MHz, FF         +821.5 ps        +799.1 ps          +139.9 ps       +164.4 ps
==================  ===============  =================  ==============  ================

Setup is to the serialized pipe's stall bit and hold to the device pipe's in every row. The three
nets that the patch reads gain a load each, and their other loads' paths lose a little
(``make eco-paths``, 1.0 GHz, SS):

================  ======================================  =========  =========
Net read          Worst endpoint through it               Base       Change
================  ======================================  =========  =========
``_11227_``       ``u_device_ingress.dc_req_ready``       +163.5 ps  +158.6 ps
``_11236_``       bank 2's write-buffer gate enable       +166.4 ps  +159.1 ps
``_11239_``       bank 2's write-buffer gate enable       +172.4 ps  +144.9 ps
================  ======================================  =========  =========

Hold through them only grows (at FF, ``_11236_`` +38.0 to +40.9 ps and ``_11239_`` +78.3 to +89.5
ps). The new
wire to the island and the two gates cost 56 ps of setup at SS, far from the worst path of the
block. The whole design's worst setup and hold are unchanged by the flow's timing of the change's
final database (+34.7 and +16.1 ps at 1.0 GHz).

Reading of the patch
--------------------

One reading of the patch against the RTL change, after the trial routes above, traced every net
that the patch names to its registers with the flops' output polarity, and proved the next states
of ``d1_stall`` and ``s1_stall`` in the change's netlist equal to the RTL of release 1.3.1 in every
state (miters with every register free, solved by ABC), while the base's ``d1_stall`` differs from
it and a patch with the turn alone breaks both. It compared the change's netlist with the base's
plus the patch and found exactly the nine connections. It found no functional fault and two small
ones: the record of the changed paths left out the read nets' other loads (finding R50), and the
stage left the taken island's tie net without dont-touch (finding R51). Both are fixed; the route
rerun with the fix gave the same final DEF.

Base digest on a changed setting
--------------------------------

A copy of the checkout with the placement density raised from 0.62 to 0.63 ran ``make eco-route``
from the base's power stage. The digest check stopped it before the patch:

.. code-block:: text

   base digest: FAIL, the rebuilt base differs from eco/base_digest.txt
     def: recorded def 470b56b4..., rebuilt def aad95184...
     gds: recorded gds ff0de174..., rebuilt gds c91ccb0f...
     netlist: recorded netlist ac5085cf..., rebuilt netlist dc3a47cb...
   make: *** [tools/eco.mk:17: base-layout] Error 2

No folder of the change was written.

Whole sign-off of the change
----------------------------

``signoff run signoff/snoop_filter.toml`` on the change's layout of the working build, with the
rebuilt base as the frozen check's start, gave SIGNOFF PASS with 31 checks passed (antenna, levels
and faults not applicable) in about 80 minutes, while the release runs of release 1.3 shared the
machine. The record check passed against the figures of run R10.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 394 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=41735 ... cell_area_um2=8435.6 wire_length_um=4.3789e+05 power_mw=39.606
            period_ns=1.176 setup_slack_ns=0.21138 hold_slack_ns=0.016113 ...
   SIGNOFF PASS snoop_filter: 31 passed; not applicable: antenna, levels, faults

=====================================  =========================  =========================
Figure                                 Release 1.3 (R12)          Change (E1)
=====================================  =========================  =========================
Cells added, removed, resized, moved   none                       0, 0, 0, 0
Nets rerouted                          none                       8
Wire length                            437,838 um                 437,893 um
Setup, 850 MHz (func, SS)              +211.4 ps                  +211.4 ps
Hold, worst (FF)                       +16.1 ps                   +16.1 ps
Power, TT, workload                    39.61 mW                   39.61 mW
Static drop, VDD                       2.17%                      2.17%
Synthesized cells of the RTL           41,909                     41,735 (the changed RTL,
                                                                  for the equiv check)
Mutants caught                         29 of 30, 18 of 20         29 of 30, 18 of 20
=====================================  =========================  =========================

Sign-off from a fresh clone (R14)
---------------------------------

On a fresh clone of commit 48fd697 with an empty build folder, ``make signoff`` synthesized the
changed RTL, rebuilt the base under ``build/base`` from ``eco/base/files.f`` (its digest check
passed), routed the patch under ``build/eco``, built its views and ran the whole sign-off of both
grades on the change's layout side by side, then the project's checks, in 91 minutes:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS snoop_filter_1g: 31 passed; not applicable: antenna, levels, faults
   SIGN-OFF signoff-runs: pass
   SIGN-OFF scan-shift: pass
   SIGN-OFF reset-check: pass
   SIGN-OFF clock-check: pass
   SIGN-OFF trunk-audit: pass
   SIGN-OFF vt-share: pass
   SIGN-OFF utilization: pass
   SIGN-OFF spare-cells: pass
   SIGN-OFF hold-derate: pass
   9 passed, 0 failed

Both frozen checks passed with no cell added, removed, resized or moved and 8 nets rerouted. Setup
is +211.4 ps at 850 MHz and +35.4 ps at 1.0 GHz, hold +16.1 ps at FF, power 39.61 and 46.51 mW,
and the drop on VDD 2.17% and 2.55%, all as on release 1.3. The record check passed against run
R10's figures. The later commits of the change's stage (findings R50 and R51) leave its final DEF
as it was.

Sign-off from a fresh clone with the record (R15)
-------------------------------------------------

On a fresh clone of commit 0554238 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` ran the same steps as R14, with ``--record`` on both whole runs, in 105
minutes. Both gave SIGNOFF PASS with 29 checks passed; antenna, levels and faults were not
applicable as in R14, and so were the record check, which wrote the figures to
``runs/signoff.csv`` without comparing them, and the lock check, since the clone's folder had no
locked limits beside it. The base digest check passed, both frozen checks passed with 0 cells
added, removed, resized or moved and 8 nets rerouted, and the project's nine checks passed. Its
figures are R14's: setup +211.385 ps at 850 MHz and +35.385 ps at 1.0 GHz, hold +16.113 ps at FF
and +22.183 ps at SS, power 39.61 and 46.51 mW, wire 437,893 um, 41,735 synthesized and 41,493
logic cells, 42,244 stock-rule DRC markers in the 89 windows drawn, skew and insertion 46.9 and
280.6 ps at SS. Its final DEF has SHA-256 ``478f50cc...`` and its GDS ``c414d21e...``. The lines
are in ``runs/signoff_excerpts.rst``.

Release runs from a fresh clone (R16)
-------------------------------------

On a fresh clone of commit 7b736bc, the first release commit of 1.3.1, ``make release`` rebuilt
the base (its digest check passed), routed the patch and built the views, and ran the release run
of each grade side by side. The change's final DEF, GDS and netlist have R15's SHA-256, and its SPEF
differs from R15's only in its date line. Both release runs failed:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/synth/snoop_filter.v
   PASS  lock         1 of 1 items passed, 0 s
   ERROR equiv        0 of 1 items passed, 140 s
           error run: files.synth: there is no file build/synth/snoop_filter.v
   ERROR gatesim      12 of 13 items passed, 2645 s
           error synth/build: files.synth: there is no file build/synth/snoop_filter.v
   FAIL  record       17 of 18 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL snoop_filter_1g (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, levels, faults
   SIGNOFF FAIL snoop_filter (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, levels, faults

Every other check passed, the lock and frozen checks among them, with R15's figures. Since release
1.3.1 the layout's netlist is the base's (``build/base/synth``), and sign-off's configurations
name the current RTL's own synthesis (``build/synth``) for these checks. No rule of ``make
release`` built it. ``make signoff`` had built it by a side path: its steps pass
``LAYOUT_DIR=build/eco`` down, so in the sub-make of the change's route the full layout's rule for
``final.def`` joined the change's, and the current RTL was synthesized and laid out in full in
``build/eco`` before the patch's route wrote the final DEF over it. The next commit makes every
whole and release run depend on the current RTL's synthesis and runs the change's route with the
full layout's own folder, and a dry run of each target on R16's build lists the synthesis before
the runs and no full layout stage in ``build/eco``.

Release runs from a fresh clone (R17)
-------------------------------------

On a fresh clone of commit ce0056e with an empty build folder, ``make release`` rebuilt the base
(its digest check passed), routed the patch, built the views and the current RTL's synthesis
(41,735 cells), ran the release run of each grade side by side and built the hand-off package, in
68 minutes:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS snoop_filter_1g: 31 passed; not applicable: antenna, levels, faults
   handoff: 35 files in build/handoff for grade 1000 and 850, listed in MANIFEST.sha256

The lock check passed (2 of 2 items at 850 MHz; the 1.0 GHz configuration holds its own limits),
the record check passed 19 of 19 items against run R15's figures, and the frozen check passed with
0 cells added, removed, resized or moved and 8 nets rerouted. Nothing is pending. No full layout
stage ran in ``build/eco``. The change's final DEF, GDS and netlist have R15's and R16's SHA-256
(``478f50cc...``, ``c414d21e...``, ``c34429531d6f...``).

Sign-off of the release commit (R18)
------------------------------------

On the build of R17's fresh clone of ce0056e, after its release runs, ``make signoff`` rebuilt
nothing of the layout (the base digest check passed again), ran the whole sign-off of both grades
side by side and the project's nine checks, in 57 minutes:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS snoop_filter_1g: 31 passed; not applicable: antenna, levels, faults
   SIGN-OFF signoff-runs: pass
   SIGN-OFF scan-shift: pass
   SIGN-OFF reset-check: pass
   SIGN-OFF clock-check: pass
   SIGN-OFF trunk-audit: pass
   SIGN-OFF vt-share: pass
   SIGN-OFF utilization: pass
   SIGN-OFF spare-cells: pass
   SIGN-OFF hold-derate: pass
   9 passed, 0 failed

Its build folder was not empty, so it does not replace R14 and R15 as the fresh clones' ``make
signoff`` runs, with the rules of ce0056e.

DRC windows of the new metal
----------------------------

The eight rerouted nets cross eight windows (``make drc-windows`` with the base's DEF and the
base's runs of R12 and R13). The whole run drew five of them, and seed 31 (``signoff run
signoff/snoop_filter.toml --only drc --seed 31``, on the same working build) drew the other three
and again three of the first five. Over the whole run and seed 31, 130 of the die's 442 windows
were drawn on the change's layout. Every run's DRC check passed, so every marker in them lies in a
rule that stock blocks also break. Against the base's runs:

=======  ================================================  ==================================
Window   Nets                                              Stock-rule markers against the base
=======  ================================================  ==================================
10:5     ``_11227_``                                       equal
10:6     all seven touched nets and ``net1304``            M4.S.5 62 (52), V5.M6.AUX.2 238
                                                           (237), the rest equal
10:7     ``_11227_``, ``_11236_``, ``net1304``             equal
10:8     ``net1304``                                       equal
10:9     ``net1304``                                       equal
11:5     ``_11227_``, ``net1304``                          V5.M6.AUX.2 184 (186), the rest
                                                           equal
11:6     ``_11227_``, ``_11236_``, ``_11239_``, the new    M4.S.5 66 (64), V5.M6.AUX.2 232
         term, ``net1304``                                 (227), the rest equal
11:7     ``_11227_``, ``_11236_``, ``_11239_``, the new    equal
         term
=======  ================================================  ==================================

The new metal adds ten M4.S.5 markers in window 10:6 and two in 11:6, and V5.M6.AUX.2 markers move
by +1, +5 and -2 in windows 10:6, 11:6 and 11:5, all in rules that the stock blocks break and that
sign-off does not judge. The base's runs of R12 and R13 had not drawn windows 10:5, 10:8 and 10:9,
so seed 31 ran on release 1.3's layout too (the build of R12), drew the same three windows and
found the same markers there. A second seed on the change (32) was stopped unfinished once every
window had been drawn, and is not counted.
