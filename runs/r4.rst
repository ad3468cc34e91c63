R4: repair by scene, first whole sign-off
=========================================

R4 is the whole sign-off run on the working copy after four changes since R3: the turn for the last
table entry in the RTL, the repairs run one session for each scene (corner and mode), the notch
obstruction pulled back from the ATS pins, and the final SPEF extracted by OpenROAD. It failed one
check, ``electrical``, and decided the two changes that R5 carries.

What the flow's timing showed before R4
---------------------------------------

The first layouts with the repairs by scene were compared with sign-off's slack check scene by
scene. Two differences larger than 5 ps came out, and both were on the flow's side.

- The router's extraction, with the same rules file, gave 70.27 pF of total capacitance where
  OpenROAD's gave 64.31 pF. Timed in the router's own timer, the layout read +35.1 ps of setup
  at SS with the router's SPEF and +43.8 ps with sign-off's, against sign-off's +44.2 ps. The
  final SPEF now comes from OpenROAD (``make spef``).
- With both on OpenROAD's SPEF, setup still read 5.8 ps low at SS and 5.6 ps low at FF. The
  worst setup paths started at input ports, and the reference register of the port budgets had a
  late arrival of 291.8 ps in the flow against 286.2 ps in sign-off. The router's timer takes the
  reference and its arrival when the constraints are read, and the scene sessions read them before
  reading the SPEF. Read after the SPEF, the same session gave +80.6 ps against sign-off's
  +80.2 ps. Every session that times the built tree now loads its wires before the constraints.

The R4 run
----------

::

    PASS  slack        36 of 36 items passed, 535 s
    FAIL  electrical   7 of 13 items passed, 520 s
          fail slew/func/SS: 434 pins over; worst u_bank0.g_lru[8].u_gate.u_cell_copy1/SE 0.3156 ns (at most 0.15)
          fail slew/func/FF: 39 pins over; worst u_bank0.g_lru[8].u_gate.u_cell_copy1/SE 0.1519 ns (at most 0.15)
    SIGNOFF FAIL snoop_filter (not signed off): 27 passed; failed: electrical

The pins over the limit were the scan-enable pins of the clock gates. Placement builds the scan
enable's buffer tree for the gates that synthesis gave, and the tree stage then splits every gate
into copies of at most 16 registers, 170 gates into 806, each copy on the same scan-enable net.
Up to R3 the repair on global routes ran in a session with ``scan_en`` free and mended those nets.
Each scene's constraints hold ``scan_en`` constant, and the timer gives a constant net no slew, so
no scene session saw them. The tree stage now repairs the design limits right after the split, in
its session with ``scan_en`` free (117 slew violations mended there).

The same change showed a second slew fault when the scene order was varied. A hold repair at FF
gave a net of four loads a delay cell (HB1xp67) that met the limit at FF and reached 287 ps at SS,
which that session does not load. The fast corner's sessions now repair to a data slew of 70 ps,
which keeps a net under 150 ps at SS (a net's slew at FF was 0.48 of its slew at SS on the scan
enable). Two port-buffer nets still read 151 ps at SS on the final SPEF, which the router's own
extraction read under 150 ps, so a last scripted repair on the routed design, ``5_4_limits``,
mends the slew and capacitance limits at SS to 140 ps.

Setting the fast corner last in the repair order matters too. With the SS sessions last, their
setup repair sped up a write-buffer path into an SRAM data pin and left 6.1 ps of hold at FF.
Setup is therefore repaired first, and the fast corner's hold last.

================================  ===============  =============
Figure                            R3               R4
================================  ===============  =============
Setup slack, worst                +52.2 ps         +99.4 ps
Hold slack, worst                 +4.2 ps          +16.7 ps
Hold slack, shift mode at FF      +4.2 ps          +16.7 ps
Electrical                        pass             434 pins over
Standard cells                    54,272           56,605
Power, TT, workload               39.35 mW         38.89 mW
================================  ===============  =============

Everything else in R4 passed, with DRC on 89 of 442 windows and the router's check clean.
