m2l_top from a clean checkout, with the cell ECO timed on the routed parasitics
===============================================================================

This is the top of ``make signoff THREADS=8`` on a fresh clone, with an empty ``build/``
folder and an empty ``HOME``, beside m2l_tile-route-05. The clone was made at commit 8be4957
and moved forward twice while the run went on, each time before any stage that the move
changed had run:

* at 10:09, to 1c4b233 (the swap stage's margins in ps, and its parasitics read before its
  constraints), while the top was in ``7_cts``;
* at 11:12, to 65f213c (the tile margins of both ECO stages), while the top was in
  ``10_route``.

The second move added settings to ``flow/m2l_top.cfg``, which the running make had already
read, so the run was stopped as the top's ``12_eco`` began (11:14) and ``make signoff
THREADS=8`` was started again in the clone. That second call found the tile and the top's
stages 1 to 11 up to date by their content stamps, ran the tile's sign-off run again, and
built the top from ``12_eco`` on. Stages 1 to 11 of the top came out the same as those of
m2l_top-route-07: the cell ECO read the same arrivals to the tenth of a picosecond.

Sign-off
--------

Both sign-off runs pass, the top's at ``-j 8`` after its flow, the tile's at ``-j 4`` beside it:

::

    PASS  slack        36 of 36 items passed, 133 s
    PASS  clocks       16 of 16 items passed, 363 s
    PASS  routing      6 of 6 items passed, 741 s
    PASS  drc          3 of 3 items passed, 2098 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS m2l_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lock has nothing to compare in a clone. ``runs/signoff.csv`` is the clone's, as both runs
wrote it with ``--record``.

=============================  ==================  ==================  ==================
figure (sign-off)              m2l_top-route-06    m2l_top-route-07    m2l_top-route-08
=============================  ==================  ==================  ==================
SS setup WNS                   +1.7 ps             +10.2 ps            +14.1 ps
FF hold WNS, every mode        +5.3 ps             -6.4 ps             +8.9 ps
clock skew (sign-off's)        not recorded        60.7 ps             36.8 ps
clk port skew (limit 50)       45.8 ps             41.2 ps             15.3 ps
clk latency                    not recorded        603.4 ps            603.9 ps
IR drop, worst rail            1.90%               1.90%               1.90% (13.3 mV)
power at TT (workload)         208.3 mW            208.6 mW            208.6 mW
placed cells                   51,645              52,516              53,426
cell area                      7,438 um2           7,509 um2           7,576 um2
die area (goal 97,000 um2)     94,495 um2          94,495 um2          94,495 um2
=============================  ==================  ==================  ==================

Top timing figures rest on typical-only SRAM views and are estimates.

The ECO stages
--------------

``12_eco`` (3,406 s at 8 threads) read the same arrivals as in m2l_top-eco-02 and made the same
edits: 203 clock delay buffers (two at the taps of columns 0 and 1, one at column 3, the rest on
leaves, tiles and the delay chain split off for ``mom_data_q[50]``), 992 hold buffers under
12 ps at FF, and hold buffers ahead of ``u_tile_n0/scan_in[0]`` (13.8 ps) and
``u_tile_s0/scan_in[0]`` (17.8 ps). It moved 200 pins in the parasitics of 32 routed nets
before timing them, added or resized 1,197 cells, routed all 53,905 nets again from the
stored guides in 51 minutes and ended with 0 routing and 0 antenna violations.
``13_eco_swap`` (127 s) swapped 87 cells on 18 setup paths under 11 ps, or under 27 ps where
the path enters or leaves a tile, and none for hold: after routing no path was under 7 ps of
hold, or 14 ps into a tile. It ended at +14.1 ps of setup and +8.9 ps of hold in its own timing,
the figures that sign-off reads.

Clock (own checks)
------------------

``make LEVEL=m2l_top own-checks`` passes every check: floorplan, macros, Vt shares (SLVT
1.0%, RVT 75.9%), the clock tree at SS and FF, the four-state reset run and the scan flush.

==================================  ==================  ==================
figure                              m2l_top-route-07    m2l_top-route-08
==================================  ==================  ==================
clk skew at SS (budget 50)          67.1 ps             41.1 ps
clk skew at FF (budget 50)          38.8 ps             25.5 ps
mean insertion at SS / FF           641.2 / 345.2 ps    641.7 / 345.5 ps
latest register below the root      460.1 ps            461.5 ps (budget 500)
SRAM leads at FF (20 to 40)         17.9 to 36.0 ps     25.0 to 36.7 ps
port registers from the mean        -45.1 / -24.1 ps    -16.5 / -9.3 ps
(SS / FF, own mean)
ring_clk skew at SS                 19.4 ps             18.1 ps
==================================  ==================  ==================

Mean ``clk`` arrival at SS of each column's free registers: 641.2, 643.4, 639.4 and 636.5 ps
(within 7 ps). The gated branches run from 8.3 ps ahead of to 22.0 ps behind the free
registers of their column; the latest are the four ``u_sequencer/g_record`` branches of
column 0, which set the skew's upper end at 664.4 ps, and the earliest registers are free ones
of column 2 at 623.3 ps.

Worst paths
-----------

The worst 20 setup paths at SS (func) and hold paths at FF (func), by class, from
``scripts/report_clock_branches.tcl``:

* setup: the ``rst_n`` to ``loc_tvalid`` bound (+14.1 ps, a ``set_max_delay`` path that no
  swap changes); the seed's ``digit_b`` to ``product`` and the recurrence's ``delay_x`` to
  ``gather_factor_x`` and ``half_weight`` to ``u_datapath.partial`` (+19.1 to +21.9 ps,
  recurrence loop and seed arithmetic); the port path from ``loc_tready`` into the drain
  merge's ``out_skid_q`` (+21.6 ps on);
* hold: the sequencer's ``g_record[3].value_q`` from ``rec_data_q`` (+8.9 ps, between
  registers of one column); port paths into ``rec_data_q`` and ``mom_data_q`` (+9.2 ps on);
  scan links in the moment feeder and the drain merge (+9.6 ps on).

No class is under the closure's margins in sign-off.

Flat timing
-----------

``scripts/flat_sta.sh``, the last step of ``make signoff``, times both sign-off netlists flat in
``sta`` with each level's SPEF, one corner a session, and passes:

==================================  ==================  ==================  ==================
session                             m2l_top-route-06    m2l_top-eco-02      m2l_top-route-08
==================================  ==================  ==================  ==================
setup at SS, func                   +1.7 ps             +7.1 ps             +14.1 ps
hold at FF, func                    +3.5 ps             +5.1 ps             +7.7 ps
hold at FF, shift                   +3.3 ps             +4.3 ps             +10.1 ps
==================================  ==================  ==================  ==================

The scan inputs into tiles, which set the flat misses of m2l_top-eco-02, now read +12.9 ps
(``scan_in[0]`` into ``u_tile_n0``, shift) and +19.9 ps (``scan_in[4]`` into ``u_tile_s0``) of
hold, and ``scan_in[7]`` into ``u_tile_s3`` no longer sets the setup figure. The tiles' mean
``clk`` arrival lies within 7.1 ps of the spine's at SS in func.

Closure
-------

The skew is within the specification's 50 ps at both corners, the top closes with +14.1 ps of
setup at SS and +8.9 ps of hold at FF in sign-off and +14.1 / +7.7 ps flat, the cell ECO routes
clean, and both levels pass sign-off from a clean checkout with the die-area goals met.
