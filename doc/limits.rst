Applied derate and limits
=========================

The snoop filter is built for a ten-year, high-temperature grade. ``flow/kit/grade.py`` applies
the grade at build time to run-time copies of the ASAP7 kit under ``build/kit``, and it only tightens
the kit. Its line-by-line record is ``signoff/grade_record.txt``, which ``make check-grade-record``
compares in CI with the grade just applied. The table gives each limit of the specification, where
it is applied and what run R7 measured. In it the limits file is ``signoff/snoop_filter.limits.toml``
and the constraints are ``flow/constraints/snoop_filter.sdc``. R7 is the release 1.0: ``make
signoff`` and then ``make release`` on a clean checkout of commit 254e53c. Its layout is byte for
byte that of R5 and R6, its figures equal theirs, and both of its sign-off runs gave SIGNOFF PASS. The
grade record of its kit equals the committed one. Figures of paths through an SRAM, and the power
and drop figures, rest on the SRAMs' typical-only views and specified power, so they are estimates.

.. list-table:: Limits, where they are applied and what run R7 measured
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
       worst hold path, 7 launch clock and 5 data arcs of an SRAM setup path) and 1.1660 on the
       SRAM read arc, 218.0 ps becoming 254.188 ps (estimate).
     - R7
   * - OCV of 5%, early and late, on cells and nets, and 10% on an instance with only a typical
       view, as every SRAM has (sign-off's rule)
     - Constraints, 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs. At SS the late
       figures also carry the aging.
     - Applied values. Sign-off's ``sdc`` check compares them with its bars and passes
       (derate/func and derate/shift hold at 3 corners). ``make hold-derate`` reads 0.9500 on
       every early cell arc and 0.9000 on the SRAM hold arc, 218.0 ps becoming 196.2 ps.
     - R7
   * - Maximum transition of 150 ps on data
     - Kit copies (grade script), max_transition 150 ps on every data pin and library default of
       the 45 cell libraries and both SRAM views. Constraints, ``set_max_transition 150``. Limits
       file, ``max_slew_ns = 0.150``.
     - Sign-off ``electrical``, no pin over in either mode. Worst 148.1 ps at SS
       (``rebuffer10636/A``), 93.32 ps at TT and 87.08 ps at FF.
     - R7
   * - Maximum transition of 60 ps on clock nets
     - Constraints, ``set_max_transition -clock_path 60``, which the grade script checks and
       records. Limits file, ``clock_slew_ps = 60``.
     - Sign-off ``clocks`` at TT, 30.41 ps worst (``u_ats_walker.page[4]`` clock pin), none of
       10,248 clock pins over, in both modes. At SS and FF sign-off ``electrical`` found no pin
       over, but it names only its worst pin, a data pin, so no worst clock figure was reported
       there.
     - R7
   * - Clock uncertainty of 35 ps for setup and 8 ps for hold
     - Constraints, on both clocks in both modes. Limits file, ``uncertainty_ns`` of each clock
       and mode.
     - Applied values, with no figure to measure. Sign-off's ``sdc`` check compares the
       constraints with the limits file and passes (uncertainty/func and uncertainty/shift hold at
       3 corners). Its timer read 35 ps and 8 ps on ``clk`` and ``pclk``.
     - R7
   * - Input and output delay of 650 ps on the link, 530 ps on DMA, 470 ps on the device cache,
       410 ps on ATS and 5 ns on APB
     - Constraints, PORT BUDGETS, against the mean clock arrival at the registers. Limits file,
       ``[[timing.port]]`` of each interface.
     - Sign-off ``sdc`` (input_delay and output_delay hold at 3 corners) and ``constrained``
       (no port without a delay). Worst endpoint slack for setup at SS in ``func``, from
       sign-off's timing data, inputs then outputs. An input counts where its path is the worst
       one into its register.

       - link +151.547 and +219.715 ps
       - DMA +170.558 and +372.223 ps
       - device cache +234.416 and +355.286 ps
       - ATS +249.274 and +410.336 ps
       - APB +4,403.403 and +4,655.486 ps

       Port registers lie within 16.219 ps of the mean arrival at SS (sign-off ``clocks``, at most
       58.8 ps).
     - R7
   * - Test ports 40% of the period, and every port in shift mode
     - Constraints, ``scan_*`` at 0.4 of the core period in both modes and every port in
       ``shift``. Limits file, ``input_pct`` and ``output_pct``.
     - Sign-off's timer read 470.4 ps on the scan ports in ``func`` and 4 ns on every port in
       ``shift``, and ``sdc`` passes. Worst setup slack at SS, scan inputs +361.260 ps and outputs
       +386.058 ps in ``func``. In ``shift``, inputs +5,386.526 ps and outputs +5,644.640 ps,
       the reset inputs aside.
     - R7
   * - Clock trunks, from the root to the last buffer level before the flops, on M6 and M7 only
     - Kit copy (grade script), the ``clock_trunk`` rule (0.032 um wide, 0.064 um spacing) and the
       clock layer range M6 to M7. The layout scripts give every trunk net both. Project check
       ``make trunk-audit``.
     - ``make trunk-audit`` reads zero. 977 trunk nets of 1,939 clock nets, all with the rule,
       3,758.5 um on M6 and 3,124.0 um on M7, 31,050 pieces below M6 within the pin boxes and no
       offending piece.
     - R7
   * - Signals may use M1 to M7, and M8 and M9 carry power
     - Limits file, ``top_layer = "M7"`` and ``top_supply_layer = "M9"``. Flow settings, signal
       layers M2 to M7 (``flow/layout/settings.tcl``), and the power grid's M8 and M9 mesh.
       ``make floorplan-check`` in CI holds the settings' layers.
     - Sign-off ``routing``, no net above M7 and none above M9. Signal wire is 0.0 um on M1,
       61,613.744 um on M2 and 23,931.968 um on M7, and 0.0 um on M8 and M9. Sign-off ``grid``
       passes.
     - R7
   * - Clock skew of 80 ps and insertion delay of 350 ps
     - Project check ``make clock-check``, from ``clk`` to every register and SRAM clock pin on
       nominal delays, with the 6% aging at SS and no OCV.
     - ``clk`` skew and latest arrival 55.8 and 302.0 ps at SS, 35.5 and 210.3 ps at TT, 26.3 and
       167.8 ps at FF. ``pclk`` 14.8 and 199.9 ps at SS.
     - R7
   * - SLVT at most 35% of cells
     - Synthesis, whose make target fails above 35%. Project check ``make vt-share`` on the
       routed design.
     - ``make vt-share``, 2.87% (1,629 of 56,858 standard cells), with LVT 9.08% and RVT 88.06%.
       The synthesized netlist had 1.7%.
     - R7
   * - Static IR drop of 3% per rail, using 1.2 mW per 256x34 macro and 2.0 mW per 256x64 macro
     - Limits file, ``ir_drop_pct = 3`` and ``[power.macro_mw]``. Kit copies of the SRAM views
       without their own power (``flow/kit/sram_views.py``). Feed points under the bump pads,
       ``signoff/power_sources.toml``.
     - Sign-off ``ir`` at TT on the workload's 39.06 mW, VDD 2.8856% (20.2 mV) and VSS 2.2339%
       (15.6 mV). Estimates.
     - R7
   * - Utilization of 53% at RTL freeze
     - Flow settings, the die of 256.176 by 160.11 um set at the freeze. Limits file, goal
       ``die_area_um2`` at most 41,017. Project check ``make utilization``, which reports only.
     - ``make utilization``, 52.87% of the core of the L. Sign-off ``goals``, a bounding box of
       41,016.33936 um2.
     - R7
   * - Host snoop, input port to response, at most 10 cycles without contention
     - Bench (``tb/``), run ``latency``. Limits file, goal ``bench_snoop_latency_cycles`` at most
       10.
     - 9 cycles, bench run ``latency`` in sign-off ``bench``, and ``goals`` passes.
     - R7
   * - One serialized and one device lookup per cycle on different banks, 2,000 lookups per
       1,000 cycles
     - Bench (``tb/``), run ``workload``. Limits file, goal ``bench_lookups_per_kcycle`` at least
       2,000.
     - 2,000 under the stated condition, and 1,771 in mixed traffic, bench run ``workload`` in
       sign-off ``bench``. ``goals`` passes.
     - R7
   * - Setup at SS, 0.63 V, 100 C, with OCV and the aging derate
     - Limits file, corners SS, TT and FF. Constraints, derates and uncertainty as above.
     - Sign-off ``slack``, +147.127 ps in ``func`` and +1,083.702 ps in ``shift`` at SS, and
       +306.195 ps in ``func`` at FF.
     - R7
   * - Hold at SS and FF
     - Limits file, corners SS and FF. Constraints, derates and uncertainty as above.
     - Sign-off ``slack``, +34.904 ps at SS and +15.738 ps at FF in both modes, and +23.969 ps at
       TT. The FF path ends at a back-pointer SRAM's data pin (estimate).
     - R7
   * - Core clock 850 MHz, APB clock 100 MHz, scan shift 100 MHz on the core clock pin
     - Limits file, ``period_ns`` of 1.176, 10.0 and 10.0. Constraints, ``create_clock`` of
       1,176 ps on ``clk`` in ``func``, 10,000 ps on ``pclk`` and 10,000 ps on ``clk`` in
       ``shift``.
     - Sign-off ``sdc`` (period holds at 3 corners in both modes, ``clk`` 1.176 ns and ``pclk``
       10 ns against their targets). The bench ran ``clk`` at 1.176 ns and ``pclk`` at 10.0 ns.
     - R7

The aging derate is a timing derate in the constraints, ``set_timing_derate -late -cell_delay``
with 1.113 at SS and 1.166 on the two SRAM cells, as "Snoop filter plan", section Timing, derives.
It is not a scaling of the Liberty delays, which would slow early paths too. The grade script does
not write these figures. It reads the constraints' table for each corner, fails unless the SS
figure is 1.06 times the TT figure and TT equals FF, and records both. Neither the early nor the
late derates carry a ``-data`` or ``-clock`` qualifier, so at SS the late figure reaches the launch
clock and data of a setup check and the capture clock of a hold check.

The grade lowers max_transition in the kit copies to 150 ps on data pins and library defaults, from
the kit's 320 ps (4,000 ps as the default of some libraries) and the SRAMs' 0.227 ns. Clock pins
keep the kit's 320 ps, and the constraints hold every clock path to 60 ps. The flow's own repairs
aim below the limit, as ``flow/layout/settings.tcl`` sets. At FF they repair to 70 ps, because a
net's slew at FF is about 0.48 of its slew at SS and that session does not load SS. The last repair
at SS aims at 140 ps, because the router's extraction read a port buffer's net under 150 ps where
OpenROAD's, which gives the final parasitics, read 151 ps. Sign-off gives no clock-pin transition
at SS or FF, and our checks measure none, so the 60 ps limit has a figure at TT only.
