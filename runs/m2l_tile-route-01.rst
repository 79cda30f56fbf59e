m2l_tile routed, first run
==========================

The tile was carried from placement through scan stitching, the clock tree, repair,
global and detailed routing, fill and GDS (``make tile-gds tile-views THREADS=8``, commit
cf5320b), and then through a whole sign-off run (``signoff run signoff/m2l_tile.toml
-j 6``). Detailed routing took 36 minutes and ended with no violation.

The sign-off run left four checks open beyond the rows that were still pending from
placement:

::

    OPEN  ir     fail drop/VDD: 2.8924 % (at most 1), 20.2 mV at clkbuf_leaf_103_clk_regs (69.606, 1.89)
    OPEN  slack  fail setup/func/SS: -0.019542 ns (at least 0), drn_ready to u_drain/drn_local[4]_reg/D;
                 26 of 7039 endpoints miss, by 0.1943 ns in all
                 fail hold/shift/SS: -0.015957 ns (at least 0), rst_n to u_clk_reset.stage1_reg/D
    OPEN  rtl    fail registers: 4 of 3465 registers' next states differ from the RTL:
                 g_lane[0].u_lane.product_enable, ...
    OPEN  crossings  fail unlisted/func: 74 crossings with no [[crossing]] entry

Drc (no marker beyond the stock blocks' rules), lvs, routing, antenna, grid, placement,
power, clocks, electrical, equiv and gatesim passed.

Causes and fixes
----------------

IR drop. The worst cells sit at the spine edge, inside the band that has no tile M6.
Their current comes down the M5 straps from the first M6 strap, 21 µm away, and the
0.12 µm straps at a 5.4 µm pitch drop about 20 mV over that length. The M5 straps are
now 0.312 µm wide at a 2.7 µm pitch, about five times the conductance
(``PDN_M5_WIDTH``, ``PDN_M5_PITCH``).

rtl. ``product_enable`` has eight bits a lane, and only slots 0 to 4 are used, so
synthesis removed bits 5 to 7, which have no load. The RTL now drives them to 0, and the
bench passes all 12 runs unchanged.

Shift hold. In ``shift`` the raw ``rst_n`` was timed as a ``clk`` input into the
synchronizer's first stage. The tester holds ``rst_n`` high while it shifts, so the
``shift`` constraints now hold it at 1 by case analysis.

Crossings. The ring's handshake (``req`` and ``ack`` through ``m2l_sync``) and the two
held buses were not listed. They are now ``[[crossing]]`` entries at both levels.

Setup at SS. ``drn_ready`` arrives 600 ps into the cycle (its port budget) and selects
the drain's output word. The flow met it at global route (+0.1 ps), and extraction
lost 20 ps. This is left for a scripted ECO on the routed database.

=============================  =====================
figure                         m2l_tile-route-01
=============================  =====================
SS setup WNS, func             -19.5 ps (26 endpoints)
FF hold WNS, func              +1.1 ps
hold, shift                    -16.7 ps (TT)
clock latency / skew at SS     226 ps / 32 ps
standard cells (placed)        32,529
utilization                    59.6%
router violations              0
drc markers beyond stock       0 (10,421 stock markers)
power at TT (workload)         14.8 mW
IR drop                        2.89% VDD, 2.80% VSS
=============================  =====================

Timing rests on extracted parasitics and the kit's Liberty; the tile has no SRAM.
