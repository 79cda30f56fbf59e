m2l_top routed, from a clean checkout
=====================================

This is the top of ``make signoff THREADS=8`` on a fresh clone, built with the views of
the tile that the same run rebuilt (m2l_tile-route-03). The top was built from synthesis
at commit 9d12e3d. Its sign-off run (``signoff run signoff/m2l_top.toml -j 8 --record``)
read the pending list of commit e303d08, and the own checks and flat timing followed.

Changes from the scout run m2l_top-route-03 (commit 9d12e3d): the moment and record beats
count from the registered ready, distant groups of a ``ring_clk`` leaf get repeaters of
their own, M7 straps every 5.4 µm, the M8 and M9 mesh every 7.2 µm, and each bump feeds
every strap of its rail under its pad (VDD 336 and VSS 300 source points).

Global routing had no overflow, with M6 at 16.3% and M7 at 0.3%, and -1.4 ps of setup
slack after repair. Detailed routing converged to no violation in 51 minutes.

::

    FAIL  slack   fail hold/func/FF: -0.000397 ns (at least 0),
                  u_derivative_unit/u_recurrence/u_params.coords[1][43]_reg/QN to
                  u_derivative_unit/u_recurrence/u_operands.delay_z[11]_reg/D;
                  1 of 17808 endpoints miss, by 0.000397 ns in all
                  (the same in shift)
    FAIL  clocks  fail port_skew/func/SS/clk: 0.052119 ns (at most 0.05),
                  mom_data_q[50]_reg/CLK at 0.5118, mean 0.5639; 1 of 289 port registers over
    SIGNOFF FAIL m2l_top (not signed off): 26 passed; failed: slack, clocks

Crossings, IR, drc (no marker beyond the stock blocks' rules), lvs, routing, levels,
equiv, rtl, gatesim, mutants (90%) and coverage (99.9% of lines, 99.7% of branches) passed.
The run says FAIL and not OPEN because the two misses had no row in the pending list when
it started. With both listed (commit 13bb2ae), the same layout was run through sign-off
once more (``--out build/signoff/m2l_top_open -j 6``), and that run ended
``SIGNOFF OPEN m2l_top (not signed off): 27 passed; open: slack, clocks``, with the record
check matching every figure that the first run had written.

The own checks (``make LEVEL=m2l_top own-checks``): floorplan, macros, Vt shares (SLVT
0.7%, RVT 75.8%), the four-state reset run and the flush of all 9 chains, with every tile
simulated from its netlist, passed. The clock-tree check failed at SS, with 100.7 ps of
``clk`` skew and 248.2 ps of ``ring_clk`` skew over the registers against 60 ps, and at
FF. Flat timing (``scripts/flat_sta.sh``) met setup at SS (+0.9 ps) and missed hold at FF
by 25.5 ps at 13 endpoints, the top's ring input registers, whose ``ring_clk`` comes about
56 ps after the mean of all ring registers, which the tiles' 400 dominate.

The IR run loaded each tile with its own run's 14.5 mW and each SRAM with 3 mW, and fed
the grid at the bump sites of ``signoff/m2l_top.bumps.toml``. It read 1.51% on VDD and
1.90% on VSS (13.3 mV at ``u_tile_s2``), against 2%.

The two misses are small enough for an ECO on the routed database: a delay cell on the
one hold path, and a later leaf for the one early port register. That stage is not
written yet.

=============================  ==================  ==================
figure                         m2l_top-route-03    m2l_top-route-04
=============================  ==================  ==================
SS setup WNS, func             +1.9 ps             +0.9 ps
FF hold WNS                    +1.4 ps             -0.4 ps (1 endpoint)
clk port skew at SS            not run             52.1 ps (limit 50)
IR drop, VDD / VSS             2.88% / 3.85%       1.51% / 1.90%
power at TT (workload)         not run             208.2 mW, tiles included
placed cells / logic cells     not run             51,698 / 43,571
cells of every level           not run             272,075
utilization                    not run             78.8%
router violations              0                   0
drc markers beyond stock       not run             0
sign-off                       stopped             FAIL, then OPEN: slack, clocks
=============================  ==================  ==================

Timing rests on typical-only SRAM views, so every top timing figure is an estimate, and
so are power and IR drop, which count each SRAM at the specification's 3 mW.
