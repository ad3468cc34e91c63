T2: the scan ports in the bench
===============================

T2 is the set of bench and gate-simulation runs behind the bench's scan-port check (commit
686552d), which reach no layout. The RTL, constraints and flow are release 1.4's. The layout was
rebuilt from the tree with ``make final synth`` on an empty build folder, and ``make
base-digest-check`` found it equal to ``eco/base_digest.txt`` (8 items), so the final netlist that
sign-off's gate simulation read is release 1.4's.

The check
---------

Run ``core_reset`` begins, under both resets, with a shift phase at the ports: the clocks stop,
``scan_mode`` rises, the clocks restart with ``clk`` at 100 MHz, ``scan_en`` rises, and 2,000 edges
of a pseudo-random pattern go into ``scan_in``; both inputs then return to 0 the same way before the
power-up. Each ``scan_out`` bit must either be low at every edge or repeat its ``scan_in`` bit a
fixed number of edges later (at most 1,200), true or inverted. All 16 bits must be of one kind, and
the repeating ones may differ in delay by one edge at most.

Runs
----

All on the tree of commit 686552d, 8 threads a sign-off run.

=====================================  ============================================================
Run                                    Result
=====================================  ============================================================
sign-off ``--only design,bench``       12 of 12 runs pass; ``core_reset`` prints "scan ports: 16 of
(850 MHz configuration)                16 scan_out bits low in shift"
``make bench-sim`` (four-state)        12 of 12 runs pass, the same line in ``core_reset``
sign-off ``--only gatesim``            24 of 24 items pass, every run from seeds 1 to 3 and from all
                                       ones, 226 s. On the synthesized netlist ``core_reset``
                                       prints "16 of 16 scan_out bits low in shift", on the final
                                       netlist "16 chains shift, of 643 to 644 flops", from all
                                       four starts
``make ci-function``                   lock, design, bench, coverage, mutants, placement and goals
                                       pass. Lines 668 of 668, branches 286 of 287. Mutants 30 of
                                       30 and 18 of 20 in control logic, with the two survivors
                                       92 and 102 as before
=====================================  ============================================================

The sign-off bench's reset item now reads ``rst_n`` low for 0.134% to 81% of a run: the shift
phase of ``core_reset`` is 20 us under reset. The item asks for one run that applies the reset
for under half of its time, and passes.

The check on a fault
--------------------

A copy of the tree with line 82 of ``rtl/snoop_filter.sv`` changed from ``assign scan_out =
16'b0;`` to ``assign scan_out = 16'b1;``:

- four-state ``core_reset``: BENCH FAIL, "scan_out[0] is neither low nor scan_in[0] delayed by up
  to 1200 edges" and "15 scan_out bits stay low in shift and the others do not"; runs ``workload``
  and ``latency`` pass;
- sign-off ``--only bench``: ``core_reset`` fails with the same first error, and the 11 other
  runs pass.

Not run: gate simulation of the faulty copy; the 1.0 GHz configuration's bench (CI runs it).

What the check does not see
---------------------------

``scan_out`` is judged only in the shift phase of run ``core_reset``. In functional mode the
bench does not judge it, because in the stitched netlist each bit shows the last register of its
chain, which the bench does not predict. An RTL fault that drives ``scan_out`` from a register
only outside shift, or only after the power-up, would pass the bench.
