m2l_tile from a clean checkout, for m2l_top-route-08
====================================================

This is the tile of the ``make signoff THREADS=8`` run of m2l_top-route-08, on a fresh clone
with an empty ``build/`` folder and an empty ``HOME``. That record says how the clone moved
from commit 8be4957 to 65f213c while the run went on; no move changed a file that the tile's
flow or its sign-off run reads, and the tile was built once, at 8be4957. Its sign-off run went
twice, beside the top's flow at ``-j 4``, because the run was started again for the top's ECO
settings. Both ended the same:

::

    PASS  coverage     3 of 3 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 2276 s
    figures: ... die_area_um2=7604 ... power_mw=14.528 ... setup_slack_ns=0.02076 hold_slack_ns=0.006975 ...
    SIGNOFF PASS m2l_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The tile's flow is unchanged since m2l_tile-route-03, and every figure came out as in
m2l_tile-route-04: +20.8 ps of setup at SS, +7.0 ps of hold in every mode, 14.5 mW at TT,
7,604 um2 of die against the goal of 7,800. The flow's stages took 3,864 s in all, 10_route
most of it.

Every own check passed (``make LEVEL=m2l_tile own-checks``): floorplan (tile utilization
59.6%, 58.9% under the band), macros, Vt shares (SLVT 0.55%, RVT 63.9%), the M6 band, the
clock tree at SS and FF (35.7 ps of skew at SS and 13.4 ps at FF, 199.7 ps mean insertion at SS, the latest register 221.7 ps below
the ``clk`` port against 300 ps), the four-state reset run and the flush of both chains.
