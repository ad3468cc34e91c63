Applied derate and limits
=========================

The snoop filter is built for a ten-year, high-temperature grade. ``flow/kit/grade.py`` applies
the grade at build time to run-time copies of the ASAP7 kit under ``build/kit``, and it only
tightens the kit. Its line-by-line record is ``signoff/grade_record.txt``, which
``make check-grade-record`` compares in CI with the grade just applied. The table gives each limit
of the specification, where it is applied and what run R15 measured, and ends with the limits of
the 1.0 GHz speed grade that differ from the specification's. In it the limits file is
``signoff/snoop_filter.limits.toml`` and the constraints are
``flow/constraints/snoop_filter.sdc``.

R15 is the sign-off of release 1.3.1, the metal-only change on release 1.3's layout with spare
cells, whose outline, macros, pins and power grid are release 1.2's. ``make signoff`` built it on a
fresh clone of commit c3a0a53 with an empty build folder: it rebuilt release 1.3's base, held it to
its digest and routed the change on it. It is the whole sign-off under ``signoff/snoop_filter.toml``
(850 MHz, the specification's limits) and under ``signoff/snoop_filter_1g.toml`` (1.0 GHz,
``signoff/snoop_filter_1g.limits.toml``), on the change's layout, together with our own checks on
the same database. Both sign-off runs gave SIGNOFF PASS with 31 checks passed, the frozen check
against the base among them, and our clock check, trunk audit, Vt share, utilization, spare cell,
hold derate, scan shift and reset checks passed. The grade record of its kit equals the committed
one. Release 1.3's figures (run R12) differ from these only where a row says so. Both grades share
the layout, so a row with one figure gives it for both. Where the grade changes a figure, the
850 MHz figure comes first and the 1.0 GHz one second. Figures of paths through an SRAM, and the
power and drop figures, rest on the
SRAMs' typical-only views and specified power, so they are estimates. The kit has one RC deck, so every corner
is timed on one nominal extraction, and RC spread is covered only by the 5% net derate.

