R9: release 1.1
===============

R9 is the release of commit 0883161. On a fresh clone of that commit with an empty build folder we
ran ``make signoff``, which rebuilt the kit copies, synthesis, every layout stage, the GDS and the
views of both grades, ran the whole sign-off of each grade side by side
(``signoff run signoff/snoop_filter.toml`` in ``build/signoff/full`` and
``signoff run signoff/snoop_filter_1g.toml`` in ``build/signoff/full_1g``) and then the project's
own checks. After it ``make release`` ran the ``--release`` run of each grade side by side, in
``build/signoff/release`` and ``build/signoff/release_1g``, and built the hand-off package from
their reports.

The final DEF is byte for byte that of R8, and the GDS has the same geometry (KLayout's comparison;
only the GDS header's date differs), so every figure equals R8's. The record check compared both
configurations with the rows that R8 wrote and passed. The commit after 3bf6264 that R9 builds
changes only the floorplan check, which failed in CI on a clock inverter in the scan enable's tree.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
``make signoff``, 850 MHz              SIGNOFF PASS, 30 passed, none failed; frozen,
                                       antenna, levels and faults not applicable
``make signoff``, 1.0 GHz              SIGNOFF PASS, 30 passed, none failed; the same
                                       four not applicable
``make signoff``, project checks       8 passed, 0 failed (the two runs and seven checks)
``make release``, 850 MHz              SIGNOFF PASS, 30 passed, none failed, nothing
                                       pending; the same four not applicable
``make release``, 1.0 GHz              SIGNOFF PASS, 30 passed, none failed, nothing
                                       pending; the same four not applicable
Hand-off package                       35 files in ``build/handoff``, each in
                                       ``MANIFEST.sha256``: the layout's files once and
                                       each grade's views and reports in ``grade_1000``
                                       and ``grade_850``
Run time                               71 minutes for ``make signoff`` and 53 minutes
                                       for ``make release``, on 15 cores
=====================================  ==================================================

The figures are those of R8 (runs/r8.rst, with the flow's timing beside sign-off's). What the
release does not show is listed with the README's weaknesses: DRC on 181 of 442 windows, LVS
without device extraction, estimates on the SRAMs' typical-only views and specified power, three
surviving mutants, the flow's setup aim missed by 14 ps at 1.0 GHz, and a parent trial that was
made with release 1.0's abstract only.
