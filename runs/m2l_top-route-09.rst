m2l_top rebuilt with the compute-reset and frame-swap repair
============================================================

The repair (commit e5137ce) adds the port gate register beside the moment, link and local
ports, and moves a waiting frame swap out of the record queue into the feed queue. Both are
small, but they change the top's netlist, so the top was built again from an empty ``build/`` folder by ``make
signoff-closed THREADS=8``, on the tile of m2l_tile-route-06, with the flow's scripts and
settings of m2l_top-route-08. The stages took 6,528 s at 8 threads, ``10_route`` (2,535 s)
and the cell ECO ``12_eco`` (2,158 s) most of it. After global routing the flow read +13.1
ps of setup and +10.0 ps of hold, as in earlier builds, and detailed routing ended with no
violation.

The make call ended with an error only because the tile's first sign-off run beside it had
been stopped (see m2l_tile-route-06). Its second run passed before the top's run began.

::

    PASS  design       14 of 14 items passed, 77 s
    PASS  crossings    9 of 9 items passed, 77 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 262 s
    PASS  power        4 of 4 items passed, 346 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS m2l_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The crossings check takes the port gate register as a timed sample of ``rst_n`` on its
written reason (scheme ``other``), and finds the raw pin nowhere else but the synchronizers
and the three output gates. The own checks of both closed levels passed (floorplan, macros,
Vt shares, clock trees at SS and FF, the four-state reset run, the flush of every chain and
the tile's band), and so did flat timing across the levels.

===========================  =================  ================
figure                       m2l_top-route-08   m2l_top-route-09
===========================  =================  ================
setup at SS (sign-off)       +14.1 ps           +15.7 ps
hold at FF (sign-off)        +8.9 ps            +9.9 ps
flat setup at SS             +14.1 ps           +15.7 ps
flat hold at FF, func/shift  see its record     +7.7 / +9.9 ps
power at TT (workload)       208.615 mW         208.778 mW
static IR drop               1.87%              1.90% (13.3 mV)
``clk`` skew (sign-off)      not recorded here  40.9 ps
port registers' clock, SS    not recorded here  23.6 ps
die                          94,495 um2         94,495 um2
===========================  =================  ================

The power rose by 0.16 mW because the workload now streams a frame for every row of each
list. The SRAM views are typical only, so the top's timing, power and IR figures are
estimates.
