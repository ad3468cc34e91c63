R5: closure in both modes, whole sign-off with the record
=========================================================

R5 is the whole sign-off run on the working copy of commit 26972a2, written to ``runs/signoff.csv``
with ``--record``. Since R4 the tree stage repairs the scan enable's slew after the gate split and
keeps its buffer tree as repaired, the fast corner's sessions repair to a data slew of 70 ps, and
a last scripted stage on the routed design, ``5_4_limits``, mends the slew limits at SS. One run
between R4 and R5, on the layout before the tree was kept, failed electrical again on 129 flop
scan-enable pins (244 ps at SS): the first scene's setup repair had merged two of the tree's nets
into one of 31 loads. That run was stopped and is not in the table.

The run gave SIGNOFF PASS: 28 checks passed and none failed, with frozen, antenna, rebuilt,
levels, faults and record not applicable (record because the run wrote it). The project's seven
checks passed on the same layout.

Function after the table turn
-----------------------------

The turn for the last table entry is the one RTL change since R3. With it the bench gives the same
figures as before: 2,000 lookups per 1,000 cycles under the stated condition, 1,771 in mixed
traffic, 500 on one bank, and a snoop latency of 9 edges. The run ``credits`` drives the worst
stream for the new bound and passes (87 cycles at worst beyond an allocation alone). Coverage is
100% of lines and 99.7% of branches, mutants 29 of 30 and 18 of 20 in control logic. Synthesis
gave 41,322 cells. The placed netlist was proved equal to the
RTL by the equivalence tool (exit 0), and sign-off's ``rtl`` and ``equiv`` checks passed on the
routed netlist. Our own equivalence run on the routed netlist ended undecided (exit 2, no relation
found between the registers without a named reset) and is not counted as a proof.

The flow's timing beside sign-off's
-----------------------------------

``make flow-timing`` times each scene in the router's timer on the final SPEF, with the wires
read before the constraints. Sign-off's figures are its ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``. The largest difference is 0.7 ps.

=========  ===========  ==============  ===========  =============
Scene      Setup, flow  Setup, sign-off Hold, flow   Hold, sign-off
=========  ===========  ==============  ===========  =============
SS func    +146.4 ps    +147.1 ps       +34.9 ps     +34.9 ps
TT func    +263.6 ps    +263.4 ps       +24.0 ps     +24.0 ps
FF func    +306.3 ps    +306.2 ps       +15.8 ps     +15.7 ps
SS shift   +1,083.7 ps  +1,083.7 ps     +34.9 ps     +34.9 ps
TT shift   +1,118.5 ps  +1,118.5 ps     +24.0 ps     +24.0 ps
FF shift   +1,132.5 ps  +1,132.5 ps     +15.8 ps     +15.7 ps
=========  ===========  ==============  ===========  =============

Before the changes recorded in R4 the flow read setup 9 ps low (its own extraction) and then
5.8 ps low at SS and 5.6 ps low at FF (the reference arrival of the port budgets taken before
the wires were read), and it did not time ``shift`` at all.

Worst paths
-----------

``runs/worst_paths.rst`` lists the paths with their clock arrivals. What limits each:

- Setup, SS: the device pipe's stall bit, from the device queue's read pointer through the
  same-set and credit compares into ``d1_stall`` (+147.1 ps). Its launch register sits behind a
  clock gate copy and gets the clock at 299 ps, 58 ps after the capture register, so skew costs
  it more than its logic. The next two are port paths, ``d2h_rsp_ready`` into the response
  credits and ``h2d_req_addr`` into the snoop queue, whose port registers take the clock 48 to
  57 ps before the reference register of the port budgets. Next to try: a later clock for the
  port registers and the stall bit (useful skew within the 5% port window), which the tree does
  not aim for now.
- Hold, SS: the conflict queue's held DMA line into the entries (+34.9 ps in both modes). The
  entries' gated branches take the clock 70 ps after the hold register, and hold buffers carry the
  difference. The gated entries are where the tree is least balanced.
- Hold, FF: a write-buffer word into the back-pointer SRAM's data pin (+15.7 ps), against the
  SRAM's hold time of 50 ps at every corner, then registers of the conflict queue and a bank's
  write buffer. All three stand where the repair's 15 ps aim left them. Next to try: a higher aim
  for the SRAM inputs alone, or their clock a few picoseconds earlier.
- SRAM read: +448.9 ps from the SRAM clock (the latest sinks, at 332 ps) into the fill-way
  register. The read has room to spare.

DRC windows
-----------

Sign-off draws 89 of the die's 442 windows of 10 um in each run, favouring those with more wires.
``runs/drc_windows.rst`` lists the windows drawn by R5 and by further seeds.

=================================  ==============  ==============
Figure                             R3              R5
=================================  ==============  ==============
Setup slack, worst                 +52.2 ps        +147.1 ps
Hold slack, worst                  +4.2 ps         +15.7 ps
Hold slack, shift mode at FF       +4.2 ps         +15.7 ps
Power, TT, workload                39.35 mW        39.06 mW
Static drop                        VDD 2.55%,      VDD 2.89%,
                                   VSS 2.24%       VSS 2.23%
Standard cells                     54,272          56,858
Utilization of the L               52.7%           52.9%
Router markers (flow)              108             0
Wire length                        421,019 um      418,548 um
=================================  ==============  ==============

The VDD drop rose to 2.89% at the clock buffer of bank 1's back-pointer SRAM, at the north edge
(74.5, 159.0) um, with 0.11 points of the limit left; the feed points are those of R3.
