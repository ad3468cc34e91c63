R8: the 1.0 GHz layout, both speed grades recorded
==================================================

R8 is the first whole sign-off of the layout closed at 1.0 GHz (commit 2a77dd4), run on the
working checkout with ``--record`` under both configurations side by side:
``signoff run signoff/snoop_filter.toml --record`` (850 MHz, the specification's limits) and
``signoff run signoff/snoop_filter_1g.toml --record`` (1.0 GHz). The rows of both went into
``runs/signoff.csv``, and the project's own checks ran on the same layout. Before it, three
trial layouts at 1.0 GHz (the plan's attempts 1 to 3) were timed by the flow and, the first, by
sign-off's timing checks; the plan's section The 1.0 GHz speed grade gives them.

=====================================  ==================================================
Step                                   Result
=====================================  ==================================================
850 MHz, whole sign-off                SIGNOFF PASS, 29 passed; record written, not
                                       compared; frozen, antenna, levels and faults not
                                       applicable
1.0 GHz, whole sign-off                SIGNOFF PASS, 29 passed; the same five not judged
Project checks                         clock check, trunk audit, SLVT share, utilization,
                                       hold derate, scan shift and reset check pass
Run time                               61 minutes for the two runs side by side, with two
                                       DRC seed runs sharing the 15 cores
=====================================  ==================================================

==================================  ============================  ========================
Figure                              850 MHz                       1.0 GHz
==================================  ============================  ========================
Setup slack, worst                  +222.2 ps (func, SS)          +46.2 ps (func, SS)
Hold slack, worst                   +16.1 ps (FF, both modes),    the same
                                    +20.5 ps at SS
Power, TT, workload                 39.29 mW                      46.07 mW
Static drop                         VDD 2.24%, VSS 1.61%          VDD 2.64%, VSS 1.90%
Lookups per kcycle, mixed traffic   1,771                         1,709
Skew and insertion, nominal         53 and 295 ps at SS, 41 and   the same
                                    211 ps at TT, 36 and 173 ps
                                    at FF
Standard cells, SLVT share          55,048, 6.2%                  the same
Utilization of the L                52.8%                         the same
Wire length                         428,495 um                    the same
Mutants                             29 of 30, 18 of 20 in         the same
                                    control logic
==================================  ============================  ========================

The flow's own timing of the final database (``make flow-timing``) against sign-off's, in ps:

======  =====  ======  ===========  ===============  ==========  ==============
Grade   Mode   Corner  Setup, flow  Setup, sign-off  Hold, flow  Hold, sign-off
======  =====  ======  ===========  ===============  ==========  ==============
1000    func   SS      +45.4        +46.2            +20.4       +20.5
1000    func   TT      +136.5       +136.5           +24.3       +24.3
1000    func   FF      +169.8       +170.5           +16.1       +16.1
1000    shift  SS      +908.1       +908.0           +20.6       +20.5
1000    shift  TT      +941.4       +941.4           +24.1       +24.8
1000    shift  FF      +957.0       +957.1           +16.1       +16.1
850     func   SS      +221.4       +222.2           +20.4       +20.5
850     func   TT      +312.5       +312.5           +24.3       +24.3
850     func   FF      +345.8       +346.5           +16.1       +16.1
850     shift  SS      +1,084.1     +1,084.0         +20.6       +20.5
850     shift  TT      +1,117.4     +1,117.4         +24.1       +24.8
850     shift  FF      +1,133.0     +1,133.1         +16.1       +16.1
======  =====  ======  ===========  ===============  ==========  ==============

Every scene agrees within 0.8 ps. At 1.0 GHz every endpoint under 60 ps of setup is a host link
input into the ingress queue (``runs/worst_paths_1g.rst``): its occupancy count, the enables of its
entries' clock gates, captured 107 ps ahead of the ports' reference, and its entries' tag and
address. The flow's setup aim of 60 ps is missed there by 14 ps. The worst hold is the same at both
grades, at FF into bank 2's SRAM data pin and at SS into an ingress entry from ``h2d_req_addr[9]``.

What R8 leaves unshown is listed with the README's weaknesses: DRC sampled by windows, the SRAMs'
typical-only views behind every SRAM path, power and drop figure, and the 25.2 um grid trial whose
drop was not traced.
