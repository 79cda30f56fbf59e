m2l_top placement, third run
============================

``ring_rst_n`` became a ring-domain input with the ring ports' 4 ns budget, and the tile
was placed again with that SDC (m2l_tile-place-03, the same figures as
m2l_tile-place-02). The top was synthesized again from the new tile view and placed.
This is the placement that the README reports.

Commands and tool lines::

    make top-place top-report top-image THREADS=8
    worst slack max 0.70
    tns max 0.00

=============================  ==================  ==================
figure                         m2l_top-place-02    m2l_top-place-03
=============================  ==================  ==================
SS setup WNS                   +1.3 ps             +0.7 ps
SS setup TNS                   0                   0
FF hold WNS (no repair)        -10.2 ps            -10.2 ps
standard cells                 not counted         48,588
cell area                      not counted         7,049.6 µm²
LVT / RVT / SLVT               not counted         10,665 / 37,868 / 55
global-route overflow          757 (3 iterations)  606 (5 iterations)
=============================  ==================  ==================

The worst ``clk`` path is the seed's product (``digit_b[13]_reg`` to
``product[27]_reg``, +0.7 ps). Hold at FF misses by up to 10.2 ps, at the register
files' inputs (``u_copy3/rd_en_q_reg`` to ``u_copy3/u_macro``), with ideal clocks: the
SRAM clock advance of design review R14 and hold repair come with the clock tree.

The global route after 5 iterations leaves 606 overflows, 433 on M4, 157 on M6 and 16
on M2, in the spine beside ``u_work_odd`` and ``u_copy2`` as in m2l_top-place-02. M7
carries 0.8% of its capacity::

    M2              719986        225055           31.26%             2 /  0 / 16
    M4              693115        172929           24.95%             3 /  0 / 433
    M6              646529        167553           25.92%             3 /  0 / 157
    M7              837147          6321            0.76%             0 /  0 /  0

The engine has 8 x 31,131 + 48,588 = 297,636 placed standard cells, 32% above the
requirements' 225,000 (see ``runs/lanes-decision.rst``). Timing rests on typical-only
SRAM views and placement parasitics, so it is an estimate.