.. list-table:: Limits, where they are applied and what run R15 measured at 850 MHz and 1.0 GHz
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
       worst hold path, 7 of an SRAM hold path, and 6 launch clock and 8 data arcs of an SRAM setup
       path) and 1.1660 on the SRAM read arc, 218.0 ps becoming 254.188 ps (estimate).
     - R15
   * - OCV of 5%, early and late, on cells and nets, and 10% on an instance with only a typical
       view, as every SRAM has (sign-off's rule)
     - Constraints, 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs. At SS the late
       figures also carry the aging.
     - Applied values. Sign-off's ``sdc`` check compares them with its bars and passes
       (derate/func and derate/shift hold at 3 corners). ``make hold-derate`` reads 0.9500 on
       every early cell arc and 0.9000 on the SRAM hold arc, 218.0 ps becoming 196.2 ps.
     - R15
   * - Maximum transition of 150 ps on data
     - Kit copies (grade script), max_transition 150 ps on every data pin and library default of
       the 45 cell libraries and both SRAM views. Constraints, ``set_max_transition 150``. Limits
       file, ``max_slew_ns = 0.150``.
     - Sign-off ``electrical``, no pin over in either mode. Worst 113.5 ps at SS, at
       ``_42823_/A2``, whose net runs on M6 next to the change's new term for 1.3 um (release 1.3,
       113.0 ps at ``u_binv_tracker.g_entry[0].u_gate.u_cell/SE``), and 89.43 ps at TT and
       81.50 ps at FF, at ``u_serial_pipe.u_s2_gate.u_cell/SE``.
     - R15
   * - Maximum transition of 60 ps on clock nets
     - Constraints, ``set_max_transition -clock_path 60``, which the grade script checks and
       records. Limits file, ``clock_slew_ps = 60``.
     - Sign-off ``clocks`` at TT, 28.565 ps worst (``u_binv_tracker.dc_binv_addr[30]`` clock pin),
       none of 10,288 clock pins over, in both modes. At SS and FF sign-off ``electrical`` found
       no pin over, but it names only its worst pin, a data pin, so no worst clock figure was
       reported there.
     - R15
   * - Clock uncertainty of 35 ps for setup and 8 ps for hold
     - Constraints, on both clocks in both modes. Limits file, ``uncertainty_ns`` of each clock
       and mode.
     - Applied values, with no figure to measure. Sign-off's ``sdc`` check compares the
       constraints with the limits file and passes (uncertainty/func and uncertainty/shift hold at
       3 corners). Its timer read 35 ps and 8 ps on ``clk`` and ``pclk``.
     - R15
   * - Input and output delay of 650 ps on the link, 530 ps on DMA, 470 ps on the device cache,
       410 ps on ATS and 5 ns on APB
     - Constraints, PORT BUDGETS, against the mean clock arrival at the registers. Limits file,
       ``[[timing.port]]`` of each interface. The budgets are the same at both grades.
     - Sign-off ``sdc`` (input_delay and output_delay hold at 3 corners) and ``constrained``
       (no port without a delay). Worst endpoint slack for setup at SS in ``func``, from
       sign-off's timing data, inputs then outputs. An input counts where its path is the worst
       one into its register.

       - link +211.385 and +329.020 ps, at 1.0 GHz +35.385 and +153.020 ps
       - DMA +297.429 and +408.334 ps, at 1.0 GHz +121.429 and +232.334 ps
       - device cache +289.577 and +420.980 ps, at 1.0 GHz +113.577 and +244.980 ps
       - ATS +410.599 and +478.333 ps, at 1.0 GHz +234.599 and +302.333 ps

       Release 1.3's figures lie within 0.004 ps of these.
       - APB +4,479.249 and +4,665.003 ps at both grades, since ``pclk`` does not change

       Port registers lie within 12.534 ps of the mean arrival at SS (sign-off ``clocks``, at most
       58.8 ps at 850 MHz and 50 ps at 1.0 GHz).
     - R15
   * - Test ports 40% of the period, and every port in shift mode
     - Constraints, ``scan_*`` at 0.4 of the core period in both modes and every port in
       ``shift``. Limits file, ``input_pct`` and ``output_pct``.
     - Sign-off's timer read 470.4 ps on the scan ports in ``func`` at 850 MHz and 400 ps at
       1.0 GHz, and 4 ns on every port in ``shift``, and ``sdc`` passes. Worst setup slack at SS in
       ``func``, scan inputs +417.465 ps and outputs +392.834 ps at 850 MHz, and +311.865 ps and
       +287.233 ps at 1.0 GHz. In ``shift``, inputs +5,464.435 ps and outputs +5,664.156 ps, the
       reset inputs aside.
     - R15
   * - Clock trunks, from the root to the last buffer level before the flops, on M6 and M7 only
     - Kit copy (grade script), the ``clock_trunk`` rule (0.032 um wide, 0.064 um spacing) and the
       clock layer range M6 to M7. The layout scripts give every trunk net both. Project check
       ``make trunk-audit``.
     - 986 trunk nets of 2,058 clock nets, all with the rule, 5,499.6 um on M6 and 5,006.0 um on
       M7. The audit, which passes below M6 only the via stack at each pin, has not yet read this
       layout.
     - R15
   * - Signals may use M1 to M7, and M8 and M9 carry power
     - Limits file, ``top_layer = "M7"`` and ``top_supply_layer = "M9"``. Flow settings, signal
       layers M2 to M7 (``flow/layout/settings.tcl``), and the power grid's M8 and M9 mesh.
       ``make floorplan-check`` in CI holds the settings' layers.
     - Sign-off ``routing``, no net above M7 and none above M9. Signal wire is 0.0 um on M1,
       61,777.375 um on M2 (release 1.3, 61,762.726 um) and 30,069.440 um on M7, and 0.0 um on M8 and M9. Sign-off ``grid``
       passes.
     - R15
   * - Clock skew of 80 ps and insertion delay of 350 ps
     - Project check ``make clock-check``, from ``clk`` to every register and SRAM clock pin on
       nominal delays, with the 6% aging at SS and no OCV.
     - ``clk`` skew and latest arrival 46.9 and 280.6 ps at SS, 32.8 and 200.2 ps at TT, 27.6 and
       164.1 ps at FF. ``pclk`` 4.0 and 170.4 ps at SS.
     - R15
   * - SLVT at most 35% of cells
     - Synthesis, whose make target fails above 35%. Project check ``make vt-share`` on the
       routed design.
     - ``make vt-share``, 7.85% (4,436 of 56,544 standard cells), with LVT 13.18% and RVT 78.97%.
       The synthesized netlist had 3.4%.
     - R15
   * - Static IR drop of 3% per rail, using 1.2 mW per 256x34 macro and 2.0 mW per 256x64 macro
     - Limits file, ``ir_drop_pct = 3`` and ``[power.macro_mw]``. Kit copies of the SRAM views
       without their own power (``flow/kit/sram_views.py``). Feed points under the bump pads,
       ``signoff/power_sources.toml``.
     - Sign-off ``ir`` at TT on the workload's 39.61 mW, VDD 2.1667% (15.2 mV) and VSS 1.6236%
       (11.4 mV). At 1.0 GHz, with that grade's macro power, on 46.51 mW, VDD 2.5453% (17.8 mV)
       and VSS 1.9091% (13.4 mV). The worst points are the same at both grades. Estimates.
     - R15
   * - Utilization of 53% at RTL freeze
     - Flow settings, the die of 256.176 by 160.11 um set at the freeze. Limits file, goal
       ``die_area_um2`` at most 41,017. Project check ``make utilization``, which reports only.
     - ``make utilization``, 53.17% of the core of the L, 0.17 points above 53% (53.00% without the
       spare cells), which the check reports only. Sign-off ``goals``, a bounding box of
       41,016.33936 um2.
     - R15
   * - Host snoop, input port to response, at most 10 cycles without contention
     - Bench (``tb/``), run ``latency``. Limits file, goal ``bench_snoop_latency_cycles`` at most
       10.
     - 9 cycles, bench run ``latency`` in sign-off ``bench``, and ``goals`` passes.
     - R15
   * - One serialized and one device lookup per cycle on different banks, 2,000 lookups per
       1,000 cycles
     - Bench (``tb/``), run ``workload``. Limits file, goal ``bench_lookups_per_kcycle`` at least
       2,000.
     - 2,000 under the stated condition, bench run ``workload`` in sign-off ``bench``, and
       ``goals`` passes. In mixed traffic 1,759 at both grades.
     - R15
   * - Setup at SS, 0.63 V, 100 C, with OCV and the aging derate
     - Limits file, corners SS, TT and FF. Constraints, derates and uncertainty as above.
     - Sign-off ``slack`` at 850 MHz, +211.385 ps in ``func`` and +1,075.701 ps in ``shift`` at
       SS, and +343.049 ps in ``func`` at FF. At 1.0 GHz, +35.385 ps, +899.701 ps and
       +167.049 ps, each within 0.001 ps of release 1.3's. The worst ``func`` path is a host link input into the address register of an
       ingress queue entry (``h2d_req_addr[39]``), and the worst ``shift`` path is the bounded
       ``presetn`` input.
     - R15
   * - Hold at SS and FF
     - Limits file, corners SS and FF. Constraints, derates and uncertainty as above.
     - Sign-off ``slack``, +22.183 ps at SS (release 1.3, +22.181 ps) and +16.113 ps at FF in
       both modes, and at TT +24.559 ps in ``func`` and +24.529 ps in ``shift``. The FF path ends at a tag SRAM's write
       data pin (estimate).
     - R15
   * - Core clock 850 MHz, APB clock 100 MHz, scan shift 100 MHz on the core clock pin
     - Limits file, ``period_ns`` of 1.176, 10.0 and 10.0. Constraints, ``create_clock`` of
       1,176 ps on ``clk`` in ``func`` with ``SPEED_GRADE`` 850, which
       ``signoff/snoop_filter.toml`` sets, and 10,000 ps on ``pclk`` and on ``clk`` in ``shift`` at
       both grades. Design file ``design.json``, ``clk`` at 1.176 ns for the bench.
     - Sign-off ``sdc`` (period holds at 3 corners in both modes, ``clk`` 1.176 ns and ``pclk``
       10 ns against their targets). The bench ran ``clk`` at 1.176 ns and ``pclk`` at 10.0 ns.
     - R15
   * - Bound on crossings and asynchronous inputs of one core period, 1.176 ns
     - Limits file, ``max_delay_ns = 1.176``. Constraints, ``set_max_delay -ignore_clock_latency``
       of one functional core period, taken from ``SPEED_GRADE``, on the reset inputs in both
       modes and on the crossings between ``clk`` and ``pclk``, each with hold cut.
     - Sign-off ``exceptions``, the longest ``set_max_delay`` 1.176 ns, and every one of the 19
       exceptions, over 416 endpoints, has its reason. ``sdc`` passes. Worst bounded reset input
       at SS, ``presetn`` +1,075.701 ps (``rst_n`` +1,109.985 ps).
     - R15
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
     - R15
   * - 1.0 GHz grade, bound on crossings and asynchronous inputs of 1.000 ns
     - ``signoff/snoop_filter_1g.limits.toml``, ``max_delay_ns = 1.000``. Constraints, the same
       ``set_max_delay`` as above, one core period with ``SPEED_GRADE`` 1000.
     - Sign-off ``exceptions``, the longest ``set_max_delay`` 1.000 ns, with the same 19
       exceptions and 416 endpoints. ``sdc`` passes. Worst bounded reset input at SS, ``presetn``
       +899.701 ps (``rst_n`` +933.985 ps).
     - R15
   * - 1.0 GHz grade, macro power of 1.412 mW per 256x34 macro and 2.353 mW per 256x64 macro
     - ``signoff/snoop_filter_1g.limits.toml``, ``[power.macro_mw]``, the specification's 1.2 and
       2.0 mW scaled by 1000/850. The kit copies and feed points are those of the 850 MHz
       configuration.
     - Sign-off ``power`` at TT on the workload, 32.44 mW in the macros of 46.51 mW in all, against
       27.58 mW of 39.61 mW at 850 MHz. The drop on this power is in the IR drop row. Estimates.
     - R15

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
OpenROAD's, which gives the final parasitics, read 151 ps. Sign-off gives no clock-pin transition
at SS or FF, and our checks measure none, so the 60 ps limit has a figure at TT only.

The 1.0 GHz limits file is a copy of the specification's that changes only the core period, the
bound that follows it and the macro power, which scales with the clock. Every other bar, the 3%
drop among them, is the specification's, so the 1.0 GHz figures in the table are held to the same
limits as the 850 MHz ones.
