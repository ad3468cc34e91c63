L11 to L18: the trunk audit held to the via stacks, and the layouts of release 1.4
==================================================================================

The trunk audit of release 1.3.1 grew every pin shape of a trunk net by 1 um and passed any wire
below M6 inside that area, so a jog of up to about 2 um on M2 to M5 at a trunk pin went unreported.
From release 1.4 it allows below M6 only the via stack at each pin: the vias whose metal reaches the
pin or the via one layer down, wire and patches inside that metal, and patches under the layer's
minimum area. Every other piece offends, and the report gives the wire below M6 by layer. Its
damage case adds an M4 and an M5 wire of 0.9 um at the root buffer's output stack of
``tests/cases/trunk_small.def`` and fails, where the old audit passed it.

The L runs are full layouts in working builds, each from synthesis to the final DEF, about three
minutes on eight threads, judged by the tightened audit and the flow's timing of the final DEF
(``make flow-timing``). L11 to L15 lay out release 1.3.1's RTL, L16 to L18 the mended RTL of
release 1.4.

Where the offending wire comes from
-----------------------------------

On L11, the current flow's layout of release 1.3.1's RTL, the audit read 69.0 um of trunk wire
below M6 outside the via stacks, in 3,109 pieces on 354 of the 942 trunk nets (the old audit: no
offending piece). Three causes account for it:

- Steps inside a stack (451 stacks). A via lands on the tracks of both its layers, and the tracks
  of M4 (y = 12 + 48k nm) and M6 (y = 16 + 64k) never meet, nor do those of M3 and M5 in x, so the
  router steps sideways on M5 (153 stacks, median 108 nm) or M4 (109, median 147 nm) to reach the
  next layer's track. Of the long M4 steps, 115 of 125 lay beside an M5 power strap, whose own via
  stacks to the M2 rails take the M5 tracks near the pin.
- Trunk nets routed without M6 or M7 (100 nets, 14.3 um). Each joins a clock gate's output to the
  buffer that abuts it, and the router joined the two pins on M2 and M3.
- M2 patches of 702 nm2 at clock gate outputs, over the layer's minimum area of 666 nm2 (54).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Offending wire below M6 (um): M2, M3, M4, M5, total
     - Offending pieces
     - Trunk nets without M6 or M7
   * - L11
     - none (release 1.3.1's flow and RTL)
     - 10.8, 13.3, 19.3, 25.7, 69.0
     - 3,109
     - 100
   * - L12
     - M5 tracks in x and M6 tracks in y moved onto the phase of M3 and M4, so that they meet
       every 144 and 192 nm
     - 9.7, 15.3, 24.3, 24.5, 73.8
     - 3,468
     - 89
   * - L13
     - cells on trunk nets moved by whole sites until each trunk pin has a point 0.1 um clear of
       every M5 strap, then kept where they stand
     - 7.3, 12.0, 9.7, 24.5, 53.5
     - 2,593
     - not counted
   * - L14
     - as L13, and the driver of each trunk net to one load moved to 3 um from it (763 cells)
     - 2.9, 11.3, 9.8, 46.4, 70.5
     - 3,608
     - 0
   * - L15
     - as L13, with a span of 1 um (431 cells)
     - 1.7, 8.3, 10.9, 31.0, 52.0
     - 2,766
     - 2

The router ignored the shared track phases of L12: it still chose M6 tracks away from the stack
below, so the steps stayed and the total rose. The strap clearance of L13 halved the M4 steps. The
span of L14 and L15 took the short trunk nets up to M6 and M7, but every such net then has two more
stacks, and the M5 steps grew with them; at 3 um the placement of 763 cells moved and the M5 steps
doubled. L15 keeps the short nets up at the least cost in M5, and its total is the lowest, so the
flow keeps the strap clearance and the 1 um span (commit 6f5ce4f). No attempt touched the steps
between the M4 and M6 tracks, which the router places and which are now most of the rest.

The layouts of release 1.4
--------------------------

L16 is the mended RTL with the flow of L15. The flow's timing of the final DEF showed five pins
over the 60 ps clock limit at SS, all loads of one upper net of the tree (``clknet_3_5__f_clk``, 148
um to 13 loads behind a BUFx12f), the worst 62.1 ps at an SRAM clock buffer's input. Sign-off's
``clocks`` check holds clock pins at typical only, and its ``electrical`` check at SS passed this
layout (a probe run of both checks at 1.0 GHz). Release 1.3.1's flow on its own RTL (a layout of
commit 11a46b8) shows 13 such pins, up to 62.8 ps, so the misses are the tree's and not the trunk
moves'. L17 gave the tree builder a slew aim of 50 ps, which made it worse (13 pins, up to 65.8 ps).
L18 sizes clock drivers on the global routes at SS: the driver of a buffered clock net whose slowest
load reads over 55 ps takes the next larger buffer of the tree (two drivers here), and no clock or
data pin is over its limit in any scene.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, 1.0 GHz, SS (flow)
     - Hold, FF (flow)
     - Pins over a slew limit, SS
     - Offending trunk wire below M6 (um), pieces
   * - L16
     - +44.7 ps
     - +16.8 ps
     - 5, worst 62.1 ps
     - 52.4, 2,862
   * - L17
     - +32.2 ps
     - +15.3 ps
     - 13, worst 65.8 ps
     - not measured
   * - L18
     - +43.3 ps
     - +16.1 ps
     - 0
     - 51.7, 2,877

L18 is the layout of release 1.4 (commit 343eac2), and its final DEF equals that of the working
build in which L18 ran. The clock check reads 52.0 ps of skew and 265.4 ps of insertion at SS.
Its audit: M2 1.7, M3 9.0, M4 10.1 and M5 30.8 um, 2,877 offending pieces, one trunk net without
M6 or M7 wire. The audit does not read zero, and the miss stands in ``signoff/pending``.
