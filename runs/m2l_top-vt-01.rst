m2l_top Vt recovery on the closed top of m2l_top-route-08
==========================================================

This is the top's part of ``make signoff-vt THREADS=8`` in the clone that built
m2l_tile-route-05 and m2l_top-route-08, moved forward from 65f213c to 23f1cab before the run
(see m2l_tile-vt-01). The recovery read the closed ``13_eco_swap`` database and its SPEF as
m2l_top-route-08 left them, with the recovered tile's views (m2l_tile-vt-01) in place of the
closed tile's. The own checks, the leakage report and the layout picture ran in the same clone
at 553fbb6, which changed none of their scripts.

The recovery
------------

``eco/vt_recover.tcl`` (1,752 s at 8 threads), with the tile's margins as well: a path into or
out of a tile is held to 16 ps more setup and 7 ps more hold than the 11 and 7 ps of the
others. Every cell of the top may swap except the clock network's 2,162 cells.

::

    figure                       closed    recovered
    setup SS (ps)                 14.11        11.02
    hold FF (ps)                   8.88         8.88
    leakage SS (uW)             1398.54      1309.92
    cells, SS (uW)               238.44       149.82
    logic cells                   53426        53426
    SLVT share                    1.01%        0.47%
    LVT share                    23.13%        5.66%
    RVT share                    75.85%       93.88%
    max slew violations              45           45
    swaps 9922 (9629 LVT to RVT, 293 SLVT to LVT)
    batches 285, undone 118
    candidates 10959, refused 1307 on their own paths and 23 elsewhere

The 45 slew violations are those of the flow's own limits on the closed layout, which
sign-off does not count; the recovery let no swap add one. The leakage at SS includes the
SRAMs' typical views (about 1,160 uW); the cells' own figure is the one below. Among the
swaps that stayed refused are the buffers feeding ``u_tile_n0/der_data`` and the scan input of
``u_tile_s3``, which would have taken those tile paths under their 27 ps.

Leakage of the top's own logic cells (``make LEVEL=m2l_top vt-leakage``, tiles and SRAMs left
out):

=======================  ==============  ==============  ==========
figure                   closed          recovered       change
=======================  ==============  ==============  ==========
leakage at TT            24.80 uW        14.20 uW        -43%
leakage at SS            238.32 uW       149.70 uW       -37%
SLVT, LVT, RVT share     1.01, 23.13,    0.47, 5.66,
                         75.85%          93.88%
=======================  ==============  ==============  ==========

With the eight tiles (m2l_tile-vt-01), the engine's logic cells leak 91.7 uW at TT and
958.8 uW at SS after the recovery, against 151.2 and 1,490.4 uW closed. Sign-off's leakage
figure for the top, at TT on the workload's states with the SRAMs, fell from 1.190 mW
(m2l_top-route-08) to 1.177 mW.

Sign-off
--------

``signoff run signoff/m2l_top_vt.toml -j 8 --record``, after the tile's run:

::

    PASS  slack        36 of 36 items passed, 196 s
    PASS  frozen       24 of 24 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 468 s
    PASS  ir           2 of 2 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 2390 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS m2l_top_vt: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The levels check reads the recovered tile's run (m2l_tile-vt-01) as PASS. The frozen check
finds no change to ports, logic, clock tree, placement, pins, pin order, outline or any layer
from M1 to M9; 9,836 cells changed master (86 of them twice).

=============================  ==================  ==================
figure (sign-off)              m2l_top-route-08    m2l_top-vt-01
=============================  ==================  ==================
SS setup WNS                   +14.1 ps            +11.0 ps
FF hold WNS, every mode        +8.9 ps             +8.9 ps
clock skew (sign-off's)        36.8 ps             36.8 ps
clk port skew (limit 50)       15.3 ps             14.7 ps
clk latency                    603.9 ps            603.9 ps
IR drop, worst rail            1.90% (13.3 mV)     1.87% (13.1 mV)
power at TT (workload)         208.615 mW          206.233 mW
die area (goal 97,000 um2)     94,495 um2          94,495 um2
=============================  ==================  ==================

The worst setup paths at SS are now inside the recurrence and the seed (``low_carry`` to
``result_value[22]``, ``recode_scale[14]`` to ``scaled[20]``, ``step[3]`` to
``param_data[16]``, +11.0 ps), where the closed top's was the ``rst_n`` to ``loc_tvalid``
bound, which is +14.2 ps now. The IR run loads each tile with the recovered tile's
14.254 mW. Top timing figures rest on typical-only SRAM views and are estimates.

Own checks
----------

``make LEVEL=m2l_top own-checks`` on the recovered top, with the recovered tile's views and
netlist (``OWN_SOURCE=build/m2l_top_vt OWN_STAGE=vt_recover``), passes every check:
floorplan, macros, Vt mix (SLVT 0.47%, RVT 93.88%), the clock tree at SS and FF, the
four-state reset run and the scan flush through all nine chains with the recovered tiles.
The clock figures are those of m2l_top-route-08: ``clk`` skew 41.1 ps at SS and 25.5 ps at FF,
mean insertion 641.7 and 345.5 ps, the latest register 461.5 ps below the trunk root, SRAM
leads 25.0 to 36.7 ps at FF; ``ring_clk`` skew 18.1 and 10.7 ps.

``make LEVEL=m2l_top vt-checks`` passes 5 of 5: no endpoint of the 19,035 in ``func`` or the
19,026 in ``shift`` that met setup at SS or hold at FF in the closed top misses it now. Worst
slacks, closed and recovered: ``func`` setup 14.11 and 11.02 ps, ``func`` hold 8.88 and
8.88 ps, ``shift`` setup 481.46 and 450.86 ps, ``shift`` hold 8.65 and 10.66 ps. Hold lost
at most 1.74 ps at any endpoint.

Flat timing: FAIL
-----------------

``scripts/flat_sta.sh`` across the two recovered levels (``build/flatsta_vt``):

::

    session   check   wns_ps    tns_ps     failing  unclocked  result
    ss/func   setup   -13.5     -28.8      3        0          FAIL
    ss/shift  setup   450.9     0.0        0        20374      PASS
    ff/func   hold    7.7       0.0        0        0          PASS
    ff/shift  hold    10.9      0.0        0        20374      PASS

The three failing endpoints are inside tiles, at the end of paths into them:

==============================================  ==========  ==========  ==========
path                                            top alone,  top alone,  flat,
                                                closed      recovered   recovered
==============================================  ==========  ==========  ==========
``scan_in[3]`` to ``u_tile_n3`` scan input      80.7 ps     34.1 ps     -13.5 ps
``u_broadcast/der_data[58]`` to ``u_tile_n0``   176.0 ps    31.0 ps     -8.0 ps
==============================================  ==========  ==========  ==========

The top alone times a tile through its view, whose arcs hold the tile's own delays without
the top's 5% on-chip variation; flat timing derates them, and also derates the long buffer
chain from the east column's broadcast registers to the western tile. The closed top already
read the scan path 47.3 ps worse flat than alone (33.4 ps flat in m2l_top-route-08), so the
extra 16 ps of setup margin that the swap stage measured on the scan input into ``u_tile_s3``
(m2l_top-eco-02) does not cover every tile. On the two paths the recovery had swapped eight
buffers, nine swaps in all: the five of the broadcast chain LVT to RVT, and on the scan path
one LVT to RVT, one SLVT to LVT and one SLVT to LVT to RVT.

The top's recovery therefore keeps every cell on a path into or out of a tile (m2l_top-vt-02),
and this run is not the delivered top.
