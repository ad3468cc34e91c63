Snoop filter integration notes
==============================

The snoop filter is placed in the SmartNIC as one hard block, ``snoop_filter``, laid out flat on
ASAP7 with 56,173 standard cells and 20 SRAM macros, and built for the long-life grade. Release 1.4
is one layout, closed at 1.0 GHz, that is signed off at two speed grades of the core clock: 1.0 GHz
and 850 MHz, the specification's frequency. The link's CXL.cache layer lies to its west, the device
cache and the DMA engine to its south, and the translation cache fills a notch cut from its
northeast corner. Measured figures below are those of run R19, whose two sign-off runs, one under
each grade's configuration, passed on the layout of release 1.4. Where the grades differ, both
figures are given.
What is seen at the ports and registers is specified in "Snoop filter interface", and the
floorplan and clocking are derived in "Snoop filter plan", the faster grade in its section The
1.0 GHz speed grade.

Outline
-------

The die is an L, given as a six-vertex polygon in the DEF. Coordinates are in um, with the origin
at the southwest corner.

======  ========  ========
Vertex  x         y
======  ========  ========
1       0         0
2       256.176   0
3       256.176   88.02
4       153.684   88.02
5       153.684   160.11
6       0         160.11
======  ========  ========

The bounding box is 256.176 by 160.11 um (41,016 um2), and the L covers 33,628 um2. The notch,
102.492 um wide and 72.09 um tall, runs from (153.684, 88.02) to the northeast corner. The
translation-cache block abuts the notch's south side (y = 88.02) and its west side
(x = 153.684). No cell, wire or strap of ours lies in the notch.

Keep-outs along the edges:

- The core stands 1.08 um inside every edge of the L, the two notch edges included, so no cell
  lies closer to the die edge than that.
- The macros stand in three rows flush with the core edge: banks 0 and 1 along the north edge
  west of the notch (x 1.08 to 143.96, y 117.024 to 159.024), bank 2 along the south edge of the
  east arm (x 187.456 to 255.096) and bank 3 at the southwest corner (x 1.08 to 68.72), both
  from y 1.104 to 43.104. Each macro has a 1.08 um halo, which at those edges reaches the die
  edge. The macros obstruct M1 to M4 only.
- Signals use M1 to M7, and M8 and M9 carry power only. M6 and M7 carry the clock trunks and no
  power straps.

The router takes the die polygon as an obstruction over the notch on every layer, which it treats
as wide metal, and each ATS pin ends on a notch edge. In the flow's database the obstruction is
therefore moved back from the edge by the spacing to wide metal, 0.072 um, on the two pin layers
(east on M4, north on M5), as "Design review", finding R21 records. The hand-off views show the
notch in two ways:

- The DEF carries the die polygon and no blockage. A tool that builds the obstruction anew from
  it puts the obstruction on the edge again, against the outer ends of the ATS pins.
- The abstract LEF can only be the bounding rectangle (SIZE 256.176 BY 160.11), since LEF has no
  other outline and the kit's technology LEF defines no OVERLAP layer. The abstract writer closes
  the notch on every layer, so ``make views`` cuts every obstruction back to the L
  (``flow/layout/abstract_edit.py``), and the notch is free of obstructions on every layer. The
  same step drops the obstructions that only repeat a pin's shape on the pin's layer.

We tried release 1.0's abstract in a small parent in OpenROAD (a die of 300 by 200 um, no power
grid): the block, a 256x34 SRAM in the notch, and 23 nets to pins on every edge and to the SRAM.

- With every one of the block's pins connected, the router found an access point on each. Before
  the pin-shaped obstructions were dropped, 14 ``ats_inv_page`` pins on the notch's south side had
  none.
- The sampled nets routed with no violation after three iterations of detailed routing, the ATS
  pins reached from the notch side along M5 or by a via from M6.
- The block must lie on the track grid of every routing layer. At an origin of (20, 20) um no pin
  had an access point, and at (17.28, 17.28) every pin had one. 8.64 um is a multiple of every
  pitch from M2 to M7 and of the 0.27 um row.
- OpenROAD's macro placer checks overlap by the bounding box, so the SRAM in the notch needed
  ``place_macro -allow_overlap``. ``check_placement`` reported nothing, with the SRAM inside the
  notch or across its edge, so it is no check of this overlap.
