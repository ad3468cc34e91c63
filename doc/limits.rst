Applied derate and limits
=========================

The snoop filter is built for a ten-year, high-temperature grade. ``flow/kit/grade.py`` applies
the grade at build time to run-time copies of the ASAP7 kit under ``build/kit``, and it only
tightens the kit. Its line-by-line record is ``signoff/grade_record.txt``, which
``make check-grade-record`` compares in CI with the grade just applied. The table gives each limit
of the specification, where it is applied and what run R19 measured, and ends with the limits of
the 1.0 GHz speed grade that differ from the specification's. In it the limits file is
``signoff/snoop_filter.limits.toml`` and the constraints are
``flow/constraints/snoop_filter.sdc``.

R19 is the sign-off of release 1.4, the RTL of release 1.3.1 with three faults mended, laid out in
full again on release 1.2's outline, macros, pins and power grid. It is ``make signoff
SIGNOFF_FLAGS=--record`` on the working build of the layout of commit 343eac2: the whole sign-off
under ``signoff/snoop_filter.toml`` (850 MHz, the specification's limits) and under
``signoff/snoop_filter_1g.toml`` (1.0 GHz, ``signoff/snoop_filter_1g.limits.toml``), together
with our own checks on the same database. Both sign-off runs gave SIGNOFF PASS with 29 checks
passed. The frozen, antenna, levels, faults and record checks do not apply, and the record check
wrote ``runs/signoff.csv``. Of our checks, the scan shift, reset, clock, Vt share, utilization,
spare cell, hold derate and layout digest checks passed, and the trunk audit failed (see its row).
The grade record of its kit equals the committed one. Both grades share the layout, so a row with
one figure gives it for both. Where the grade changes a figure, the 850 MHz figure comes first and
the 1.0 GHz one second. Figures of paths through an SRAM, and the power and drop figures, rest on
the SRAMs' typical-only views and specified power, so they are estimates. The kit has one RC deck,
so every corner is timed on one nominal extraction, and RC spread is covered only by the 5% net
derate.

.. list-table:: Limits, where they are applied and what run R19 measured at 850 MHz and 1.0 GHz
   :header-rows: 1
   :widths: 24 28 40 8

   * - Limit
     - Applied in
     - Measured, and by
     - Run
   * - Aging, a 6% late derate on all cell delays at the slow corner
     - Constraints, late derate at SS of 1.113 on cells (1.05 x 1.06) and 1.166 on the SRAMs
       (1.10 x 1.06). The grade script checks both against 1.06 times the TT figure and records
       them.
     - ``make hold-derate`` at SS reads 1.1130 on every late cell arc (7 capture clock arcs of the
       worst hold path, 7 of an SRAM hold path, and 6 launch clock and 7 data arcs of an SRAM setup
       path) and 1.1660 on the SRAM read arc, 218.0 ps becoming 254.188 ps (estimate).
     - R19
   * - OCV of 5%, early and late, on cells and nets, and 10% on an instance with only a typical
       view, as every SRAM has (sign-off's rule)
     - Constraints, 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs. At SS the late
       figures also carry the aging.
     - Applied values. Sign-off's ``sdc`` check compares them with its bars and passes
       (derate/func and derate/shift hold at 3 corners). ``make hold-derate`` reads 0.9500 on
       every early cell arc and 0.9000 on the SRAM hold arc, 218.0 ps becoming 196.2 ps.
     - R19
   * - Maximum transition of 150 ps on data
     - Kit copies (grade script), max_transition 150 ps on every data pin and library default of
       the 45 cell libraries and both SRAM views. Constraints, ``set_max_transition 150``. Limits
       file, ``max_slew_ns = 0.150``.
     - Sign-off ``electrical``, no pin over in either mode. Worst 118.2 ps at SS, at
       ``_60358_/A2``, and 82.23 ps at TT and 65.16 ps at FF, at
       ``u_device_pipe.u_d2_gate.u_cell_copy3/SE``.
     - R19
   * - Maximum transition of 60 ps on clock nets
     - Constraints, ``set_max_transition -clock_path 60``, which the grade script checks and
       records. Limits file, ``clock_slew_ps = 60``.
     - Sign-off ``clocks`` at TT, 30.452 ps worst (``u_bank1.access_set[6]`` clock pin), none of
       10,289 clock pins over, in both modes. At SS and FF sign-off ``electrical`` found no pin
       over, but it names only its worst pin, a data pin. The flow's timing of the same final DEF
       (``make flow-timing``, run L18) reports no clock pin over 60 ps in any scene of either
       grade, SS included, and gives no worst figure.
     - R19
   * - Clock uncertainty of 35 ps for setup and 8 ps for hold
     - Constraints, on both clocks in both modes. Limits file, ``uncertainty_ns`` of each clock
       and mode.
     - Applied values, with no figure to measure. Sign-off's ``sdc`` check compares the
       constraints with the limits file and passes (uncertainty/func and uncertainty/shift hold at
       3 corners). Its timer read 35 ps and 8 ps on ``clk`` and ``pclk``.
     - R19
   * - Input and output delay of 650 ps on the link, 530 ps on DMA, 470 ps on the device cache,
       410 ps on ATS and 5 ns on APB
     - Constraints, PORT BUDGETS, against the mean clock arrival at the registers. Limits file,
       ``[[timing.port]]`` of each interface. The budgets are the same at both grades.
     - Sign-off ``sdc`` (input_delay and output_delay hold at 3 corners) and ``constrained``
       (no port without a delay). Worst endpoint slack for setup at SS in ``func``, from
       sign-off's timing data, inputs then outputs. An input counts where its path is the worst
       one into its register.

       - link +218.604 and +341.233 ps, at 1.0 GHz +42.604 and +165.233 ps
       - DMA +296.709 and +411.961 ps, at 1.0 GHz +120.709 and +235.961 ps
       - device cache +320.292 and +405.772 ps, at 1.0 GHz +144.292 and +229.772 ps
       - ATS +354.090 and +441.636 ps, at 1.0 GHz +178.090 and +265.636 ps
       - APB +4,521.719 and +4,631.046 ps at both grades, since ``pclk`` does not change

       Port registers lie within 12.939 ps of the mean arrival at SS (sign-off ``clocks``, at most
       58.8 ps at 850 MHz and 50 ps at 1.0 GHz).
     - R19
   * - Test ports 40% of the period, and every port in shift mode
     - Constraints, ``scan_*`` at 0.4 of the core period in both modes and every port in
       ``shift``. Limits file, ``input_pct`` and ``output_pct``.
     - Sign-off's timer read 470.4 ps on the scan ports in ``func`` at 850 MHz and 400 ps at
       1.0 GHz, and 4 ns on every port in ``shift``, and ``sdc`` passes. Worst setup slack at SS in
       ``func``, scan inputs +421.536 ps and outputs +313.243 ps at 850 MHz, and +315.936 ps and
       +207.643 ps at 1.0 GHz. In ``shift``, inputs +5,505.604 ps and outputs +5,607.678 ps, the
       reset inputs aside.
     - R19
   * - Clock trunks, from the root to the last buffer level before the flops, on M6 and M7 only
     - Kit copy (grade script), the ``clock_trunk`` rule (0.032 um wide, 0.064 um spacing) and the
       clock layer range M6 to M7. The layout scripts give every trunk net both, keep the pins of
       cells on trunk nets clear of the M5 straps and place the driver of a trunk net to one load
       at least 1 um from it. Project check ``make trunk-audit``.
     - 966 trunk nets of 1,955 clock nets, all with the rule, 4,037.5 um on M6 and 3,328.1 um on
       M7. Below M6 the audit allows only the via stack at each pin of a trunk net (the vias whose
       metal reaches the pin or the via one layer down, wire and patches inside that metal, and
       patches under the layer's minimum area), and every other piece offends. It reads 51.7 um
       of trunk wire below M6 outside the via stacks (M2 1.7, M3 9.0, M4 10.1 and M5 30.8 um, in
       2,877 pieces), as in run L18, so the limit is missed. The miss stands in
       ``signoff/pending``.
     - R19
   * - Signals may use M1 to M7, and M8 and M9 carry power
     - Limits file, ``top_layer = "M7"`` and ``top_supply_layer = "M9"``. Flow settings, signal
       layers M2 to M7 (``flow/layout/settings.tcl``), and the power grid's M8 and M9 mesh.
       ``make floorplan-check`` in CI holds the settings' layers.
     - Sign-off ``routing``, no net above M7 and none above M9. Signal wire is 0.0 um on M1,
       61,542.218 um on M2 and 25,578.560 um on M7, and 0.0 um on M8 and M9. Sign-off ``grid``
       passes.
     - R19
   * - Clock skew of 80 ps and insertion delay of 350 ps
     - Project check ``make clock-check``, from ``clk`` to every register and SRAM clock pin on
       nominal delays, with the 6% aging at SS and no OCV.
     - ``clk`` skew and latest arrival 52.0 and 265.4 ps at SS, 37.3 and 189.3 ps at TT, 32.1 and
       155.7 ps at FF. ``pclk`` 6.0 and 164.3 ps at SS.
     - R19
   * - SLVT at most 35% of cells
     - Synthesis, whose make target fails above 35%. Project check ``make vt-share`` on the
       routed design.
     - ``make vt-share``, 5.87% (3,296 of 56,173 standard cells), with LVT 12.14% and RVT 81.99%.
       The synthesized netlist had 2.9%.
     - R19
   * - Static IR drop of 3% per rail, using 1.2 mW per 256x34 macro and 2.0 mW per 256x64 macro
     - Limits file, ``ir_drop_pct = 3`` and ``[power.macro_mw]``. Kit copies of the SRAM views
       without their own power (``flow/kit/sram_views.py``). Feed points under the bump pads,
       ``signoff/power_sources.toml``.
     - Sign-off ``ir`` at TT on the workload's 39.43 mW, VDD 2.0284% (14.2 mV) and VSS 1.6047%
       (11.2 mV). At 1.0 GHz, with that grade's macro power, on 46.30 mW, VDD 2.385% (16.7 mV)
       and VSS 1.8873% (13.2 mV). The worst points are the same at both grades. Estimates.
     - R19
   * - Utilization of 53% at RTL freeze
     - Flow settings, the die of 256.176 by 160.11 um set at the freeze. Limits file, goal
       ``die_area_um2`` at most 41,017. Project check ``make utilization``, which reports only.
     - ``make utilization``, 53.04% of the core of the L, 0.04 points above 53% (52.87% without the
       spare cells), which the check reports only. Sign-off ``goals``, a bounding box of
       41,016.33936 um2.
     - R19
   * - Host snoop, input port to response, at most 10 cycles without contention
     - Bench (``tb/``), run ``latency``. Limits file, goal ``bench_snoop_latency_cycles`` at most
       10.
     - 9 cycles, bench run ``latency`` in sign-off ``bench``, and ``goals`` passes.
     - R19
   * - One serialized and one device lookup per cycle on different banks, 2,000 lookups per
       1,000 cycles
     - Bench (``tb/``), run ``workload``. Limits file, goal ``bench_lookups_per_kcycle`` at least
       2,000.
     - 2,000 under the stated condition, bench run ``workload`` in sign-off ``bench``, and
       ``goals`` passes. In mixed traffic 1,720 at both grades.
     - R19
   * - Setup at SS, 0.63 V, 100 C, with OCV and the aging derate
     - Limits file, corners SS, TT and FF. Constraints, derates and uncertainty as above.
     - Sign-off ``slack`` at 850 MHz, +218.604 ps in ``func`` and +1,070.418 ps in ``shift`` at
       SS, and +343.109 ps in ``func`` at FF. At 1.0 GHz, +42.604 ps, +894.418 ps and
       +167.109 ps. The worst ``func`` path is a host link input into the enable of an ingress
       queue entry's clock gate (``h2d_req_valid``), and the worst ``shift`` path is the bounded
       ``presetn`` input.
     - R19
   * - Hold at SS and FF
     - Limits file, corners SS and FF. Constraints, derates and uncertainty as above.
     - Sign-off ``slack``, +19.439 ps in ``func`` and +19.412 ps in ``shift`` at SS, +16.113 ps at
       FF in both modes, and at TT +25.490 ps in ``func`` and +25.470 ps in ``shift``. The SS path
       is a host link input into an ingress queue entry's address register
       (``h2d_req_addr[24]``). The FF path ends at a write data pin of bank 1's back-pointer SRAM
       (estimate).
     - R19
   * - Core clock 850 MHz, APB clock 100 MHz, scan shift 100 MHz on the core clock pin
     - Limits file, ``period_ns`` of 1.176, 10.0 and 10.0. Constraints, ``create_clock`` of
       1,176 ps on ``clk`` in ``func`` with ``SPEED_GRADE`` 850, which
       ``signoff/snoop_filter.toml`` sets, and 10,000 ps on ``pclk`` and on ``clk`` in ``shift`` at
       both grades. Design file ``design.json``, ``clk`` at 1.176 ns for the bench.
     - Sign-off ``sdc`` (period holds at 3 corners in both modes, ``clk`` 1.176 ns and ``pclk``
       10 ns against their targets). The bench ran ``clk`` at 1.176 ns and ``pclk`` at 10.0 ns.
     - R19
   * - Bound on crossings and asynchronous inputs of one core period, 1.176 ns
     - Limits file, ``max_delay_ns = 1.176``. Constraints, ``set_max_delay -ignore_clock_latency``
       of one functional core period, taken from ``SPEED_GRADE``, on the reset inputs in both
       modes and on the crossings between ``clk`` and ``pclk``, each with hold cut.
     - Sign-off ``exceptions``, the longest ``set_max_delay`` 1.176 ns, and every one of the 19
       exceptions, over 416 endpoints, has its reason. ``sdc`` passes. Worst bounded reset input
       at SS, ``presetn`` +1,070.418 ps (``rst_n`` +1,103.944 ps).
     - R19
   * - 1.0 GHz grade, core clock period of 1.000 ns
     - ``signoff/snoop_filter_1g.limits.toml``, ``period_ns = 1.000`` on ``clk`` in ``func``.
       Constraints, ``create_clock`` of 1,000 ps on ``clk`` in ``func`` with ``SPEED_GRADE``
       1000, which ``signoff/snoop_filter_1g.toml`` sets in both modes. Synthesis, the flow and the
       views take this grade by default. Design file ``design_1g.json``, ``clk`` at 1.0 ns for the
       bench.
     - Sign-off ``sdc`` of the 1.0 GHz configuration (period holds at 3 corners in both modes,
       ``clk`` 1 ns and ``pclk`` 10 ns against their targets). The bench ran ``clk`` at 1.0 ns and
       ``pclk`` at 10.0 ns, and ``power`` found the workload run at the 1 ns that ``func`` signs
       off.
     - R19
   * - 1.0 GHz grade, bound on crossings and asynchronous inputs of 1.000 ns
     - ``signoff/snoop_filter_1g.limits.toml``, ``max_delay_ns = 1.000``. Constraints, the same
       ``set_max_delay`` as above, one core period with ``SPEED_GRADE`` 1000.
     - Sign-off ``exceptions``, the longest ``set_max_delay`` 1.000 ns, with the same 19
       exceptions and 416 endpoints. ``sdc`` passes. Worst bounded reset input at SS, ``presetn``
       +894.418 ps (``rst_n`` +927.944 ps).
     - R19
   * - 1.0 GHz grade, macro power of 1.412 mW per 256x34 macro and 2.353 mW per 256x64 macro
     - ``signoff/snoop_filter_1g.limits.toml``, ``[power.macro_mw]``, the specification's 1.2 and
       2.0 mW scaled by 1000/850. The kit copies and feed points are those of the 850 MHz
       configuration.
     - Sign-off ``power`` at TT on the workload, 32.39 mW in the macros of 46.30 mW in all, against
       27.53 mW of 39.43 mW at 850 MHz. The drop on this power is in the IR drop row. Estimates.
     - R19

The aging derate is a timing derate in the constraints, ``set_timing_derate -late -cell_delay``
with 1.113 at SS and 1.166 on the two SRAM cells, as "Snoop filter plan", section Timing, derives.
It is not a scaling of the Liberty delays, which would slow early paths too. The grade script does
not write these figures. It reads the constraints' table for each corner, fails unless the SS
figure is 1.06 times the TT figure and TT equals FF, and records both. Neither the early nor the
late derates carry a ``-data`` or ``-clock`` qualifier, so at SS the late figure reaches the launch
clock and data of a setup check and the capture clock of a hold check. The derates do not depend on
the speed grade.

The grade lowers max_transition in the kit copies to 150 ps on data pins and library defaults, from
the kit's 320 ps (4,000 ps as the default of some libraries) and the SRAMs' 0.227 ns. Clock pins
keep the kit's 320 ps, and the constraints hold every clock path to 60 ps. The flow's own repairs
aim below the limit, as ``flow/layout/settings.tcl`` sets. At FF they repair to 70 ps, because a
net's slew at FF is about 0.48 of its slew at SS and that session does not load SS. The last repair
at SS aims at 140 ps, because the router's extraction read a port buffer's net under 150 ps where
OpenROAD's, which gives the final parasitics, read 151 ps. On the global routes the driver of a
buffered clock net whose slowest load reads over 55 ps at SS takes the next larger buffer of the
tree, because the tree builder left one upper net of the tree at up to 62 ps at SS (run L16).
Sign-off gives a clock-pin transition at TT only, and the flow's timing names no clock pin over
60 ps at SS and FF without giving a worst figure, so the 60 ps limit has a figure at TT only.

The 1.0 GHz limits file is a copy of the specification's that changes only the core period, the
bound that follows it and the macro power, which scales with the clock. Every other bar, the 3%
drop among them, is the specification's, so the 1.0 GHz figures in the table are held to the same
limits as the 850 MHz ones.
