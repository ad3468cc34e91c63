R7: release 1.0
===============

R7 is the release of commit 254e53c. On a fresh clone of that commit with an empty build folder we
ran ``make signoff``, which rebuilt the kit copies, synthesis, every layout stage, the GDS and the
views, ran the whole sign-off and then the project's own checks, and after it ``make release``,
which ran ``signoff run signoff/snoop_filter.toml --release`` in ``build/signoff/release`` and built
the hand-off package from that run's reports.

The layout is byte for byte that of R5 and R6 (the same final DEF), so every figure equals theirs.
What the release adds is on the hand-off side: the LEF, Liberty and constraints committed in
``views/`` were compared with the rebuilt ones (sign-off's ``rebuilt`` check, 6 of 6 equal), and
the abstract LEF now has its obstructions cut back from the notch and rid of those that repeat a
pin, after a trial parent found the notch closed and 14 ATS pins without access (review finding
R25).

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
``make signoff``, whole sign-off       SIGNOFF PASS, 30 passed, none failed; frozen,
                                       antenna, levels and faults not applicable
``make signoff``, project checks       8 passed, 0 failed (the run and seven checks)
``make release``, release run          SIGNOFF PASS, 30 passed, none failed, nothing pending
                                       and nothing left unrun; the same four not applicable
Hand-off package                       21 files in ``build/handoff``, each in
                                       ``MANIFEST.sha256``; its LEF, Liberty and
                                       constraints equal ``views/``
Run time                               41 minutes for ``make signoff`` and 35 for
                                       ``make release``, on 15 cores
=====================================  ==================================================

==================================  ==============================================
Figure                              R7
==================================  ==============================================
Setup slack, worst mode and corner  +147.1 ps (functional, SS)
Hold slack, worst mode and corner   +15.7 ps (FF, both modes); +34.9 ps at SS
Power, TT, workload                 39.06 mW
Static drop                         VDD 2.89%, VSS 2.23% (limit 3%)
Skew and insertion, nominal         56 and 302 ps at SS with the aging, 36 and 210 ps at TT,
                                    26 and 168 ps at FF
Trunk audit                         977 trunk nets, no piece below M6 outside the pin boxes
Standard cells                      56,858 and 20 macros
Utilization of the L                52.9%
SLVT share                          2.9%
Wire length                         418,548 um
Mutants                             29 of 30, 18 of 20 in control logic
==================================  ==============================================

What the release does not show is listed with the README's weaknesses: DRC on 89 of 442 windows a
run, LVS without device extraction, estimates on the SRAMs' typical-only views and specified
power, three surviving mutants, and a parent trial of the abstract without power, timing or DRC.