- The obstructions leave gaps on M2 to M7 over the block (a quarter of the L is covered on M7,
  half on M5 and M6), and the router took two parent nets through them along the block's edges.
  Such wires are in neither our timing nor our DRC against the block's metal, so the parent
  should put a routing blockage over the L on M1 to M7 unless it checks them.

Power, timing and DRC were not part of this trial, and it was not repeated with the abstracts of
releases 1.1 to 1.4. The abstract of release 1.4 has the same outline and pins, and its
obstructions cover about as much of the L as before (53% on M5, 54% on M6 and 25% on M7), so the
gaps and the advice above still apply. Whether every pin still has an access point was not
checked.

Pins
----

Every signal pin is 0.024 um wide and 0.2 um deep, on a routing track. Pins on the vertical edges
(the west edge and the notch's west side) are on M4, and pins on the horizontal edges (south,
north and the notch's south side) on M5. Within a group the ports follow in the order listed
below the table, each bus from bit 0 up. The index rises to the north along a vertical edge and
to the east along a horizontal one. The coordinate given is that of the pin's track along its
edge.

=============  ===============  ====  ========================  =========================  ==============
Group          Edge, layer      Pins  First pin, at             Last pin, at               Pitch (um)
=============  ===============  ====  ========================  =========================  ==============
host link      west, M4         76    h2d_req_addr[0], 47.004   d2h_rsp_valid, 104.988     0.768 to 0.816
DMA and test   south, M5        77    scan_in[0], 71.004        rst_n, 119.484             0.624 to 0.672
clock          south, M5        1     clk, 128.076
device cache   south, M5        130   dc_ack_id[0], 122.508     scan_out[15], 169.98       0.336 to 0.384
translation    notch south, M5  36    ats_inv_page[0], 157.02   ats_inv_page[35], 209.004  1.44 to 1.488
translation    notch west, M4   18    ats_inv_index[0], 90.012  ats_cpl_valid, 109.98      1.152 to 1.2
configuration  north, M5        83    apb_addr[0], 3.996        presetn, 140.988           1.632 to 1.68
=============  ===============  ====  ========================  =========================  ==============

The order inside each group:

- West: ``h2d_req_addr``, ``h2d_req_opcode``, ``h2d_req_ready``, ``h2d_req_tag``,
  ``h2d_req_valid`` (to y = 91.836), then ``d2h_rsp_opcode``, ``d2h_rsp_ready``, ``d2h_rsp_tag``
  and ``d2h_rsp_valid`` (from y = 92.604).
- South, west group: bits 0 to 7 of ``scan_in`` and of ``scan_out`` (x 71.004 to 80.556), the
  ``dma_done`` and ``dma_req`` ports (x 81.228 to 117.564), then ``scan_en``, ``scan_mode`` and
  ``rst_n``.
- South, east group: the ``dc_ack``, ``dc_binv`` and ``dc_req`` ports (x 122.508 to 164.124), then
  bits 8 to 15 of ``scan_in`` and of ``scan_out`` (x 164.46 to 169.98).
- ``clk`` sits among the device-cache pins, between ``dc_binv_addr[10]`` at x = 128.028 and
  ``dc_binv_addr[11]`` at x = 128.412, one M5 track from the first.
- Notch west: ``ats_inv_index`` (y 90.012 to 105.276), then ``ats_inv_ready``, ``ats_inv_valid``,
  ``ats_cpl_ready`` and ``ats_cpl_valid``.
- North: ``apb_addr``, ``apb_enable``, ``apb_rdata``, ``apb_ready``, ``apb_sel``, ``apb_slverr``,
  ``apb_wdata``, ``apb_write``, then ``pclk`` at x = 139.308 and ``presetn``.

Port budgets
~~~~~~~~~~~~

The parent must meet these input and output delays on its side. They are the specification's
at both grades, in absolute time, except the scan ports' budget, which is 40% of the core period
and so shrinks at 1.0 GHz. The minimum delays are 0.

=============  ==================  ========================  ==========================  ===============
Interface      Ports               ``func``, 1.0 GHz         ``func``, 850 MHz           ``shift``
=============  ==================  ========================  ==========================  ===============
host link      ``h2d_*  d2h_*``    650 ps                    650 ps                      4 ns
DMA            ``dma_*``           530 ps                    530 ps                      4 ns
device cache   ``dc_*``            470 ps                    470 ps                      4 ns
translation    ``ats_*``           410 ps                    410 ps                      4 ns
configuration  ``apb_*``           5 ns of ``pclk``'s 10 ns  5 ns of ``pclk``'s 10 ns    4 ns
test           ``scan_*``          400 ps (40% of 1.0 ns)    470.4 ps (40% of 1.176 ns)  4 ns
resets         ``rst_n presetn``   none, bounded inside      none, bounded inside        none
=============  ==================  ========================  ==========================  ===============

A budget counts from the block's mean clock arrival at its registers, not from the clock pin.
The constraints take as reference pin the register clock pin that stays nearest the mean over all
corners, and the written constraints name it. The means below (ps) are sign-off's, with the
derates, midway between early and late. The two grades share the layout and its tree, so they
have the same reference pins and the same means (run R19).

=============  ====================================================  ======================
Mode, clock    Reference pin                                         Mean, SS / TT / FF
=============  ====================================================  ======================
func, clk      ``u_bank1.g_lru[1].bits[15][1]$_DFFE_PP_/CLK``        249.6 / 180.1 / 145.4
func, pclk     ``u_apb_bridge.cfg_address[2]$_DFFE_PP_/CLK``         168.8 / 119.3 / 94.4
shift, clk     ``u_bank3.result_tag[0][11]$_DFF_P_/CLK``             249.6 / 180.1 / 145.4
=============  ====================================================  ======================

Every port register takes the clock within 12.9 ps of the mean at SS (10.6 ps at TT, 9.1 ps at
FF), over 750 port registers on ``clk`` and 50 on ``pclk`` in ``func`` and 800 on ``clk`` in
``shift``. The specification allows 5% of the period, which is 50 ps on ``clk`` at 1.0 GHz and
58.8 ps at 850 MHz. The farthest at SS is ``u_snoop_ingress.g_entry[3].opcode[2]``, 12.9 ps late.
A parent register at these ports that takes the clock at the block's mean arrival thus has the
whole budget for its own clock-to-output, wire and setup.

Inside, the worst port path at SS is also the block's worst setup path at both grades. It runs
from ``h2d_req_valid`` into the enable of an ingress queue entry's clock gate, and its slack is
+42.6 ps at 1.0 GHz and +218.6 ps at 850 MHz. The worst link output, ``d2h_rsp_tag[1]``, has a
slack of +165.2 ps at 1.0 GHz and +341.2 ps at 850 MHz. At 850 MHz the worst output of all is
``scan_out[7]`` at +313.2 ps, since the scan ports' budget grows with the period (run R19).

Sign-off drove every input with a ``BUFx4_ASAP7_75t_R`` and loaded every port with 5 fF. A weaker
driver or a heavier load must be timed in the parent.

Power
-----

The block has one supply pair, VDD and VSS, whose pins are the M9 straps. Sign-off takes power
and drop at TT, at 0.7 V.

- M9 carries vertical straps 1.6 um wide, each net's 25 um apart, ten of each. VSS stands at
  x = 6.08 + 25k and VDD at x = 18.58 + 25k (centres). West of the notch they run from y = 1.071
  to 159.039, and the four of each net in the east arm stop at y = 87.02, 1 um below the notch.
- M8 carries horizontal straps 1.6 um wide in pairs, VSS below and VDD 3 um above it, one pair
  every 12.6 um. VSS stands at y = 3 + 12.6k and VDD at y = 6 + 12.6k (centres), thirteen of
  each, from y = 3 to the last VDD strap at y = 157.2, 2.9 um below the north edge. Above the
  notch line they stop at x = 147.432 (VDD) and 152.64 (VSS), and below it they reach x = 249.84
  to 253.178. Release 1.0 had one strap of each net every 25 um, and the pairs replace them
  ("Snoop filter plan", section Power grid at 1.0 GHz).
- Below the mesh lie M5 straps and the M1 and M2 rails. M6 and M7 hold no straps, and the via
  stacks that pass them are at most two cuts tall, to leave the tracks to the clock trunks.

The drop figures assume the chip's bumps land on 16 um pads, each rail's pads 50 um apart, in
rows that alternate between the rail's even and odd M9 straps. Sign-off feeds each rail at the M9
points under its pads, ten points a pad 1.6 um apart along the strap, 130 for VDD and 110 for
VSS. ``make power-sources`` writes them from the final DEF. The pad centres are:

=====  =======  =======================================
Rail   Row, y   Pad centres, x
=====  =======  =======================================
VDD    12.5     18.58, 68.58, 118.58, 168.58, 218.58
VDD    62.5     43.58, 93.58, 143.58, 193.58, 243.58
VDD    112.5    18.58, 68.58, 118.58
VSS    37.5     31.08, 81.08, 131.08, 181.08, 231.08
VSS    87.5     6.08, 56.08, 106.08
VSS    137.5    31.08, 81.08, 131.08
=====  =======  =======================================

A bump map that puts the pads elsewhere needs the drop run again with its own points.

Run R19 took the static drop of each grade at TT on the bench's sustained workload in the
functional mode, 11,618 ns long at 1.0 GHz and 13,546.344 ns at 850 MHz, with that grade's clock
and macro power. The specification allows 3% on each rail (21 mV) at both grades. The last two
columns give what is left of the 3% for the parent.

=======  ========  ================  ================  =====================  =====================
Grade    Power     VDD drop          VSS drop          Left on VDD            Left on VSS
=======  ========  ================  ================  =====================  =====================
1.0 GHz  46.30 mW  2.385% (16.7 mV)  1.887% (13.2 mV)  0.615 points (4.3 mV)  1.113 points (7.8 mV)
850 MHz  39.43 mW  2.028% (14.2 mV)  1.605% (11.2 mV)  0.972 points (6.8 mV)  1.395 points (9.8 mV)
=======  ========  ================  ================  =====================  =====================

Each rail is worst at the same place at both grades:

- VDD at (108.054, 136.89), at the clock buffer of bank 1's way-1 SRAM.
- VSS at bank 2's way-0 SRAM, (208.641, 21.888).

The figures run from ideal supplies at the feed points to the cell rails. The limit is divided
between the levels of the chip, because their drops add, so the parent's drop down to our M9
points comes on top of ours. If the chip holds each rail to 3% from the bumps down, the parent
keeps the shares in the table. VDD at 1.0 GHz binds, where the parent's own drop to our VDD feed
points must stay within 0.615 points (4.3 mV). A chip that runs the block at 850 MHz only can give
the parent 0.972 points on VDD.

Clocks
------

======  ===========================  ======================================  =================
Clock   Pin                          ``func``                                ``shift``
======  ===========================  ======================================  =================
clk     south, x = 128.076, M5       1.0 ns (1.0 GHz) or 1.176 ns (850 MHz)  10 ns (100 MHz)
pclk    north, x = 139.308, M5       10 ns, asynchronous, or stopped with    idle
                                     ``presetn`` low
======  ===========================  ======================================  =================

``pclk`` may stay stopped in ``func``, from power-up on too, while ``presetn`` is held low. The
coherent ports do not need it ("Snoop filter interface", section Clocks and resets). The test clock
mux (``u_clock_mux``) puts the ``pclk`` registers on ``clk`` when ``scan_mode`` is
1. In ``func`` the parent holds ``scan_mode`` and ``scan_en`` at 0, and in ``shift`` both at 1.
The crossings between ``clk`` and ``pclk`` are bounded by ``set_max_delay -ignore_clock_latency``
of one core period (1.000 ns at 1.0 GHz, 1.176 ns at 850 MHz) with the hold check cut, and the
written constraints of each grade keep its bounds. A parent that times the block flat must not
declare the two clocks asynchronous groups, which would remove the bounds.

The parent's tree sees each clock as one pin with a tree behind it. ``make clock-check`` measured
it from the pin to every register and SRAM clock pin on nominal delays, with the 6% aging at SS,
no OCV and a ``BUFx4_ASAP7_75t_R`` driving the pin (run R19, in ps). The check has no period in
it, so its figures hold at both grades.

======  ============  ========  ==========  ========  =========  ===========  =========
Corner  clk earliest  clk mean  clk latest  clk skew  pclk mean  pclk latest  pclk skew
======  ============  ========  ==========  ========  =========  ===========  =========
SS      213.4         248.2     265.4       52.0      162.6      164.3        6.0
TT      152.0         176.4     189.3       37.3      113.7      115.3        4.2
FF      123.6         143.5     155.7       32.1      90.9       92.5         3.4
======  ============  ========  ==========  ========  =========  ===========  =========

The earliest ``clk`` sinks are SRAM clock pins, first that of bank 2's way-1 SRAM at every corner,
and the latest are registers (bank 0's result registers at SS and TT, bank 1's write buffer at FF).
The parent balances its tree to these insertion delays (the specification allows 350 ps, and 80 ps
of skew), and its registers at our ports to the mean arrival given under Port budgets. The
specification's 60 ps limit holds on every clock net from the pin on, so the parent must deliver
``clk`` and ``pclk`` with faster transitions than that. Sign-off measured 30.452 ps at worst on the
register clock pins, at TT (run R19, both grades). Sign-off gives no clock-pin figure at SS or FF,
and the flow's timing of the final DEF reports no clock pin over 60 ps in any scene (run L18).

Sign-off timed the block with a ``BUFx4_ASAP7_75t_R`` at the clock pins, as at every input. The
Liberty and SDC views are written without port driving cells, because a driver on the clock
port would count into every arc of the view, and the parent's own cells drive the ports there.
The Liberty views carry the tree's delay as clock tree path tables on ``clk`` and ``pclk``, timed
with the constraints of the view, so they differ from the nominal figures above.

Resets
------

``rst_n`` (south, x = 119.484) resets the core and ``presetn`` (north, x = 140.988) the APB
bridge. Both are active low with asynchronous assertion, and each passes through a two-flop
synchronizer in its own domain. They have no port budget. The constraints bound each input's path
to its synchronizer by one core period, 1.000 ns at 1.0 GHz and 1.176 ns at 850 MHz, without a
hold check.

- Each reset must stay low for at least three cycles of its own clock, with the clock running.
  It takes effect at the third rising edge, and from power-up a domain's outputs are defined only
  from that edge ("Snoop filter interface", section Clocks and resets).
- After ``rst_n`` rises the core clears the directory for 256 cycles, and the request ports open
  after it, at the edge that "Snoop filter interface", section Clocks and resets, gives.
- The specification sets no order between the two releases. It defines each reset alone. An APB
  reset alone resets only the bridge and leaves the configuration, the counters and the coherent
  ports working. A core reset alone drops every tracked line, queued snoop, DMA registration,
  outstanding back-invalidate and page walk, and clears ``CONTROL`` and the error counters, which
  are in the core domain. APB accesses during it and for up to three ``pclk`` cycles after the
  clear complete with PSLVERR and zero data ("Snoop filter interface",
  sections Clocks and resets and Registers).
- The link's CXL.cache layer, the device cache, the DMA engine and the translation cache must be
  reset together with the core, and none of them alone.

Scan
----

Every flop is in one of 16 chains, 10,289 flops in all, shifting from ``scan_in[n]`` to
``scan_out[n]``: the design's 10,250 and the 39 spare flops, which the stitch takes by location like
any other. Chain 0 holds 644 flops and every other chain 643. For shift the parent sets
``scan_mode`` to 1, which clocks the ``pclk`` registers from ``clk``. It then sets ``scan_en`` to 1,
which shifts the chains and opens every clock gate, and runs ``clk`` at 100 MHz. The 56 ``pclk``
registers sit together in chain 15, at positions 294 to 349 from ``scan_in``, so that every scan
port stays on ``clk`` registers. In ``func`` each ``scan_out`` shows the last register of its chain
and carries no function. A spare flop loads a constant 0 in ``func`` and shifts like the others.

The kit's scan flop (SDFH) has only an inverting output, so data inverts at each stage. Chain 0
delivers the bit shifted in, and the 15 chains of odd length deliver its complement.

The flow stitches the chains by location after the first global placement and writes their order to
``build/layout/scan_chains.txt``. Each chain there has a header line with its ports and length,
followed by its flops from ``scan_in`` to ``scan_out``, whose names escape their brackets with a
backslash as the layout database writes them. No chain ends on a synchronizer's first stage. The
DEF and the netlist carry the stitched connections, but the DEF has no SCANCHAINS section, so a
tool that reorders chains finds none there.

``make scan-shift`` simulates the routed netlist through 1,352 shifts of all 16 chains at 10 ns,
checks each chain's length and polarity against the chain file, and must fail on a copy with two
flops of chain 3 exchanged. It passed in run R19, and the copy failed.

Spare cells
-----------

The base layers hold 39 islands of spare cells, 507 cells in all, so that a logic fix can be made in
the metal layers alone. Each island is one row of 13 abutted cells named ``spare_LINE_COLUMN_ROLE``:
a tie-low, a NAND2, a NOR2, two inverters, an AOI21, an OAI21, an AO22, an XOR2, a BUFx4 and a scan
flop, all RVT, and an SLVT NAND2 and inverter. The islands stand on a 23 um grid over the
standard-cell area and keep out of the macros' keep-outs and channels. Every input of an island's
logic gates and its flop's data input take the island's tie-low, and the outputs are open. The spare
flops are in the scan chains (see Scan) and clocked from the free tree. The netlist and the views
hold the spare cells with their outputs open, and no timing path of the parent runs through them.

Release 1.4 uses none of them. Its layout is new from the base layers up, on release 1.3.1's
outline, macros, pins and power grid, so a parent that holds an earlier release takes every view
anew. The spare-cell check of run R19 found every spare cell of the final DEF kept with its tie
nets untouched, and every register of a control unit within 21 um of an island.

Rules for the neighbours
------------------------

"Snoop filter interface" states the rules that the neighbouring blocks must keep. In short:

- Device cache. It has each allocation accepted before it asks the host for the line, allocates
  only a line that it does not hold, and evicts every line that it drops before it allocates the
  line again ("Snoop filter interface", section Allocation and eviction). It stops hitting on a
  line when it accepts that line's back-invalidate, acknowledges within a bounded time without
  waiting on the block, and never installs a fill that a back-invalidate cancelled (section
  Back-invalidates). It evicts no line while a DMA of that line is requested or registered
  (section DMA registration), and allocates under a translation index only while that entry
  holds the line's page (section Page invalidation).
- Translation cache. It sends ``ats_inv`` before it replaces or drops an entry and reuses the
  entry only after ``ats_cpl``, and a host invalidation of a page becomes one ``ats_inv`` for
  each entry that holds the page (section Page invalidation).
- DMA engine. It registers each line before it reads or writes it in the device cache, only a
  line that the device cache holds, with a free id below ``CQ_DEPTH``. A DMA finishes without
  waiting on the host link, and its ``dma_done`` never waits on a later ``dma_req``. If the
  device cache accepts a back-invalidate of the line while the request waits or the id is
  registered, the engine sends ``dma_done`` at once, moves no data under the id and reads the
  line over the link (section DMA registration).
- Host link. The host holds a device read of a line while its own snoop of that line is open
  (section Host snoop). From release 1.2 a SnpInv or walk lookup that needs an entry of the
  outstanding table waits while an allocation that was passed over holds the turn, so a snoop's
  answer can wait for the device cache's next acknowledgement when the table is full. An
  allocation's wait for a table entry is bounded by two acknowledgements. A serialized lookup's
  is not, while the device cache keeps sending requests of its set (section Throughput and
  latency).

Hand-off views
--------------

The layout has one GDS, abstract, netlist and SPEF. Each speed grade G, 1000 (1.0 GHz) or 850
(850 MHz), has Liberty and SDC views of its own.

=============  ==================================  =================================================
View           Files                               Made by
=============  ==================================  =================================================
GDS            ``snoop_filter.gds``                KLayout's merge of the final DEF with the kit's
                                                   cell layouts, with the SRAMs as black boxes,
                                                   since the kit has no layout of them
abstract LEF   ``views/snoop_filter.lef``          the router's abstract writer, in the SS session
                                                   of the functional mode at 1.0 GHz, with its
                                                   obstructions cut back from the notch and
                                                   those that repeat a pin dropped, one for both
                                                   grades
Liberty        ``views/snoop_filter_G_SS.lib``,    one router session for each grade and corner,
               ``_TT.lib``, ``_FF.lib``            in the functional mode on the final SPEF,
                                                   without port driving cells, as the libraries
                                                   ``snoop_filter_G_SS``, ``_TT`` and ``_FF``
SDC            ``views/snoop_filter_G_func.sdc``,  one session for each grade and mode at SS, with
               ``_shift.sdc``                      the port budgets resolved against this layout's
                                                   clock arrival (the reference pins above)
netlist        ``snoop_filter.v``                  the routed netlist
SPEF           ``snoop_filter.spef``               OpenROAD's extraction of the final DEF, as
                                                   sign-off's
=============  ==================================  =================================================

The written constraints carry their mode's clocks, uncertainties, case analysis, exceptions, SS
derates, transition limits, port loads and port budgets. The two grades' constraints differ only
in the period of ``clk`` in ``func``, the scan ports' budget and the bounds on the crossings and
the reset inputs. Their Liberty views differ only in the library name, since no arc of the view
depends on the period. ``make views`` builds every view under ``build/layout/views``, and
``make update-views`` replaces the LEF, Liberty and SDC in ``views/``, where they are kept, eleven
files in all. Each grade's sign-off configuration compares the kept LEF and that grade's Liberty
and SDC with the built ones, and in run R19 all eleven were equal.

``make handoff`` collects the views into ``build/handoff`` with the SHA-256 of every file in
``MANIFEST.sha256``. The layout's files stand once (``gds/``, ``lef/``, ``netlist/``, ``spef/``),
and a folder for each signed-off grade, ``grade_1000/`` and ``grade_850/``, holds that grade's
files:

- its Liberty and SDC views, in ``lib/`` and ``sdc/``
- the summary of its whole sign-off run, ``reports/signoff_report.json``
- that run's timing reports in ``reports/timing/`` (setup at SS, hold at SS and FF, each mode)
- that run's drop reports of both rails in ``reports/ir/``

The trunk audit (``reports/``) and the record of the applied derate and limits (``record/``) stand
once. By default the package takes the two runs that ``make signoff`` writes, and ``make release``
builds it from the release runs of both grades. It refuses a run that did not pass, or that signed
off another GDS. The trunk audit of release 1.4 fails (51.7 um of trunk wire below M6 outside the
via stacks), so its report goes out as measured, with ``signoff/pending`` in ``record/``, which lists
the miss. Built from the release runs of run R21, and again of run R22 from a fresh clone, the
package holds 36 files.

The Liberty's cell area (16,991.001 um2) is not the outline. Take the outline from the LEF or
the DEF.

Margins and estimates
---------------------

Run R19 measured these margins on release 1.4, in the functional mode unless stated:

=============================  ===========  ===========  =================================================
Check                          1.0 GHz      850 MHz      Worst path
=============================  ===========  ===========  =================================================
setup at SS                    +42.6 ps     +218.6 ps    ``h2d_req_valid`` into the enable of an ingress
                                                         queue entry's clock gate
setup at SS, ``shift``         +894.4 ps    +1,070.4 ps  ``presetn`` into its synchronizer, under the
                                                         bound of one core period
hold at FF, both modes         +16.1 ps     +16.1 ps     a write-buffer word of bank 1 into its
                                                         back-pointer SRAM
hold at SS, both modes         +19.4 ps     +19.4 ps     ``h2d_req_addr[24]`` into the address register
                                                         of an ingress queue entry
=============================  ===========  ===========  =================================================

- Setup at 1.0 GHz is below the flow's aim of 60 ps on the host link inputs into the ingress queue
  ("Snoop filter plan", section The 1.0 GHz speed grade). Hold does not depend on the grade.
- We keep 10 ps of hold as the least that survives a parent's flat timing, which reads hold 4 to
  6 ps worse than the block alone. The repairs aim at 18 ps, because OpenROAD's extraction reads
  the repaired ends about 2 ps lower at FF than the router's, and the routed block is meant to keep
  15 ps ("Snoop filter plan", section Timing repair). Run R19 has 16.1 ps at FF in sign-off's
  timing, 1.1 ps above that.
- The SRAMs have only the kit's typical timing view, derated 10% both ways and at SS also by the
  aging (late 1.166). Every path through an SRAM is an estimate, the worst hold above among them.
- The macros count their specified power, 1.2 mW for each 256x34 and 2.0 mW for each 256x64 at
  850 MHz, scaled with the clock to 1.412 and 2.353 mW at 1.0 GHz, with the views' placeholder
  clock energy removed. The power and drop figures are estimates for that reason.
- Sign-off's DRC draws 89 of the die's 442 windows in a run. R19's two runs drew the same 89
  windows of release 1.4's layout, and with seeds 41 to 43 the runs drew 174 windows
  (``runs/drc_windows.rst``), with no marker outside the 12 or 13 rules that stock blocks break too.
  They include 14 of the 70 windows between facing SRAM pin edges and 1 of the 9 windows that hold
  ATS pins, but not the notch corner. DRC at the other notch pins and channels is unchecked on this
  layout. LVS traces the GDS's
  metal and vias to the cells' pins, with the SRAMs as black boxes.
