R3: the whole sign-off from a clean checkout
============================================

R3 is ``make signoff`` on a fresh clone of commit 36014d3 with an empty build folder. Since R2 only
the pad phase of the power run and one bench phase changed, and the layout rebuilt from the
committed files is byte for byte R2's: the same final DEF and netlist.

The whole sign-off run gave SIGNOFF PASS: 28 checks passed and none failed, with lock, frozen,
antenna, rebuilt, levels and faults not applicable. All seven of the project's own checks passed
after it: the shift through every chain, the four-state reset check, skew and insertion, the
trunk audit, the SLVT share, utilization over the L and the hold derate. ``runs/signoff_excerpts.rst``
keeps the run's lines.

==================================  ==============================================
Figure                              R3
==================================  ==============================================
Setup slack, worst mode and corner  +52.2 ps
Hold slack, worst mode and corner   +4.2 ps
Power, TT, workload                 39.35 mW
Static drop                         VDD 2.55%, VSS 2.24% (limit 3%)
Skew and insertion, nominal         58 and 302 ps at SS with the aging, 42 and 214 ps at TT,
                                    35 and 173 ps at FF
Trunk audit                         1,009 trunk nets, no piece below M6 outside the pin boxes
Standard cells                      54,272 besides 5,496 taps and 20 macros
Utilization of the L                52.7%
SLVT share                          0.3%
Wire length                         421,019 um
Run time                            33 minutes, of which 4 for the flow and views
==================================  ==============================================

What the run does not show: DRC ran the flow's deck on 89 of the die's 442 windows of 10 um,
and left out 41,328 markers of eleven rules that stock blocks also break. LVS traced metal and
vias to the cells' pins, since the kit has no LVS deck. Paths through the SRAMs, the power and the
drop rest on the SRAMs' typical-only views and specified power, so they are estimates. Hold has
4.2 ps to spare at its worst.
