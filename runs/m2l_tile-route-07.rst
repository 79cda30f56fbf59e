m2l_tile built again from an empty build folder at 1b4f923
==========================================================

The clone that held m2l_tile-route-06 and its recovery was lost, so the tile was built
again from an empty ``build/`` folder with ``make LEVEL=m2l_tile gds spef views THREADS=8``.
Its inputs are those of m2l_tile-route-06; commits since then changed only documents, run
records and a comment of the case generator. The stages took 2,464 s at 8 threads,
``10_route`` 1,748 s of it, and detailed routing ended with no violation.

``signoff run signoff/m2l_tile.toml -j 4 --record``, beside the top's flow:

::

    PASS  slack        30 of 30 items passed, 241 s
    PASS  bench        16 of 16 items passed, 449 s
    PASS  power        4 of 4 items passed, 710 s
    PASS  ir           2 of 2 items passed, 802 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1522 s
    SIGNOFF PASS m2l_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The layout came out as m2l_tile-route-06, figure for figure, and ``--record`` left
``runs/signoff.csv`` unchanged:

=========================  =================  =================
figure (sign-off)          m2l_tile-route-06  m2l_tile-route-07
=========================  =================  =================
setup at SS                +20.8 ps           +20.8 ps
hold at FF                 +7.0 ps            +7.0 ps
power at TT (workload)     14.554 mW          14.554 mW
wire length                154,962 um         154,962 um
logic cells (sign-off's)   28,563             28,563
static IR drop             not recorded       0.85% (5.92 mV)
``clk`` skew (sign-off's)  not recorded       30.0 ps
=========================  =================  =================

The own checks of the closed tile are in m2l_top-route-10.
