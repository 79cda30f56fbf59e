m2l_tile routed, from a clean checkout
======================================

This is the tile of ``make signoff`` on a fresh clone of the repository, with an empty
``build/`` folder and an empty ``HOME``. The tile's inputs are those of m2l_tile-route-02,
so the rebuild tests that the committed files alone make the passing tile. The tile's
flow ran with ``THREADS=6`` and its sign-off run with ``-j 4``, beside the top's flow.

The make run was started at commit f3b1e28. The clone was brought forward to later
commits while the top's stages were still to come, and the run was restarted twice: once
after it had been stopped by mistake in the top's clock tree, and once at 9d12e3d, whose
RTL change rebuilt the top from synthesis. Each restart kept the tile's stages, whose
inputs had not changed, and the tile's sign-off run was made again in full after the
last one. After 9d12e3d only the pending list and run records changed.

The layout came out the same as m2l_tile-route-02, and so did every sign-off figure:

=============================  ==================  ==================
figure                         m2l_tile-route-02   m2l_tile-route-03
=============================  ==================  ==================
threads                        8                   6
SS setup WNS                   +20.8 ps            +20.8 ps
hold WNS, every mode           +7.0 ps             +7.0 ps
IR drop, VDD                   0.84% (5.9 mV)      0.84% (5.9 mV)
power at TT (workload)         14.5 mW             14.5 mW
clock latency / skew           211 / 30 ps         211 / 30 ps
placed cells, final            31,505              31,505
utilization, final             59.9%               59.9%
router violations              0                   0
drc markers beyond stock       0                   0
sign-off                       PASS                PASS
=============================  ==================  ==================

The run ended ``SIGNOFF PASS m2l_tile: 25 passed``. Lock was not applicable, because the
clone has no locked limits beside it to compare.
Mutants reached 86.7%, and coverage 99.2% of lines and 98.3% of branches.
