m2l_tile routed again, from a clean checkout at 986f6dc
=======================================================

This is the tile of ``make signoff THREADS=8`` on a fresh clone at commit 986f6dc, with an
empty ``build/`` folder. The run was not interrupted and the clone was not moved to another
commit. The tile's sign-off run used ``-j 4`` beside the top's flow.

The tile's flow is unchanged since m2l_tile-route-03, and the layout and every sign-off
figure came out the same at 8 threads as they did there at 6:

=============================  ==================  ==================
figure                         m2l_tile-route-03   m2l_tile-route-04
=============================  ==================  ==================
threads                        6                   8
SS setup WNS                   +20.8 ps            +20.8 ps
hold WNS, every mode           +7.0 ps             +7.0 ps
IR drop, VDD                   0.84% (5.9 mV)      0.84% (5.9 mV)
power at TT (workload)         14.5 mW             14.5 mW
placed cells, final            31,505              31,505
router violations              0                   0
sign-off                       PASS                PASS
=============================  ==================  ==================

::

    PASS  coverage     3 of 3 items passed, 1140 s
    PASS  mutants      2 of 2 items passed, 1837 s
    figures: ... setup_slack_ns=0.02076 hold_slack_ns=0.006975 timed_endpoints=14142 ...
    SIGNOFF PASS m2l_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Lock was not applicable, because the clone has no locked limits beside it to compare.
Coverage reached 99.2% of lines and 98.3% of branches, and mutants 86.7% of all and 85% of
control faults. Every own check passed (``make LEVEL=m2l_tile own-checks``): floorplan,
utilization under the band 58.9%, macros, Vt shares (SLVT 0.55%, RVT 63.9%), the M6 band,
the clock tree (35.7 ps of skew at SS and 13.4 ps at FF, 199.7 ps mean insertion at SS),
the four-state reset run and the flush of both chains. ``runs/signoff.csv`` did not change.
