R11: release 1.2
================

R11 is the release of commit df2c69a. On a fresh clone of that commit with an empty build folder
we ran ``make signoff``, which rebuilt the kit copies, synthesis, every layout stage, the GDS and
the views of both grades, ran the whole sign-off of each grade side by side
(``signoff run signoff/snoop_filter.toml`` in ``build/signoff/full`` and
``signoff run signoff/snoop_filter_1g.toml`` in ``build/signoff/full_1g``) and then the project's
own checks. On a second fresh clone of the same commit ``make release`` rebuilt the same and ran the
``--release`` run of each grade side by side, in ``build/signoff/release`` and
``build/signoff/release_1g``, and built the hand-off package from their reports. The two clones
first ran at the same time, which left about 2 GB of the 48 GB free, so the release clone was
stopped in its first minutes and run again once ``make signoff`` had ended.

The final DEF of both clones is byte for byte that of R10, so every figure equals R10's. The
record check compared both configurations with the rows that R10 wrote and passed. The bench of
df2c69a holds the two table-turn cases that R10's bench lacked, so the mutant figure in control
logic is 18 of 20 here and 17 of 20 in R10.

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
                                       ``MANIFEST.sha256``
Run time                               94 minutes for ``make signoff`` and 77 minutes for
                                       ``make release``, on 15 cores, with two DRC seed
                                       runs sharing the cores during the first
=====================================  ==================================================

The figures are those of R10 (``runs/r10.rst``, with the flow's timing beside sign-off's). What the
release does not show is listed with the README's weaknesses: hold at FF 0.7 ps under the plan's
15 ps, setup at 1.0 GHz 0.2 ps under release 1.1's, DRC on 176 of 442 windows, LVS without device
extraction, estimates on the SRAMs' typical-only views and specified power, three surviving mutants
and the serialized lookup's wait without a bound. Continuous integration (``make ci``, 9 steps)
passed on fresh clones of commits 34f0cfe and 4bef114, which differ from df2c69a in documents,
run records and the DRC window and utilization report scripts, with an empty HOME: 9 passed,
0 failed, 17 and 16 minutes.

The package of the release clone packed the limits record of df2c69a, which still gave release
1.1's figures. It was built again in the same clone at the commit that records R11, from the same
two release runs, with the limits record of R10's figures (``make handoff HANDOFF_RUNS=...``).
