m2l_top Vt recovery on the closed top of m2l_top-route-09
=========================================================

``make LEVEL=m2l_top vt THREADS=6`` on the rebuilt closed top (m2l_top-route-09) with the
recovered tile of m2l_tile-vt-02, and the recovery script and margins of m2l_top-vt-02.

::

    swaps 8398 (8179 LVT to RVT, 219 SLVT to LVT), batches 124, undone 41
    setup SS (ps)                 15.68 closed, 11.01 recovered
    hold FF (ps)                   9.91 closed,  9.73 recovered
    top's own cells, SS (uW)     228.40 closed, 155.35 recovered

``signoff run signoff/m2l_top_vt.toml -j 8 --record`` ended ``SIGNOFF PASS m2l_top_vt: 30
passed``, with the power goal set to the closed top's figure of m2l_top-route-09.

=======================  =============  =============
figure (sign-off)        m2l_top-vt-02  m2l_top-vt-03
=======================  =============  =============
setup at SS              +11.0 ps       +11.0 ps
hold at FF               +8.9 ps        +9.7 ps
power at TT (workload)   206.292 mW     206.458 mW
power goal (closed top)  208.615 mW     208.778 mW
=======================  =============  =============

``make LEVEL=m2l_top vt-checks`` passed 5 of 5, and the own checks on the recovered top
passed. Flat timing across the two recovered levels was not run on this build; the
clone was lost before it. The later run m2l_top-vt-04 rebuilt the levels and ran it.
The SRAM views are typical only, so the top's figures are estimates.
