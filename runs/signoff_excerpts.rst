Sign-off excerpts
=================

Run R22, release 1.4: on a fresh clone of commit cfffd64 (the design files of the release commit
6e34cef) with an empty build folder, ``make signoff`` rebuilt the kit, synthesis, the layout, the
GDS and the views, ran the whole sign-off of both grades side by side and the project's checks, in
44 minutes; ``make release`` on that build then ran the release run of each grade side by side
(``signoff run signoff/snoop_filter.toml --release`` and ``signoff run
signoff/snoop_filter_1g.toml --release``) and built the hand-off package of 36 files, in 36
minutes. The record check compared each run with run R19's figures in ``runs/signoff.csv``.

The release run of the 1.0 GHz grade:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
           note: this configuration includes no locked *.limits.toml, so its limits are its own
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
           note: the design has 41845 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 60 s
           note: unread inputs that are listed: 33
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 254 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 266 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  placement    4 of 4 items passed, 345 s
   PASS  crossings    6 of 6 items passed, 373 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 548 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 815 s
   PASS  electrical   13 of 13 items passed, 815 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 817 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 817 s
           note: SS takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz and 13 more as given
           note: TT takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz and 13 more as given
           note: FF takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz and 13 more as given
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 1031 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 1102 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        16 of 16 items passed, 1138 s
   PASS  macros       11 of 11 items passed, 1174 s
   PASS  coverage     3 of 3 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1527 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 110 points of power.sources
   PASS  constrained  19 of 19 items passed, 1654 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       13 of 13 items passed, 1654 s
   PASS  exceptions   3 of 3 items passed, 1654 s
           note: paths through the arcs disabled at flow/constraints/snoop_filter.sdc:56 are not timed
   PASS  sdc          23 of 23 items passed, 1654 s
   PASS  gatesim      24 of 24 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 2086 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 41369 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2140 s
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 92 (control): rtl/apb_bridge.sv:67: u_apb_bridge.access_start stuck at 1 as the condition of 'else if (access_start) begin', in the logic of u_apb_bridge.cfg_write_data
           note: survivor 102 (control): rtl/csr.sv:138: u_csr.u_request_sync.rst stuck at 1 in 'counter_update | rst', in the logic of u_csr.u_counter_gate.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lookups_per_kcycle=2000 bench_mixed_lookups_per_kcycle=1720 bench_snoop_latency_cycles=9 bench_single_bank_lookups_per_kcycle=500 synth_cells=42107 die_area_um2=41016 core_area_um2=40122 cell_area_um2=8391.4 wire_length_um=4.2596e+05 power_mw=46.302 period_ns=1 setup_slack_ns=0.042604 hold_slack_ns=0.016113 timed_endpoints=44914 exceptions=19 excepted_endpoints=416 max_delays_ns=1
   SIGNOFF PASS snoop_filter_1g: 30 passed; not applicable: frozen, antenna, levels, faults

The release run of the 850 MHz grade ended:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, levels, faults

The whole runs of ``make signoff`` ended the same way, each with 30 checks passed, and the
project's checks after them gave:

.. code-block:: text

   SIGN-OFF signoff-runs: pass
   SIGN-OFF scan-shift: pass
   SIGN-OFF reset-check: pass
   SIGN-OFF clock-check: pass
   SIGN-OFF trunk-audit: FAIL
   SIGN-OFF vt-share: pass
   SIGN-OFF utilization: pass
   SIGN-OFF spare-cells: pass
   SIGN-OFF hold-derate: pass
   SIGN-OFF base-digest-check: pass
   9 passed, 1 failed

The trunk audit fails, as ``signoff/pending`` lists. Its report begins:

.. code-block:: text

   trunk-audit: FAIL
   input build/layout/final.def
   trunk nets: clock nets from clk and pclk that reach only buffers, inverters, clock gates and the test clock mux
   allowed below M6: the via stack at each pin of a trunk net, which is every via whose bottom metal overlaps the pin's shape or the top metal of a via of the stack one layer down, every wire or patch that lies wholly within the pin's shape and the stack's via metal on its layer, and every patch smaller than its layer's minimum area that overlaps the stack's via metal
   trunk nets 966 of 1955 clock nets, 966 with the clock_trunk rule
   wire on M6 4037.5 um, of which 0.3 um at the default width (TAPER)
   wire on M7 3328.1 um, of which 0.0 um at the default width (TAPER)
   via stacks 2919 at 2920 pins, with 13005 vias and 7766 minimum-area patches below M6
   wire on M1 0.000 um, 0.000 um in via stacks, 0.000 um offending
   wire on M2 26.010 um, 24.264 um in via stacks, 1.746 um offending
   wire on M3 34.293 um, 25.287 um in via stacks, 9.006 um offending
   wire on M4 34.710 um, 24.603 um in via stacks, 10.107 um offending
   wire on M5 51.982 um, 21.162 um in via stacks, 30.820 um offending
   offending pieces 2877: patch M2 40, patch M3 10, patch M4 205, patch M5 522, via M2-M3 28, via M3-M4 215, via M4-M5 295, via M5-M6 470, wire M2 35, wire M3 285, wire M4 301, wire M5 471

The drop reports of the two rails in the 1.0 GHz release run:

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Corner           : default
   Total power      : 4.63e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 6.83e-01 V
   Average voltage  : 6.96e-01 V
   Average IR drop  : 3.86e-03 V
   Worstcase IR drop: 1.67e-02 V
   Percentage drop  : 2.38 %
   ######################################
   
   ########## IR report #################
   Net              : VSS
   Corner           : default
   Total power      : 4.63e-02 W
   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 1.32e-02 V
   Average voltage  : 5.11e-03 V
   Average IR drop  : 5.11e-03 V
   Worstcase IR drop: 1.32e-02 V
   Percentage drop  : 1.89 %
   ######################################

And in the 850 MHz release run:

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Corner           : default
   Total power      : 3.94e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 6.86e-01 V
   Average voltage  : 6.97e-01 V
   Average IR drop  : 3.29e-03 V
   Worstcase IR drop: 1.42e-02 V
   Percentage drop  : 2.03 %
   ######################################
   
   ########## IR report #################
   Net              : VSS
   Corner           : default
   Total power      : 3.94e-02 W
   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 1.12e-02 V
   Average voltage  : 4.36e-03 V
   Average IR drop  : 4.36e-03 V
   Worstcase IR drop: 1.12e-02 V
   Percentage drop  : 1.60 %
   ######################################

The worst paths of the whole runs' timing reports are in ``runs/worst_paths.rst`` (850 MHz) and
``runs/worst_paths_1g.rst`` (1.0 GHz), from run R19, whose layout is the same.
