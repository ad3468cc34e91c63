R19 to R22: release 1.4 signed off at both grades
=================================================

Release 1.4 is the RTL of release 1.3.1 with three faults mended, laid out in full by the flow of
commit 2fd60b0 (run L18). R19 is ``make signoff SIGNOFF_FLAGS=--record`` on the working build in
which L18 ran, at commit 343eac2, with the layout, the GDS and the views already built. It ran the
whole sign-off of both grades side by side and then the project's checks, in 45 minutes.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
850 MHz, whole sign-off                SIGNOFF PASS, 29 passed; frozen, antenna, levels,
                                       faults and record not applicable (record wrote 17
                                       figures to ``runs/signoff.csv``)
1.0 GHz, whole sign-off                SIGNOFF PASS, 29 passed; the same five not judged
Project checks                         9 of 10: scan shift, reset check, clock check, SLVT
                                       share, utilization, spare cells, hold derate and the
                                       layout digest pass; the trunk audit fails
=====================================  ==================================================

The trunk audit read 51.7 um of trunk wire below M6 outside the via stacks (M2 1.7, M3 9.0, M4
10.1 and M5 30.8 um, 2,877 pieces), as on L18; ``runs/l11.rst`` gives its causes and the three
attempts. The miss stands in ``signoff/pending``. The worst paths of both grades in
``worst_paths.rst`` and ``worst_paths_1g.rst`` are R19's.

Sign-off's mutant check caught 29 of 30 mutants and 18 of 20 in control logic. The survivor in the
first group held ``dma_done_ready`` high, which the mended completion made a new mutant: the bench
never offered two ``dma_done`` at consecutive edges with a check on the second. The interface states
that each DMA port takes at most one transfer every two cycles, and since commit 7ef8e0e the bench
fails a run in which either port takes transfers at two edges in a row. That mutant then fails runs
``dma`` and ``random`` at the first back-to-back ``dma_done``, and the bench still passes on the RTL.

R20: make signoff from a fresh clone
------------------------------------

R20 is ``make signoff`` on a fresh clone of commit 9c13b2d (the commit that holds R19's
``runs/signoff.csv``) with an empty build folder. It rebuilt
the kit, synthesis, every layout stage, the GDS and the views, ran the whole sign-off of both
grades and the project's checks, in 47 minutes.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
850 MHz, whole sign-off                SIGNOFF PASS, 30 passed, the lock and record checks
                                       among them; frozen, antenna, levels and faults not
                                       applicable
1.0 GHz, whole sign-off                SIGNOFF PASS, 30 passed; the same four not judged
Project checks                         9 of 10, as R19: the trunk audit fails on the same
                                       51.7 um
Final DEF and GDS                      the same SHA-256 as R19's build (83bc24b6... and
                                       caad418f...)
=====================================  ==================================================

``make signoff`` exits with a failure on the trunk audit, as it must while the miss stands.

R21: make release on R20's build
--------------------------------

R21 is ``make release`` on R20's build after the clone was brought to commit 8ec03f6, whose bench
holds the DMA ports to one transfer every two cycles; no layout stage was rebuilt. Both release runs
(``--release``) gave SIGNOFF PASS with 30 checks passed, the lock and record checks among them,
nothing open in sign-off's terms, in 40 minutes. Their mutant check caught 30 of 30 mutants and 18
of 20 in control logic: the survivor of R19 that held ``dma_done_ready`` high is caught, and the two
that no port shows remain. ``make release`` then stopped at the hand-off package, which refused the
failing trunk audit. Since commit 6e34cef the package takes a failing audit's report, with the
pending list, only while ``signoff/pending`` lists the miss, and refuses an audit that stopped
without a result or a miss that is not listed (both tried on copies). ``make handoff`` with R21's
release runs then built the package of 36 files.

R22: make signoff and make release from a fresh clone
-----------------------------------------------------

