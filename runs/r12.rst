R12: the release 1.3 layout with spare cells, signed off from a fresh clone
===========================================================================

R12 is ``make signoff`` on a fresh clone of commit 20d13e2 with an empty build folder. It rebuilt
the kit, synthesis and every layout stage of the layout with the spare-cell islands to the GDS and
the views, ran the whole sign-off of both grades side by side (``signoff run
signoff/snoop_filter.toml`` and ``signoff run signoff/snoop_filter_1g.toml``, modes ``func`` and
``shift``, corners SS, TT and FF) and then the project's checks. The RTL and the bench are release
1.2's. The commits after 20d13e2 up to the release change the digest check's prerequisites,
documents and run records only.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
850 MHz, whole sign-off                SIGNOFF PASS, 30 passed; frozen, antenna, levels and
                                       faults not applicable; the record check passed
                                       against R10's figures
1.0 GHz, whole sign-off                SIGNOFF PASS, 30 passed; the same four not judged
Project checks                         10 of 10: scan shift, reset check, clock check,
                                       trunk audit, SLVT share, utilization, spare cells,
                                       hold derate and the base digest
Run time                               88 minutes, build included
=====================================  ==================================================

The base digest check rebuilt nothing of its own: it hashed the clone's final DEF, GDS and netlist,
the kit and the tools' versions, and they equal ``eco/base_digest.txt``, which was written from the
working build of the same commit (finding R46). The shift simulation of the routed netlist passed
every chain, the spare flops among them (finding R48).

What moved against release 1.2
------------------------------

=====================================  =========================  =========================
Figure                                 Release 1.2 (R10)          Release 1.3 (R12)
=====================================  =========================  =========================
Standard cells routed, SLVT share      56,282, 8.2%               56,544 with 507 spares, 7.9%
Cell area with taps                    8,383 um2                  8,436 um2
Utilization of the L                   53.0%                      53.2%, 53.0% without spares
Wire length                            435,555 um                 437,838 um
Setup, 1.0 GHz (func, SS)              +46.0 ps                   +35.4 ps
Setup, 850 MHz (func, SS)              +222.0 ps                  +211.4 ps
Hold, worst (FF, both modes)           +14.3 ps                   +16.1 ps
Hold at SS                             +23.1 ps                   +22.2 ps
Skew and insertion, SS                 70 and 297 ps              47 and 281 ps
Skew and insertion, TT                 52 and 213 ps              33 and 200 ps
Skew and insertion, FF                 44 and 174 ps              28 and 164 ps
Trunk nets, offending pieces           1,010, 0                   986, 0
Power, TT, workload                    39.45 and 46.34 mW         39.61 and 46.51 mW
Static drop, 850 MHz                   VDD 2.16%, VSS 1.61%       VDD 2.17%, VSS 1.62%
Static drop, 1.0 GHz                   VDD 2.54%, VSS 1.90%       VDD 2.55%, VSS 1.91%
Scan chains                            16 of 640 or 641           16 of 643, spare flops in
=====================================  =========================  =========================

The skew and hold came back for one reason. In release 1.2 each SRAM's clock buffer was fed from
the last-level net whose driver lay nearest. Bank 0's SRAMs were then fed from drivers 35 to 65 um
away and came 45 ps after the registers' mean at SS, the latest sinks of the tree, and bank 3's
way 3 came 12 ps before the earliest register. The skew rose from 53 ps in release 1.1 to 70 ps,
and the hold into bank 0's SRAM data pins, whose capture clock came late, fell to 14.3 ps. The
flow now moves each SRAM buffer, once the tree is built, to the free-tree load whose predicted
arrival brings the SRAM nearest the registers' mean less 5 ps. In R12 the latest sinks at SS are
registers (280.6 ps), and the two earliest are bank 2's ways 0 and 1 (233.7 and 236.8 ps), 16 to
19 ps before the earliest register (252.4 ps). They set the 47 ps. The worst hold is now 16.1 ps
at FF, into bank 3's way 3 from its write buffer.

The worst setup endpoints at SS by class at 1.0 GHz, from the flow's timing of the final database
with sign-off's constraints (every endpoint within 130 ps):

