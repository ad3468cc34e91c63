E1: the metal-only change of release 1.3.1, from model to routed patch
======================================================================

E1 holds the runs that decided the change of release 1.3.1 before its whole sign-off: the models
with the changed re-check, the bench case at the ports, the patch and its route on the base, and
the checks of the base's rebuild.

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

Setup is to the serialized pipe's stall bit and hold to the device pipe's in every row. The new
wire to the island and the two gates cost 56 ps of setup at SS, far from the worst path of the
block. The whole design's worst setup and hold are unchanged by the flow's timing of the change's
final database (+34.7 and +16.1 ps at 1.0 GHz).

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
