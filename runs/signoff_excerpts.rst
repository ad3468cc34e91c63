Sign-off excerpts
=================

Run R17, release 1.3.1's release runs: on a fresh clone of commit ce0056e with an empty build
folder, ``make release`` rebuilt the base and held it to its digest, routed the patch, built the
views and the current RTL's synthesis, ran the release run of each grade side by side (``signoff
run signoff/snoop_filter.toml --release`` and ``signoff run signoff/snoop_filter_1g.toml
--release``) and built the hand-off package of 35 files, in 68 minutes. The record check
compared each run with run R15's figures in ``runs/signoff.csv``.

The release run of the 1.0 GHz grade:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
           note: this configuration includes no locked *.limits.toml, so its limits are its own
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 93 s
           note: the design has 41493 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 115 s
           note: unread inputs that are listed: 33
   PASS  design       14 of 14 items passed, 130 s
   PASS  placement    4 of 4 items passed, 231 s
   PASS  frozen       8 of 8 items passed, 311 s
   PASS  lvs          7 of 7 items passed, 479 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  electrical   13 of 13 items passed, 632 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 635 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 636 s
           note: SS takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz and 13 more as given
           note: TT takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz and 13 more as given
           note: FF takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz and 13 more as given
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 761 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  equiv        6 of 6 items passed, 761 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    6 of 6 items passed, 814 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        16 of 16 items passed, 862 s
   PASS  grid         7 of 7 items passed, 910 s
   PASS  macros       11 of 11 items passed, 1436 s
   PASS  power        4 of 4 items passed, 1641 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 1703 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  coverage     3 of 3 items passed, 1832 s
   PASS  clocks       13 of 13 items passed, 1890 s
   PASS  constrained  19 of 19 items passed, 1890 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 1890 s
           note: paths through the arcs disabled at flow/constraints/snoop_filter.sdc:56 are not timed
   PASS  sdc          23 of 23 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 2038 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 110 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 2945 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 42244 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2996 s
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 11 (all): rtl/conflict_queue.sv:90: '!hold_id_wait' stuck at 1, in the logic of u_conflict_queue.hold_register
           note: survivor 92 (control): rtl/apb_bridge.sv:67: u_apb_bridge.access_start stuck at 1 as the condition of 'else if (access_start) begin', in the logic of u_apb_bridge.cfg_write_data
           note: survivor 102 (control): rtl/csr.sv:138: u_csr.u_request_sync.rst stuck at 1 in 'counter_update | rst', in the logic of u_csr.u_counter_gate.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lookups_per_kcycle=2000 bench_mixed_lookups_per_kcycle=1759 bench_snoop_latency_cycles=9 bench_single_bank_lookups_per_kcycle=500 synth_cells=41735 die_area_um2=41016 core_area_um2=40122 cell_area_um2=8435.6 wire_length_um=4.3789e+05 power_mw=46.515 period_ns=1 setup_slack_ns=0.035385 hold_slack_ns=0.016113 timed_endpoints=44910 exceptions=19 excepted_endpoints=416 max_delays_ns=1
   SIGNOFF PASS snoop_filter_1g: 31 passed; not applicable: antenna, levels, faults

The release run of the 850 MHz grade ended:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 31 passed; not applicable: antenna, levels, faults

