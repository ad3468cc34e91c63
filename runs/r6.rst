R6: the whole sign-off from a clean checkout
============================================

R6 is ``make signoff`` on a fresh clone of commit f49a908 with an empty build folder. The layout it
rebuilt is byte for byte R5's (the same final DEF and netlist), and the sign-off figures equal
R5's, so the record check, which holds them to R5's within 2%, passed with the rest.

The whole run gave SIGNOFF PASS with 29 checks passed and none failed; frozen, antenna, rebuilt,
levels and faults were not applicable. The lock check found the locked limits beside the clone and
passed. All seven project checks passed after it. The lines are in ``runs/signoff_excerpts.rst``,
the worst paths in ``runs/worst_paths.rst`` and the figures, with the flow's beside sign-off's, in
``runs/r5.rst``.

==================================  ==============================================
Figure                              R6
==================================  ==============================================
Setup slack, worst mode and corner  +147.1 ps (functional, SS)
Hold slack, worst mode and corner   +15.7 ps (FF, both modes); +34.9 ps at SS
Power, TT, workload                 39.06 mW
Static drop                         VDD 2.89%, VSS 2.23% (limit 3%)
Skew and insertion, nominal         56 and 302 ps at SS with the aging, 36 and 210 ps at TT,
                                    26 and 168 ps at FF
Port registers from the mean        16.2 ps at most at SS (limit 58.8 ps)
Trunk audit                         977 trunk nets, no piece below M6 outside the pin boxes
Standard cells                      56,858 and 20 macros
Utilization of the L                52.9%
SLVT share                          2.9%
Wire length                         418,548 um
Run time                            52 minutes, shared with DRC runs of further seeds
==================================  ==============================================

What the run does not show: DRC ran the flow's deck on 89 of the die's 442 windows of 10 um and
left out 40,009 markers of twelve rules that stock blocks also break. LVS traced metal and vias to
the cells' pins, since the kit has no LVS deck. Paths through the SRAMs, the power and the drop rest
on the SRAMs' typical-only views and specified power, so they are estimates.
