m2l_top Vt recovery on the closed top of m2l_top-route-10
=========================================================

``make LEVEL=m2l_top vt THREADS=8`` on the closed top of m2l_top-route-10, with the recovered
tile of m2l_tile-vt-03, beside the closed top's sign-off run, at 1b4f923. The script and
margins are those of m2l_top-vt-02. The sign-off run, the recovery's checks, the leakage
reports, the own checks, flat timing and the hand-off views of both recovered levels ran
after it in the same clone. This is the build that the README and the integration notes
describe.

The recovery
------------

``eco/vt_recover.tcl`` (1,170 s at 8 threads) came out as m2l_top-vt-03 at 6 threads, swap
for swap:

::

    figure                       closed    recovered
    setup SS (ps)                 15.68        11.01
    hold FF (ps)                   9.91         9.73
    cells, SS (uW)               228.40       155.35
    logic cells                   52905        52905
    SLVT share                    0.81%        0.39%
    LVT share                    22.97%        7.92%
    RVT share                    76.23%       91.69%
    max slew violations              20           20
    swaps 8398 (8179 LVT to RVT, 219 SLVT to LVT)
    batches 124, undone 41
    candidates 9514, refused 1329 on their own paths and 6 elsewhere

Leakage of the logic cells (``make vt-leakage`` at each level, tiles and SRAMs left out of
the top's figure):

=======================  ==============  ==============  ==========
figure                   closed          recovered       change
=======================  ==============  ==============  ==========
top, leakage at TT       23.41 uW        14.66 uW        -37%
top, leakage at SS       228.45 uW       155.38 uW       -32%
tile, leakage at TT      15.80 uW        9.69 uW         -39%
tile, leakage at SS      156.51 uW       101.14 uW       -35%
=======================  ==============  ==============  ==========

With its eight tiles the engine's logic cells leak 92.2 uW at TT and 964.5 uW at SS,
against 149.8 and 1,480.5 uW closed (-38% and -35%).

Sign-off
--------

``signoff run signoff/m2l_top_vt.toml -j 8 --record``, after the tile's run:

::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  frozen       24 of 24 items passed, 224 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  ir           2 of 2 items passed, 752 s
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS m2l_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check finds no change to ports, logic, clock tree, placement, pins, pin order,
outline or any layer from M1 to M9. ``--record`` left ``runs/signoff.csv`` unchanged, so
every sign-off figure is that of m2l_top-vt-03.

=============================  ==================  ==================
figure (sign-off)              m2l_top-route-10    m2l_top-vt-04
=============================  ==================  ==================
SS setup WNS                   +15.7 ps            +11.0 ps
FF hold WNS, every mode        +9.9 ps             +9.7 ps
``clk`` skew (sign-off's)      40.9 ps             40.9 ps
``clk`` port registers, SS     12.6 ps             12.6 ps
``clk`` latency, SS            605.4 ps            605.4 ps
IR drop, worst rail            1.90% (13.3 mV)     1.87% (13.1 mV)
power at TT (workload)         208.778 mW          206.458 mW
leakage at TT (workload)       1.188 mW            1.178 mW
=============================  ==================  ==================

The IR run loads each tile with the recovered tile's 14.28 mW. Sign-off's leakage figure
includes the SRAMs. The top's figures rest on typical-only SRAM views and are estimates.

Own checks
----------

``make LEVEL=m2l_tile vt-checks`` and ``make LEVEL=m2l_top vt-checks`` pass 5 of 5 each: the
Vt mix and, in both modes, no endpoint that met setup at SS or hold at FF in the closed level
misses it now. At the top, ``func`` setup went from 15.68 to 11.01 ps, ``shift`` setup from
472.87 to 441.62 ps, and hold from 9.91 to 9.73 ps in both modes; no endpoint lost more than
1.17 ps of hold.

``make own-checks`` on both recovered levels (the top with the recovered tile's views and
netlist) passes every check: floorplan, macros, Vt mix, the clock trees at SS and FF, the
four-state reset run, the scan flush through all nine chains, and the tile's band. The clock
figures are those of the closed levels: the top's ``clk`` skew 45.5 ps at SS and 25.6 ps at
FF, mean insertion 643.3 and 345.7 ps, the latest register 455.1 ps below the trunk root;
``ring_clk`` skew 29.6 and 20.8 ps, mean arrival 472.3 and 259.9 ps. The tile's ``clk`` skew
35.7 and 13.4 ps, mean insertion 199.7 ps at SS.

Flat timing
-----------

``scripts/flat_sta.sh`` across the two recovered levels (``build/flatsta_vt``) passes:

::

    session   check   wns_ps    tns_ps     failing  unclocked  result
    ss/func   setup   9.2       0.0        0        0          PASS
    ss/shift  setup   441.6     0.0        0        20374      PASS
    ff/func   hold    7.7       0.0        0        0          PASS
    ff/shift  hold    9.7       0.0        0        20374      PASS

The worst setup paths lie inside the tiles, ``g_lane[1].u_lane/product_keep[2]`` to
``u_locals/local_value[424]``, at +9.17 to +9.45 ps in each tile, as in m2l_top-vt-02. Flat
setup is therefore 0.8 ps under the closure's 10 ps margin; hold keeps its 5 ps.

Hand-off
--------

``make LEVEL=m2l_tile handoff`` and ``make LEVEL=m2l_top handoff`` built both levels' views
in ``build/handoff/``. Each stand-alone SDC, read back alone one corner a session, matched the
project's constraints: 2,568 and 2,562 figures for the tile's ``func`` and ``shift``, 2,475
and 2,418 for the top's, none differing by more than 0.005 ps.