Run R15, release 1.3.1: on a fresh clone of commit 0554238 with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` synthesized the changed RTL, rebuilt release 1.3's base from
``eco/base/files.f`` and held it to ``eco/base_digest.txt`` (it matched), routed the patch on it,
built the views, ran the whole sign-off of both speed grades on the change's layout side by side
(modes ``func`` and ``shift``, corners SS, TT and FF) with ``--record``, and then the project's own
checks, in 105 minutes. The record check wrote the figures to ``runs/signoff.csv`` and compared
nothing. The first line of each run, the lock check, was not applicable: the clone's folder had no
locked limits beside it, so nothing was compared, and that line is left out below.

The whole run of the 1.0 GHz grade:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 192 s
   PASS  size         2 of 2 items passed, 206 s
           note: the design has 41493 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 258 s
           note: unread inputs that are listed: 33
   PASS  placement    4 of 4 items passed, 534 s
   PASS  frozen       8 of 8 items passed, 753 s
   PASS  grid         7 of 7 items passed, 1020 s
   PASS  crossings    6 of 6 items passed, 1075 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 1122 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 1515 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  equiv        6 of 6 items passed, 1837 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  electrical   13 of 13 items passed, 1938 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1943 s
   PASS  slack        36 of 36 items passed, 1946 s
           note: paths that touch fakeram7_256x34, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 1948 s
           note: SS takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz and 13 more as given
           note: TT takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz and 13 more as given
           note: FF takes the project's own build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz, build/kit/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz and 13 more as given
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 2044 s
   PASS  power        4 of 4 items passed, 2367 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 2455 s
   PASS  routing      6 of 6 items passed, 2750 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 2993 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 110 points of power.sources
   PASS  bench        16 of 16 items passed, 3209 s
   PASS  constrained  19 of 19 items passed, 3418 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       13 of 13 items passed, 3418 s
   PASS  exceptions   3 of 3 items passed, 3418 s
           note: paths through the arcs disabled at flow/constraints/snoop_filter.sdc:56 are not timed
   PASS  sdc          23 of 23 items passed, 3418 s
   PASS  gatesim      24 of 24 items passed, 3533 s
   PASS  drc          3 of 3 items passed, 4875 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 42244 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4925 s
           note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 11 (all): rtl/conflict_queue.sv:90: '!hold_id_wait' stuck at 1, in the logic of u_conflict_queue.hold_register
           note: survivor 92 (control): rtl/apb_bridge.sv:67: u_apb_bridge.access_start stuck at 1 as the condition of 'else if (access_start) begin', in the logic of u_apb_bridge.cfg_write_data
           note: survivor 102 (control): rtl/csr.sv:138: u_csr.u_request_sync.rst stuck at 1 in 'counter_update | rst', in the logic of u_csr.u_counter_gate.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_kcycle=2000 bench_mixed_lookups_per_kcycle=1759 bench_snoop_latency_cycles=9 bench_single_bank_lookups_per_kcycle=500 synth_cells=41735 die_area_um2=41016 core_area_um2=40122 cell_area_um2=8435.6 wire_length_um=4.3789e+05 power_mw=46.515 period_ns=1 setup_slack_ns=0.035385 hold_slack_ns=0.016113 timed_endpoints=44910 exceptions=19 excepted_endpoints=416 max_delays_ns=1
   SIGNOFF PASS snoop_filter_1g: 29 passed; not applicable: lock, antenna, levels, faults, record

The frozen check's figures in the run's report are 0 cells added, removed, resized and moved, and
8 nets rerouted; its eight items are the base layers, pins, pin order, outline and the layers V7 to
M9, each with 0 changes.

The whole run of the 850 MHz grade ended:

.. code-block:: text

   SIGNOFF PASS snoop_filter: 29 passed; not applicable: lock, antenna, levels, faults, record

The project's checks after them, from the same ``make signoff``:

.. code-block:: text

   SIGN-OFF signoff-runs: pass
   SIGN-OFF scan-shift: pass
   SIGN-OFF reset-check: pass
   SIGN-OFF clock-check: pass
   SIGN-OFF trunk-audit: pass
   SIGN-OFF vt-share: pass
   SIGN-OFF utilization: pass
   SIGN-OFF spare-cells: pass
   SIGN-OFF hold-derate: pass
   9 passed, 0 failed

The drop reports of the two rails at 1.0 GHz:

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Corner           : default
   Total power      : 4.65e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 6.82e-01 V
   Average voltage  : 6.96e-01 V
   Average IR drop  : 3.93e-03 V
   Worstcase IR drop: 1.78e-02 V
   Percentage drop  : 2.55 %
   ######################################
   
   ########## IR report #################
   Net              : VSS
   Corner           : default
   Total power      : 4.65e-02 W
   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 1.34e-02 V
   Average voltage  : 5.14e-03 V
   Average IR drop  : 5.14e-03 V
   Worstcase IR drop: 1.34e-02 V
   Percentage drop  : 1.91 %
   ######################################

And at 850 MHz:

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Corner           : default
   Total power      : 3.96e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 6.85e-01 V
   Average voltage  : 6.97e-01 V
   Average IR drop  : 3.35e-03 V
   Worstcase IR drop: 1.52e-02 V
   Percentage drop  : 2.17 %
   ######################################
   
   ########## IR report #################
   Net              : VSS
   Corner           : default
   Total power      : 3.96e-02 W
   Supply voltage   : 0.00e+00 V
   Worstcase voltage: 1.14e-02 V
   Average voltage  : 4.38e-03 V
   Average IR drop  : 4.38e-03 V
   Worstcase IR drop: 1.14e-02 V
   Percentage drop  : 1.62 %
   ######################################

The trunk audit of the change's layout:

.. code-block:: text

   trunk-audit: PASS
   input build/eco/final.def
   trunk nets: clock nets from clk and pclk that reach only buffers, inverters, clock gates and the test clock mux
   allowed outside M6 and M7: wiring and vias below M6 that lie wholly within 1.0 um of a pin shape of the same net (the via stacks at tree-cell pins and clock ports)
   trunk nets 986 of 2058 clock nets, 986 with the clock_trunk rule
   wire on M6 5499.6 um, of which 0.3 um at the default width (TAPER)
   wire on M7 5006.0 um, of which 0.0 um at the default width (TAPER)
   pieces below M6 within the pin boxes 32749
   offending pieces 0

The worst paths of the whole runs' timing reports are in ``runs/worst_paths.rst`` (850 MHz) and
``runs/worst_paths_1g.rst`` (1.0 GHz).
