m2l_top built again from an empty build folder at 1b4f923
=========================================================

The clone that held m2l_top-route-09 was lost, so the top was built again from an empty
``build/`` folder with ``make LEVEL=m2l_top gds spef bumps THREADS=8``, on the tile of
m2l_tile-route-07. Its inputs are those of m2l_top-route-09. The stages took 6,297 s at 8
threads, ``10_route`` (2,168 s) and the cell ECO ``12_eco`` (2,484 s) most of it. Detailed
routing and the ECO's routing ended with no violation and no antenna violation, and the bump
sites came out unchanged.

``signoff run signoff/m2l_top.toml -j 6 --record``, beside the top's recovery, after the
tile's run:

::

    PASS  crossings    9 of 9 items passed, 125 s
    PASS  slack        36 of 36 items passed, 136 s
    PASS  macros       15 of 15 items passed, 506 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  gatesim      24 of 24 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 2323 s
    PASS  drc          3 of 3 items passed, 2508 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS m2l_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout came out as m2l_top-route-09, figure for figure, and ``--record`` left
``runs/signoff.csv`` unchanged. The port registers' figure is sign-off's worst over both clocks,
here ``ring_clk``'s (limit 500 ps); ``clk``'s is 12.6 ps against 50 ps.

==========================  ================  =============================
figure                      m2l_top-route-09  m2l_top-route-10
==========================  ================  =============================
setup at SS (sign-off)      +15.7 ps          +15.7 ps
hold at FF (sign-off)       +9.9 ps           +9.9 ps
power at TT (workload)      208.778 mW        208.778 mW
static IR drop              1.90% (13.3 mV)   1.90% (13.3 mV)
``clk`` skew (sign-off's)   40.9 ps           40.9 ps
port registers' clock, SS   23.6 ps           23.6 ps
``clk`` port registers, SS  not recorded      12.6 ps
wire length                 454,150 um        454,150 um
logic cells, all levels     not recorded      272,071 (8 x 28,563 + 43,567)
==========================  ================  =============================

Own checks
----------

``make own-checks`` on both closed levels passed every check: floorplan, macros, Vt shares,
the clock trees at SS and FF, the four-state reset run, the flush of every chain and the
tile's band. The top's clock tree at SS and FF:

::

    clk       registers  7632   skew 45.5 ps at SS, 25.6 ps at FF
              mean insertion 643.3 ps at SS, 345.7 ps at FF
              latest register 455.1 ps below clk_trunk_root/Y at SS (budget 500 ps)
              SRAM leads 23.4 to 34.6 ps at FF (limit 20 to 40 ps)
    ring_clk  registers    66   skew 29.6 ps at SS, 20.8 ps at FF

The tile's: ``clk`` skew 35.7 ps at SS and 13.4 ps at FF, mean insertion 199.7 ps at SS, the
latest register 221.7 ps below the port (budget 300 ps).

Flat timing
-----------

``scripts/flat_sta.sh`` across the two closed levels (``build/flatsta``) passes:

::

    session   check   wns_ps    tns_ps     failing  unclocked  result
    ss/func   setup   15.7      0.0        0        0          PASS
    ss/shift  setup   472.9     0.0        0        20374      PASS
    ff/func   hold    7.7       0.0        0        0          PASS
    ff/shift  hold    9.9       0.0        0        20374      PASS

The worst path across a tile boundary at SS is the scan input into ``u_tile_s2``, +65.0 ps.

The SRAM views are typical only, so the top's timing, power and IR figures are estimates.
