R1: first clock tree, routing and GDS, on the first outline
===========================================================

R1 took the netlist of P4 (RTL of commit aadb537) through the clock tree, global and detailed
routing, fillers, extraction and the GDS merge on the first outline of 241.92 by 151.2 um. The
whole flow from synthesis to GDS takes about two and a half minutes on eight threads. The first
whole sign-off run was made on it.

Clock tree
----------

The first tree, with one clock gate for each enable and the SRAMs hung on the nearest free leaf net,
failed hold widely before any repair:

============================================  ===============  ===============
At the clock tree, SS and FF loaded           first tree       gates split
============================================  ===============  ===============
Clock gates                                   170              806
Register latency, nominal SS (ps)             240 to 268       236 to 256
Gate to its last register (ps)                150              99
Endpoints failing hold before repair          3,972            830
Hold buffers inserted                         8,450            2,113
============================================  ===============  ===============

The tree builder put three buffer levels behind every clock gate, so gated registers sat deeper
than free ones, and the scan links between neighbouring flops of different gates had up to 220 ps
of unshared clock path, where the derates of 1.113 and 0.95 open 36 ps. Splitting each gate by
location into copies of at most 16 registers made the gated branches end at the leaf level. The
worst remaining hold misses before repair are input ports held to a minimum delay of 0 against the
mean arrival, which the repair buffers.

The SRAMs came out as the latest sinks: 305 ps against a register mean of 240 ps at SS with the
aging, 78 ps of skew, because the nearest free leaf buffer could lie 50 um from an SRAM clock pin.
Their buffers are now fed beside the nearest leaf buffer or clock gate (run R2).

Sign-off
--------

The first whole run (``signoff run``, both modes, all three corners) found:

- ``slack``: two scan links between the domains, from a ``clk`` register to the scan input of a
  ``pclk`` register and back, 0.49 ns short at SS. The functional mode still times scan inputs, and
  the constraints bounded these links only in the flow. They are now bounded in every functional
  run, at the scan inputs themselves.
- ``electrical``: 29 APB ports without a buffer. Every port now gets one in placement.
- ``structure``: 33 unread inputs (the APB byte offset, PENABLE and write-data bits 2 to 31), now
  listed with their reasons.
- ``crossings``: the configuration handshake's crossings had no entries; they are now listed.
- ``power`` and ``ir``: the workload failed on the final netlist, because the bench held
  ``scan_out`` at zero as in the RTL. The bench no longer checks it.

Hold passed at every corner with 0.8 ps to spare, on sign-off's extraction. Placement, macros,
grid, routing, LVS, equivalence with the RTL and the clock check passed.
