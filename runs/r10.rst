R10: the release 1.2 layout, both speed grades recorded
=======================================================

R10 is the whole sign-off of the layout of release 1.2, the RTL with the fixed table turn (commit
f4c9de0) laid out through the flow with the changes below, run on the working checkout with
``--record`` under both configurations side by side: ``signoff run signoff/snoop_filter.toml
--record`` (850 MHz) and ``signoff run signoff/snoop_filter_1g.toml --record`` (1.0 GHz). The
layout is that of commit ed16608; the commits up to df2c69a, where the rows were committed, change
the bench, the models and documents only. The project's own checks ran on the same layout.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
850 MHz, whole sign-off                SIGNOFF PASS, 29 passed; record written, not
                                       compared; frozen, antenna, levels and faults not
                                       applicable
1.0 GHz, whole sign-off                SIGNOFF PASS, 29 passed; the same five not judged
Project checks                         clock check, trunk audit, SLVT share, utilization,
                                       hold derate, scan shift and reset check pass
Run time                               about 80 minutes for the two runs side by side,
                                       with two DRC seed runs sharing the 15 cores
=====================================  ==================================================

What moved against release 1.1
------------------------------

=====================================  =========================  =========================
Figure                                 Release 1.1 (R8)           Release 1.2 (R10)
=====================================  =========================  =========================
Synthesized cells                      41,461                     41,909
Standard cells routed, SLVT share      55,048, 6.2%               56,282, 8.2%
Cell area with taps                    8,301 um2                  8,383 um2
Utilization of the L                   52.8%                      53.0%
Wire length                            428,495 um                 435,555 um
Setup, 1.0 GHz (func, SS)              +46.2 ps                   +46.0 ps
Setup, 850 MHz (func, SS)              +222.2 ps                  +222.0 ps
Hold, worst (FF, both modes)           +16.1 ps                   +14.3 ps
Hold at SS                             +20.5 ps                   +23.1 ps
Skew and insertion, SS                 53 and 295 ps              70 and 297 ps
Skew and insertion, TT                 41 and 211 ps              52 and 213 ps
Skew and insertion, FF                 36 and 173 ps              44 and 174 ps
Trunk nets, offending pieces           948, 0                     1,010, 0
Power, TT, workload                    39.29 and 46.07 mW         39.45 and 46.34 mW
Static drop, 850 MHz                   VDD 2.24%, VSS 1.61%       VDD 2.16%, VSS 1.61%
Static drop, 1.0 GHz                   VDD 2.64%, VSS 1.90%       VDD 2.54%, VSS 1.90%
Mixed traffic, lookups per kcycle      1,771 and 1,709            1,759 at both grades
=====================================  =========================  =========================

The worst setup endpoints at SS by class, from the flow's timing of the final database with
sign-off's constraints of each grade (every endpoint within 130 ps at 1.0 GHz, 300 ps at 850 MHz):

=====================================================  ===========  ============  =========
Class                                                  R8, 1.0 GHz  R10, 1.0 GHz  Endpoints
=====================================================  ===========  ============  =========
``h2d_req_valid`` into the ingress gates' enables      +50.9        +46.0         16
``h2d_req_tag`` into the ingress entries               +59.5        +53.9         48
``h2d_req_addr`` into the ingress entries              +64.9        +60.3         168
``h2d_req_valid`` into the ingress count and pointers  +45.4        +70.3         6
``d2h_rsp_ready`` into the response queue              +74.9        +71.9         6
``h2d_req_opcode`` into the ingress entries            +69.5        +76.4         12
conflict queue ids into the error counters             +79.2        +83.9         34
=====================================================  ===========  ============  =========