R22 is ``make signoff`` and then ``make release`` on a fresh clone of commit cfffd64 with an empty
build folder. Its design files are those of the release commit 6e34cef; the commits after it change
only documents and run records. ``make signoff`` rebuilt the kit, synthesis, every layout stage, the
GDS and the views, ran the whole sign-off of both grades and the project's checks, in 44 minutes;
``make release`` on that build then ran both release runs and built the hand-off package, in 36
minutes.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
Final DEF and GDS                      the same SHA-256 as R19's and R20's (83bc24b6...
                                       and caad418f...)
850 MHz, whole sign-off                SIGNOFF PASS, 30 passed, the lock and record checks
                                       among them; frozen, antenna, levels and faults not
                                       applicable
1.0 GHz, whole sign-off                SIGNOFF PASS, 30 passed; the same four not judged
Project checks                         9 of 10: the trunk audit fails on the same 51.7 um
                                       in 2,877 pieces
850 MHz and 1.0 GHz, release runs      SIGNOFF PASS, 30 passed each, nothing open in
                                       sign-off's terms; mutants 30 of 30 and 18 of 20 in
                                       control logic, the two survivors of the README
Hand-off package                       36 files, the audit's failing report and
                                       ``signoff/pending`` among them
=====================================  ==================================================

Every figure that the four runs' reports record equals R19's in ``runs/signoff.csv``, read from
each ``report.json``: setup +218.6 ps at 850 MHz and +42.6 ps at 1.0 GHz, hold +16.1 ps, power
39.43 and 46.30 mW, 42,107 synthesized cells, 8,391.37 um2 of cells and 425,961 um of wire.
``make signoff`` exits with a failure on the trunk audit, as it must while the miss stands, and
``make release`` passes. Excerpts of R22's release runs are in ``signoff_excerpts.rst``.

What moved against release 1.3.1
--------------------------------

=====================================  =========================  =========================
Figure                                 Release 1.3.1 (R15)        Release 1.4 (R19)
=====================================  =========================  =========================
Synthesized cells                      41,735                     42,107
Standard cells routed, SLVT share      56,544 with 507 spares,    56,173 with 507 spares,
                                       7.85%                      5.87%
Cell area with taps                    8,436 um2                  8,391 um2
Utilization of the L                   53.2%                      53.0%
Wire length                            437,893 um                 425,961 um
Setup, 1.0 GHz (func, SS)              +35.4 ps                   +42.6 ps
Setup, 850 MHz (func, SS)              +211.4 ps                  +218.6 ps
Hold, worst (FF, both modes)           +16.1 ps                   +16.1 ps
Hold at SS                             +22.2 ps                   +19.4 ps
Skew and insertion, SS                 47 and 281 ps              52 and 265 ps
Port registers from the mean, SS       12.5 ps                    12.9 ps
Worst data transition, SS              113.5 ps                   118.2 ps
Power, TT, workload                    39.61 and 46.51 mW         39.43 and 46.30 mW
Static drop, 850 MHz                   VDD 2.17%, VSS 1.62%       VDD 2.03%, VSS 1.60%
Static drop, 1.0 GHz                   VDD 2.55%, VSS 1.91%       VDD 2.39%, VSS 1.89%
Mixed traffic, lookups per 1,000       1,759                      1,720
Trunk audit                            0 pieces within 1 um of    51.7 um outside the via
                                       a pin (audit of 1.3.1)     stacks (audit of 1.4)
=====================================  =========================  =========================

The setup slack at 1.0 GHz rose by 7 ps, and its worst endpoint is again the link's valid into an
ingress clock gate's enable, as in release 1.2; the flow's repair aims at 60 ps, so this moves with
the layout (run R10). The new credit return path, from a bank's result registers through the
decision at S3 or D3 into the bank's credit counter, is not among the worst paths of either grade:
in the flow's timing of the final DEF at 1.0 GHz (SS, functional mode) the banks' credit counters
have +103.8 ps at the least.
