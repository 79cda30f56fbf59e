m2l_top Vt recovery with the tile paths kept, on the closed top of m2l_top-route-08
===================================================================================

This is ``make signoff-vt THREADS=8`` run again in the clone of m2l_top-vt-01, moved forward
to 4183588. The recovery of the top now keeps every cell on a path into or out of a tile, since
flat timing of m2l_top-vt-01 missed setup on two such paths. The script's change also made the
tile's recovery run again: it came out the same as m2l_tile-vt-01 (7,478 swaps, +11.06 ps of
setup and +7.44 ps of hold in its own timing), and its sign-off run again ended SIGNOFF PASS
with the same figures. The own checks, the leakage report and the layout pictures ran in the
same clone at the same commit.

The recovery
------------

``eco/vt_recover.tcl`` (1,434 s at 8 threads). It keeps the 2,162 clock network cells and
6,540 cells on the 1,352 tile input pins' and 648 tile output pins' paths, with the loads of
their nets. Other paths through a tile pin are held to 16 ps more setup and 7 ps more hold
than the 11 and 7 ps of the others.

::

    figure                       closed    recovered
    setup SS (ps)                 14.11        11.02
    hold FF (ps)                   8.88         8.88
    leakage SS (uW)             1398.54      1322.65
    cells, SS (uW)               238.44       162.55
    logic cells                   53426        53426
    SLVT share                    1.01%        0.53%
    LVT share                    23.13%        7.91%
    RVT share                    75.85%       91.56%
    max slew violations              45           45
    swaps 8650 (8391 LVT to RVT, 259 SLVT to LVT)
    batches 127, undone 42
    candidates 9673, refused 1276 on their own paths and 6 elsewhere

The 45 slew violations are those of the flow's own limits on the closed layout, which
sign-off does not count; the recovery let no swap add one. The leakage at SS includes the
SRAMs' typical views (about 1,160 uW).

Leakage of the top's own logic cells (``make LEVEL=m2l_top vt-leakage``, tiles and SRAMs left
out):

=======================  ==============  ==============  ==========
figure                   closed          recovered       change
=======================  ==============  ==============  ==========
leakage at TT            24.80 uW        15.68 uW        -37%
leakage at SS            238.32 uW       162.42 uW       -32%
SLVT, LVT, RVT share     1.01, 23.13,    0.53, 7.91,
                         75.85%          91.56%
=======================  ==============  ==============  ==========

With the eight recovered tiles (m2l_tile-vt-01), the engine's logic cells leak 93.2 uW at TT
and 971.5 uW at SS, against 151.2 and 1,490.4 uW closed (-38% and -35%).

Sign-off
--------

``signoff run signoff/m2l_top_vt.toml -j 8 --record``, after the tile's run:

::

    PASS  frozen       24 of 24 items passed, 194 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS m2l_top_vt: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The levels check reads the recovered tile's run as PASS. The frozen check finds no change to
ports, logic, clock tree, placement, pins, pin order, outline or any layer from M1 to M9;
8,571 cells changed master (79 of them twice).

=============================  ==================  ==================
figure (sign-off)              m2l_top-route-08    m2l_top-vt-02
=============================  ==================  ==================
SS setup WNS                   +14.1 ps            +11.0 ps
FF hold WNS, every mode        +8.9 ps             +8.9 ps
clock skew (sign-off's)        36.8 ps             36.8 ps
clk port skew, SS (limit 50)   15.3 ps             14.7 ps
clk latency                    603.9 ps            603.9 ps
IR drop, worst rail            1.90% (13.3 mV)     1.87% (13.1 mV)
power at TT (workload)         208.615 mW          206.292 mW
leakage at TT (workload)       1.190 mW            1.179 mW
die area (goal 97,000 um2)     94,495 um2          94,495 um2
=============================  ==================  ==================

The IR run loads each tile with the recovered tile's 14.254 mW. Sign-off's leakage figure
includes the SRAMs. Top timing figures rest on typical-only SRAM views and are estimates.

Own checks
----------

``make LEVEL=m2l_top vt-checks`` passes 5 of 5: the Vt mix (SLVT 0.53%, RVT 91.56%) and, in
both modes, no endpoint that met setup at SS or hold at FF in the closed top misses it now.
Worst slacks, closed and recovered: ``func`` setup 14.11 and 11.02 ps, ``func`` hold 8.88
and 8.88 ps, ``shift`` setup 481.46 and 450.86 ps, ``shift`` hold 8.65 and 10.66 ps. Hold lost
at most 1.74 ps at any endpoint.

``make LEVEL=m2l_top own-checks`` on the recovered top, with the recovered tile's views and
netlist (``OWN_SOURCE=build/m2l_top_vt OWN_STAGE=vt_recover``), passes every check:
floorplan, macros, Vt mix, the clock tree at SS and FF, the four-state reset run and the scan
flush through all nine chains with the recovered tiles. The clock figures are those of
m2l_top-route-08: ``clk`` skew 41.1 ps at SS and 25.5 ps at FF, mean insertion 641.7 and
345.5 ps, the latest register 461.5 ps below the trunk root, SRAM leads 25.0 to 36.7 ps at
FF; ``ring_clk`` skew 18.1 and 10.7 ps.

Flat timing
-----------

``scripts/flat_sta.sh`` across the two recovered levels (``build/flatsta_vt``) passes:

::

    session   check   wns_ps    tns_ps     failing  unclocked  result
    ss/func   setup   9.1       0.0        0        0          PASS
    ss/shift  setup   450.9     0.0        0        20374      PASS
    ff/func   hold    7.7       0.0        0        0          PASS
    ff/shift  hold    10.9      0.0        0        20374      PASS

The paths into tiles that failed in m2l_top-vt-01 read as in the closed top: the scan input
into ``u_tile_n3`` +33.4 ps, and the worst path into ``u_tile_n0``, now on ``der_data[80]``, +113.2 ps. The worst setup paths
now lie inside the tiles, ``g_lane[1].u_lane/product_keep[2]`` to
``u_locals/local_value[424]`` at +9.15 to +9.44 ps in each tile. The tile's own recovery read
that path at +11.3 ps, and its sign-off, which drives the clock pins with a
``BUFx4_ASAP7_75t_R``, at +6.5 ps. Flat setup is therefore 0.9 ps under the closure's 10 ps
margin; hold keeps its 5 ps. Each tile's mean ``clk`` arrival lies within 7.1 ps of the
spine's at SS and within 6.8 ps at FF in ``func``.

Hand-off
--------

``make LEVEL=m2l_tile handoff`` and ``make LEVEL=m2l_top handoff`` built both levels' views
from the recovered layouts in ``build/handoff/``. Each stand-alone SDC, read back alone one
corner a session, matched the project's constraints: 2,568 and 2,562 figures for the tile's
``func`` and ``shift``, 2,475 and 2,418 for the top's, none differing by more than 0.005 ps.