At 850 MHz each class stands 176 ps higher, in the same order. The grant's paths, which the fix
changed (``s1_stall`` into bank 2's write-buffer gates at +127.9 ps in R8), have no endpoint
within 130 ps in R10. The worst path at 1.0 GHz is in the class that bounded release 1.1 and whose
logic the fix does not touch: the host link's valid, 650 ps into the period, into the enables of
the ingress entries' clock gates, which are clocked about 110 ps ahead of the ports' reference
register. Its slack moves with placement. The layouts below, of almost the same netlist, gave
+26.4 to +53.2 ps there, and R10 stands 0.2 ps below release 1.1's +46.2 ps. Hold at FF is into
bank 0's SRAM data pin from its write buffer, 1.8 ps below R8. Bank 0's SRAMs are the latest
sinks of the tree (297 ps at SS), fed from drivers 35 to 65 um away, which also sets the larger
skew.

Layouts of the fixed RTL
------------------------

Each row is a layout to the GDS with the flow's timing of its final database (``make
flow-timing``), at 1.0 GHz. The RTL of the first draft of the fix was laid out first, as the
flow stood at release 1.1.

===  =======  ===========================================  ======  =====  =================
Run  RTL      Flow change                                  Setup   Hold   Clock slew misses
===  =======  ===========================================  ======  =====  =================
L1   bc3680b  none (release 1.1's flow)                    +36.7   +16.0  0
L2   6e4b245  none                                         +44.0   +15.3  10
L3   6e4b245  setup repair weighs area at 20               +49.7   +16.0  6
L3b  6e4b245  L3, SRAM feed drivers upsized (not kept)     +53.2   +15.6  5
L4   6e4b245  L3, SRAM feeds by driver distance            +46.6   +16.7  0
L5   6e4b245  L4, at most three SRAM buffers a feed net    +26.4   +16.6  0
L6   f4c9de0  L4                                           +39.9   +16.5  11
L7   f4c9de0  L5 (R10)                                     +46.0   +14.3  0
===  =======  ===========================================  ======  =====  =================

- L1. The worst path was the host link's valid into an ingress gate enable (+36.7 ps), and every
  setup repair ended with the message that further steps gained less than the area they cost,
  with 165% of the cell area free in the core. The setup repairs now weigh area less.
- L2 and L3. Ten and six clock pins over 60 ps: four SRAM buffers of bank 0 and a clock gate, on
  one net. The SRAM buffers chose their feed by the distance to the nearest last-level cell, a
  clock gate at the far end of an upper-level net 50 um from its driver. Upsizing the drivers of
  the feed nets (L3b) left five pins over. The feed is now chosen by the distance from the net's
  driver.
- L6. Chosen by the driver's distance, nine SRAM buffers of banks 0 and 1 joined one leaf net
  (slews to 61.1 ps). A net now takes at most three. L5 and L7 have the same flow and RTLs that
  differ by one term of the grant, and their worst paths, both in the ingress class, differ by
  20 ps.

Flow against sign-off
---------------------

The flow's timing (``make flow-timing``) against R10's, in ps:

======  =====  ======  ===========  ===============  ==========  ==============
Grade   Mode   Corner  Setup, flow  Setup, sign-off  Hold, flow  Hold, sign-off
======  =====  ======  ===========  ===============  ==========  ==============
1000    func   SS      +46.0        +46.0            +23.0       +23.1
1000    func   TT      +135.0       +134.8           +24.0       +24.0
1000    func   FF      +169.5       +169.6           +14.3       +14.3
850     func   SS      +222.0       +222.0           +23.0       +23.1
850     func   TT      +311.0       +310.8           +24.0       +24.0
850     func   FF      +345.5       +345.6           +14.3       +14.3
1000    shift  SS      +893.5       +893.5           +23.0       +23.1
850     shift  SS      +1069.5      +1069.5          +23.0       +23.1
======  =====  ======  ===========  ===============  ==========  ==============

Not checked here
----------------

DRC ran on 89 of the 442 windows in each run, and on four further seeds (21 to 24) of this
layout; ``runs/drc_windows.rst`` lists them. The setup class at the ingress was not improved by a
change aimed at it. Release 1.1's margin at 1.0 GHz was not reached by 0.2 ps.
