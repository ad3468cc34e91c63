R2: the frozen outline, and the first whole sign-off run with one miss
======================================================================

R2 is the frozen RTL (commit aadb537) on the outline set at the freeze, 256.176 by 160.11 um
with the notch from (153.684, 88.02) um, with every fix that run R1 called for:

- the scan links between the domains bounded at the scan inputs, in every functional run;
- a buffer on every port;
- the SRAM clock buffers fed beside the nearest leaf buffer or clock gate;
- the clock trunk at double spacing and minimum width;
- the test clock mux kept in LVT;
- the handshake's crossings and the unread APB inputs listed in the sign-off configuration;
- the bench no longer checking ``scan_out``.

Bounding the scan link into the core by tracing it, in place of naming all 10,191 scan inputs,
took sign-off's functional timing from over an hour to under eight minutes.

Results
-------

The whole run (``signoff run signoff/snoop_filter.toml --record``, both modes, SS, TT and FF) took
35 minutes and passed 27 checks. It failed one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1800 s
           fail drop/VSS: 3.537 % (at most 3), 24.8 mV at u_bank2.u_way3.u_macro (250.631, 21.888)
   SIGNOFF FAIL snoop_filter (not signed off): 27 passed; failed: ir; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

==================================  ==============================================
Figure                              R2
==================================  ==============================================
Setup slack, worst mode and corner  +52.2 ps
Hold slack, worst mode and corner   +4.2 ps
Power, TT, workload                 39.35 mW
Static drop                         VDD 2.56%, VSS 3.54% (limit 3%)
Skew and insertion at SS (aging)    58 ps and 302 ps
Standard cells                      54,272 besides 5,496 taps and 20 macros
Utilization of the L                52.7%
SLVT share                          0.3%
Router markers                      108, all at the notch edge; sign-off's routing check finds none
DRC, LVS, routing                   pass
==================================  ==============================================

The VSS drop peaks at the east end of bank 2's macro row, the far corner of the east arm. The
VSS pads of the first pad phase lay at (206, 37.5) and (231, 87.5) um there, 59 um and more from
the macro, while the VDD pads came within 41 um, and VDD dropped 2.56%. The pad positions follow
the rails' M9 straps in rows 50 um apart that alternate between a rail's even and odd straps; the
phase of that alternation is a free choice. ``scripts/bump_sources.py`` now takes, for each rail,
the phase that leaves no point of the L farther from one of its pads, and feeds each pad along its
whole width, ten points one strap width apart, in place of three.