=====================================================  ============  ============  =========
Class                                                  R10, 1.0 GHz  R12, 1.0 GHz  Endpoints
=====================================================  ============  ============  =========
``h2d_req_addr`` into the ingress entries              +60.3         +34.7         168
``u_snoop_response.head_valid`` into the response       over 130      +42.5         51
queue
``h2d_req_valid`` into the ingress gates' enables      +46.0         +45.3         16
``h2d_req_valid`` into the ingress count and pointers  +70.3         +50.8         6
``h2d_req_opcode`` into the ingress entries            +76.4         +68.8         12
``h2d_req_tag`` into the ingress entries               +53.9         +74.9         48
``d2h_rsp_ready`` into the response queue              +71.9         +77.4         6
=====================================================  ============  ============  =========

The class that bounded releases 1.1 and 1.2, the host link's valid into the enables of the ingress
entries' clock gates, stands at +45.3 ps against +46.0 ps. The worst endpoint is now a link address
bit into an ingress entry. The ports' reference register arrives 18 ps later than in R10 (296
against 278 ps with the derates), since the registers' mean moved once the SRAMs no longer pulled
the tree, and the capture registers 13 ps later. The flow's fast-corner hold repair then put two
delay buffers on ``h2d_req_addr[39]``'s path (``hold21161``, ``hold21126``), which the setup side
pays for. The flow's figure (+34.7 ps) and sign-off's (+35.4 ps) agree within 0.7 ps. The slack of
the link inputs has moved between +26.4 and +53.2 ps over layouts of almost the same netlist (runs
L1 to L6), and R12 lies inside that spread. At 850 MHz each class stands 176 ps higher.

Layouts of the spare cells
--------------------------

Each row is a layout to the GDS, or to global route, with the flow's timing of its final database
at 1.0 GHz (``make flow-timing``). All have the same RTL and the islands.

=====  ==================================================================  =========  =====  =====
Run    Flow                                                                Setup      Hold   Skew
=====  ==================================================================  =========  =====  =====
L7     islands on a 21 um grid (41 islands), SRAM buffers fed by the       +43.1 at   +18.9  not
       predicted arrival at free-tree nets' drivers                        global     at     built
                                                                           route      route
L8     islands on a 23 um grid moved off the macros (39 islands); two      +42.9      +16.5  36.5
       clock slew misses, 62 ps on bank 0 way 3's SRAM buffer
L9     SRAM buffers fed at any free-tree load within 90 um, three to a     +35.0      +16.4  not
       net, halfway; 13 clock slew misses, 65 ps on an upper-level net                         run
L10    reach 65 um, two SRAM buffers to a net, the buffer at 0.6 of the    +34.7      +16.1  46.9
       way from the feed; no miss (the release layout)
=====  ==================================================================  =========  =====  =====

At 20 um the grid gave 52 islands (676 cells) once the points near macros had moved, more than the
1% aimed at, and 23 um gives 39 (507 cells). L8 fed each SRAM buffer from the net whose driver's
arrival, plus a fitted buffer delay and delay per micron, came nearest the target. Its far feeds
left the buffer's output wire long. L9 joined a net at its nearest load and reached upper-level
nets 80 to 88 um away, three SRAM buffers on one of them, which slowed the edge at that net's own
leaf buffers. L10 bounds the reach, the buffers per net and the output wire. Its SRAMs sit a little
wider than L8's, and the skew is 47 ps against L8's 37 ps.

Spare cells
-----------

On the placed design every register of a control unit has an island within 21 um (Manhattan, to
the island's outline), the conflict queue's farthest at 20.4 um. The APB bridge's and ``csr``'s
registers that placement puts into the north macro channels beside their pins, 89 of them, lie up
to 61 um from an island, since the channels hold none. The spare cells add 0.17 points of
utilization (53.00% without them, 53.17% with), and the final design kept every spare cell's
master and place, with each tie net on its own island.

Release runs (R13)
------------------

On a second fresh clone, of commit d5211eb, ``make release`` rebuilt the same final DEF and GDS
(byte for byte), ran the ``--release`` run of each grade side by side and built the hand-off
package. Both gave SIGNOFF PASS with 30 checks passed and nothing pending, in 84 minutes, and the
package holds 35 files with their SHA-256.

What was not run
----------------

The DRC windows of this layout were drawn by the whole and release runs of R12 and R13 only, the
same 89 windows in each. No further seed ran on this layout.
