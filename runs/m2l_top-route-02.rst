m2l_top routed, second run
==========================

The top was built to GDS with the fixes of m2l_top-route-01 and commit b3b2c65
(``make top-gds top-spef THREADS=8``), and run through sign-off (``signoff run
signoff/m2l_top.toml -j 8``). It read the views of the first routed tile
(m2l_tile-route-01), because the final tile was still routing when the top started. The
final tile is 4.75 µm narrower, so this top does not fit it, and it is a first pass only.
Its layout, constraints and clock structure are those of the committed flow.

Clock tree. The trunk reaches the taps at about 415 ps at SS, and each column's spine
registers were balanced with the tiles' registers within 11 ps, at about 616 ps. Each SRAM
is driven 26 to 52 ps ahead of its registers at SS.

Global routing had no overflow, and slack was -0.2 ps with placement parasitics.
Detailed routing converged to no violation in about 50 minutes on 8 threads.

Sign-off, beside the rows still pending from placement:

::

    OPEN  slack  fail hold/func/FF: -0.001507 ns (at least 0), mom_tdata[62] to mom_data_q[62]_reg/D;
                 6 of 17808 endpoints miss, by 0.005132 ns in all
    OPEN  clocks fail slew/func/TT: 139.37 ps (at most 60), ring_in_data_q[3]_reg/CLK; 44 of 7691 pins over
    OPEN  ir     fail drop/VDD: 3.9944 % (at most 2), 28 mV at u_derivative_unit/u_copy2/u_macro
    OPEN  crossings  fail reset/rst_n: rst_n reaches u_tile_n0.rst_n, which is no flip-flop, ... and 156 more
                     fail unlisted/func: 10 crossings with no [[crossing]] entry: u_ring_node.access_write_reg
                     (ring_clk) to u_top_registers.hold_reg (clk), ...

Setup is met in both modes at every corner, by 5.8 ps at SS. Drc has no marker beyond the
stock blocks' rules, and lvs, routing, equiv, rtl, gatesim and mutants pass. The misses,
and what they need:

* Hold at FF misses by 1.5 ps at six ``mom_tdata`` input registers. The flow repairs hold
  with 10 ps of margin at the tile but 5 ps at the top.
* 44 ``ring_clk`` pins of the ring input registers see 139 ps of slew at TT. The ring
  tree reaches them near the west edge with too few buffers.
* The IR drop peaks at the register files, each counted at 3 mW, whose current enters
  through their M4 pins and the M5 straps above them.
* Of the 159 reset items, 8 are the tiles' ``rst_n`` pins, which each tile synchronizes
  itself, and 145 are drain-merge registers that see the raw ``rst_n`` through the
  ``loc_tvalid`` port gate. The first kind and the ring's write into ``HOLD`` are now listed;
  the second needs an RTL change.

The project's own checks on this top: floorplan (channels 4.32 µm, spine 58.3 µm), macros,
Vt shares (SLVT 0.6%, RVT 75.9%) and the four-state reset run passed. The flush passed on
all 9 chains with the tiles modelled from the chain file, and failed on chains 0 to 7 with
the tiles simulated from the first routed tile's netlist, whose chain 0 is 24 flops longer
than the chain file's. The clock-tree check could not read the SPEF of the SRAM clock nets,
whose names held slashes; the flow now names them without. Flat timing was not run,
because this top and the final tile do not form a matching pair.

=============================  ==================
figure                         m2l_top-route-02
=============================  ==================
SS setup WNS                   +5.8 ps (func)
FF hold WNS                    -1.5 ps (6 endpoints)
clock latency / skew           591 ps / 103 ps
standard cells (placed)        51,443
utilization (cells and macros) 78.4%
router violations              0
drc markers beyond stock       0 (104,816 stock markers)
power at TT (workload)         92.0 mW
IR drop, VDD                   3.99%
sign-off                       FAIL: open crossings, ir, slack, clocks,
                               levels, record
=============================  ==================

Timing rests on typical-only SRAM views, so every top timing figure is an estimate.
