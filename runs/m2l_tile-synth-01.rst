m2l_tile first synthesis
========================

The first synthesis of the tile RTL (LANES = 4) gives 32,164 cells and 4,098 um2 of cell area
before the scan swap, against the estimate of 26,000 cells. Every unit module keeps
its hierarchy, so that the counts below are per unit and the floorplan can address the units by
name. ABC maps for delay at SS with an 800 ps target, without the stock adder map, and with the
booth pass on the multipliers.

Command and tool lines::

    make tile-synth
    [m2l_tile] 1_synth: done in 79 s
    Chip area for top module '\m2l_tile': 4097.854800

Cells by unit
-------------

==================================  ========  ========  ============================
unit                                cells     budget    instance
==================================  ========  ========  ============================
lanes (four)                        19,448    13,000    ``g_lane[0..3].u_lane``
locals                              5,982     2,600     ``u_locals``
moment banks                        2,894     1,200     ``u_moments``
drain                               2,811     1,400     ``u_drain``
inputs and schedule                 485       600       ``u_schedule`` and the tile's own
ring node and registers             544       600       ``u_node``, ``u_registers``, ``u_clk_port``
total                               32,164    26,000
==================================  ========  ========  ============================

Each lane has 4,862 cells. The lane forms four 12 x 12 partial products in one stage and sums
them in the next, so it holds four multipliers and a four-input 48-bit adder instead of one
24 x 24 multiplier. The locals take 5,982 cells for 20 accumulators of 64 bits: 1,280 flops,
one 64-bit adder per lane and the 64-bit selects in front of them. The tile has 3,501 flops.

Vt mix
------

With all three Vt libraries offered to ABC, the same RTL mapped to 13,214 SLVT cells (41%),
above the 32% cap, because ABC picks SLVT wherever it is faster. ABC now maps with LVT and RVT
only (``SYNTH_ABC_VTS``), which gave 14,868 LVT and 17,296 RVT cells and no SLVT. Placement
repair may still use SLVT where a path needs it.

==========================  =========  =========  =========
ABC libraries               LVT        RVT        SLVT
==========================  =========  =========  =========
LVT, RVT, SLVT              6,468      12,478     13,214
LVT, RVT                    14,868     17,296     0
==========================  =========  =========  =========

Consequences
------------

The floorplan sizes the core from the scan netlist (4,353 um2 with every flop as SDFHx1) at
58%, which gives a die of 126.144 x 62.640 um instead of the 100 x 50 um of the estimate. The
top then needs about 521 x 178 um for its two rows of four tiles and a 48.6 um spine. The
RTL was still changing while this ran, so the counts hold for the working tree of this run only.
