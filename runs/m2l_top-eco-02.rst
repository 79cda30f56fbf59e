Cell ECO timed on the moved pins' parasitics
============================================

This run tried the cell ECO of commit 8be4957 on the routed top of m2l_top-route-07 (its
``11_final``, in the same working copy, with the tile of m2l_tile-route-04), before a build
from a clean checkout. ``12_eco`` ran at 6 threads, ``13_eco_swap`` at 6 in the form of that
commit, and then again, in a scratch folder, in the form of commit 1c4b233. The sign-off run
(``signoff run signoff/m2l_top.toml -j 6`` in the working copy) judged the first form:

::

    PASS  slack        36 of 36 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 688 s
    PASS  routing      6 of 6 items passed, 952 s
    PASS  drc          3 of 3 items passed, 3389 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS m2l_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What changed against m2l_top-route-07
-------------------------------------

* The delay buffers' first cell takes the node of the pin that it replaced in the routed
  net's SPEF (``flow/spef_rename.py``; 200 pins in 32 nets here), and the new clock nets get
  the clock wire's capacitance for their half perimeter, before hold repair. Timed with the
  buffer's input on its driver, the scan link ``u_work_odd/rd_data[16]`` to ``rd_data[6]/SI``
  read +13.2 ps at FF before repair, and routed to -6.4 ps in m2l_top-route-07. With the
  moved node it read +1.2 ps: the tap buffer of column 3 now sees the 9.6 ps of wire and the
  slew that ``clk_tap3`` saw. The rest of the difference, about 7 ps, is a clock net that the
  router wired shorter. The script stops with an error on a move whose net is not in the
  SPEF, or whose pin has no node in the net; both were tried on this layout's SPEF.
* Registers on a leaf net that also clocks buffers get a delay chain split off the net. The
  one such net, ``clknet_3_0__leaf_clk_spine0_net`` with ``mom_data_q[50]``, got two delay
  buffers.
* Each SRAM is delayed until its clock leads the target by 50 ps at SS; none needed a
  buffer on this layout.
* Hold buffers go in under 12 ps at FF (was 7), up to 2% of the cells (was 1%).

ECO figures
-----------

=======================================  ==========================================
figure                                   m2l_top-eco-02
=======================================  ==========================================
clock delay buffers                      203 (2 at taps 0 and 1, 1 at tap 3, the rest
                                         on leaves, tiles and the split chain)
endpoints under 12 ps of hold at FF      958, of which the worst at -4.5 ps
hold buffers                             992
cells added or resized                   1,195
nets routed again                        53,903
detailed routing                         0 violations after 69 minutes at 6 threads
antenna violations                       0
stage time                               4,582 s
=======================================  ==========================================

Clock (own checks)
------------------

``scripts/check_clock_tree.tcl`` passes at both corners:

==================================  ==================  ==================
figure                              m2l_top-route-07    m2l_top-eco-02
==================================  ==================  ==================
clk skew at SS                      67.1 ps             40.0 ps
clk skew at FF                      38.8 ps             25.2 ps
mean insertion at SS / FF           641.2 / 345.2 ps    641.0 / 345.1 ps
latest register below the root      460.1 ps            461.3 ps (budget 500)
SRAM leads at FF                    17.9 to 36.0 ps     25.2 to 36.9 ps (20 to 40)
port registers from the mean, SS    -45.1 ps            -15.6 ps
==================================  ==================  ==================

At SS the registers span 623.0 to 663.0 ps. The earliest are free registers of column 2
(623.0 ps); the latest are the four gated branches of ``u_sequencer/g_record``, 18.6 to
21.8 ps behind the free registers of column 0, which no delay can bring forward.

Timing
------

==================================  ==================  ==================  ==================
figure                              route-07 (sign-off) eco-02 (sign-off)   eco-02, swap of 1c4b233
                                                                            (flow timing)
==================================  ==================  ==================  ==================
worst setup at SS                   +10.2 ps            +8.3 ps             +13.6 ps
worst hold at FF                    -6.4 ps             +9.1 ps             +9.0 ps
clock skew (sign-off's)             60.7 ps             35.7 ps             not signed off
clk port skew                       41.2 ps             15.1 ps             not signed off
clk latency                         603.4 ps            603.2 ps            not signed off
IR drop, worst rail                 1.90%               1.90%               not signed off
power at TT (workload)              208.6 mW            208.6 mW            not signed off
placed cells                        52,516              53,424              not signed off
==================================  ==================  ==================  ==================

The swap stage of 8be4957 passed its margins to ``find_timing_paths`` in seconds, which takes
the session's unit, ps. It therefore listed only paths under 0 ps, swapped 42 cells on three
of them, and left ``u_operands.delay_z[3]`` to ``gather_factor_z[21]`` at +8.3 ps. The same
stage read the worst hold as +0.1 ps, on the port paths into ``rec_data_q`` and
``mom_data_q``, where sign-off reads +9.1 ps. It read its constraints before the parasitics,
so the constraints' port budgets counted from a register that was nearest the mean clock
arrival without wires. Sign-off reads the parasitics first. With both fixed (1c4b233), the
stage swaps 49 cells on five setup paths and none for hold, and ends at +13.6 ps of setup
(the ``rst_n`` to ``loc_tvalid`` bound, which no swap changes; the worst path of the
``clk`` group is then ``u_drain_merge/out_skid_q[5]`` at +19.4 ps) and +9.0 ps of hold.

Worst paths after the swap of 8be4957: at SS, recurrence and seed arithmetic
(``gather_factor_z``, ``u_datapath.partial``, ``product``) and the drain merge's
``group_flags_q`` from ``u_tile_s0/drn_valid``, from +8.3 ps; at FF, the sequencer's
``g_record[3].value_q`` from ``rec_data_q`` (+9.1 ps) and scan links in the drain merge
(+9.3 ps on).

Flat timing
-----------

``scripts/flat_sta.sh`` on this top's sign-off netlist and SPEF, with the tile's sign-off run
of m2l_tile-route-04 at the current limits, passes its own check (no path under 0 ps) but
misses the closure's margins on two scan inputs into tiles:

==================================  ==================  ===============================
session                             swap of 8be4957     swap of 1c4b233 with the tile
                                    (signed off)        margins (not signed off)
==================================  ==================  ===============================
setup at SS, func                   +7.1 ps             +13.6 ps
hold at FF, func                    +5.1 ps             +5.1 ps
hold at FF, shift                   +4.3 ps             +4.3 ps
==================================  ==================  ===============================

Both misses sit on paths into a tile: ``scan_in[7]`` to ``u_tile_s3`` reads +23.3 ps at SS in
the top alone and +7.1 ps flat, and ``scan_in[0]`` to ``u_tile_n0`` reads +10.8 ps at FF alone
and +4.3 ps flat. The tile's timing view holds the tile's own clock and data delays as fixed
arcs, which the top's on-chip variation (5% on cells and wires) does not derate; flat timing
derates them. The swap stage now adds 16 ps to its setup margin and 7 ps to its hold margin on
paths into and out of tiles, which took the setup path to +37.3 ps flat. The hold path has one
cell, the input buffer, already at its slowest flavor, so ``12_eco`` now puts a hold buffer
ahead of each tile pin under 19 ps at FF (12 + 7). Tried on this layout before routing, it
buffered ``u_tile_n0/scan_in[0]`` (13.8 to 24.5 ps) and ``u_tile_s0/scan_in[0]`` (17.8 to
28.1 ps). That form was not routed here; m2l_top-route-08 routes it.

Not run on this layout: the four-state reset run and the scan flush. The clean-checkout build
that decides the closure is m2l_top-route-08.
