Sign-off excerpts
=================

Run R3: ``make signoff`` on a fresh clone of commit 36014d3, with an empty build folder. It rebuilt
the kit, synthesis and every layout stage to the GDS and the views, ran the whole sign-off
(``signoff run signoff/snoop_filter.toml``, modes ``func`` and ``shift``, corners SS, TT and FF) and
then the project's own checks, in 33 minutes on 15 cores. The clone has no locked limits beside
it, so its lock check had nothing to compare; the same check on the working copy passes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 89 s
           note: the design has 40996 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 107 s
           note: unread inputs that are listed: 33
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 220 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11
               more
   PASS  parasitics   3 of 3 items passed, 362 s
   PASS  rtl          6 of 6 items passed, 363 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11
               more
   PASS  electrical   13 of 13 items passed, 364 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 381 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical
               only
   PASS  placement    4 of 4 items passed, 385 s
   PASS  corners      17 of 17 items passed, 392 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 435 s
   PASS  crossings    6 of 6 items passed, 456 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]]
               names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 500 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
               device was extracted
   PASS  coverage     3 of 3 items passed, 631 s
   PASS  macros       11 of 11 items passed, 770 s
   PASS  bench        16 of 16 items passed, 820 s
   PASS  routing      6 of 6 items passed, 948 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 986 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state,
               if anything, so power and IR drop are estimates
   PASS  constrained  19 of 19 items passed, 1012 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       13 of 13 items passed, 1012 s
   PASS  exceptions   3 of 3 items passed, 1012 s
           note: paths through the arcs disabled at flow/constraints/snoop_filter.sdc:38 are not timed
   PASS  sdc          23 of 23 items passed, 1013 s
   PASS  gatesim      24 of 24 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1242 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 110 points
               of power.sources
   PASS  drc          3 of 3 items passed, 1562 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 41328 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1610 s
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins,
               unused reads or order of words, or scan mode
           note: survivor 11 (all): rtl/conflict_queue.sv:90: '!hold_id_wait' stuck at 1, in the logic of
               u_conflict_queue.hold_register
           note: survivor 92 (control): rtl/apb_bridge.sv:67: u_apb_bridge.access_start stuck at 1 as the
               condition of 'else if (access_start) begin', in the logic of u_apb_bridge.cfg_write_data
           note: survivor 101 (control): rtl/csr.sv:138: u_csr.u_request_sync.rst stuck at 1 in
               'counter_update | rst', in the logic of u_csr.u_counter_gate.enable
           note: survivor 110 (control): rtl/serial_pipe.sv:105: 'enter_opcode == SNP_INV' stuck at 0, in the
               logic of u_serial_pipe.enter_needs_wb
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lookups_per_kcycle=2000 bench_mixed_lookups_per_kcycle=1771 bench_snoop_latency_cycles=9
               bench_single_bank_lookups_per_kcycle=500 synth_cells=41199 die_area_um2=41016
               core_area_um2=40122 cell_area_um2=8293.7 wire_length_um=4.2102e+05 power_mw=39.35
               period_ns=1.176 setup_slack_ns=0.052239 hold_slack_ns=0.004214 timed_endpoints=44824
               exceptions=19 excepted_endpoints=416 max_delays_ns=1.176
   SIGNOFF PASS snoop_filter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
               faults
   SIGN-OFF signoff-run: pass
   SIGN-OFF scan-shift: pass
   SIGN-OFF reset-check: pass
   SIGN-OFF clock-check: pass
   SIGN-OFF trunk-audit: pass
   SIGN-OFF vt-share: pass
   SIGN-OFF utilization: pass
   SIGN-OFF hold-derate: pass
   8 passed, 0 failed

The lines for the corners' Liberty files and the lock check's reason are left out. The full reports stay in the run's build
folder and are not committed.
