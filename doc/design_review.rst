==========================
Columnar-M2L design review
==========================

The design was reviewed before the RTL was written, by working concrete cases through
it and recomputing its budgets. Only faults shown with a failing case were kept. Every
finding is fixed in the design unless its row gives the reason for no change. Rows R16
to R19 come from a second review, and each of them held for the design as first
written.

Each row names what covers it: testbench runs from ``design.json``, unit tests under
``tests/unit``, RTL assertions by file, the reference model's float64 check
(``model/check_float.py``), and flow and sign-off runs. Flow and sign-off runs marked
"not run yet" are planned and have no result.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A recurrence with one weight per order yields D(k)/k!, whose contraction needs
       a weight C(k + m, k) per product that no scaling of moments and locals can fold.
       Every mixed term of order 1 and above would be wrong, and a model written from
       the same design would agree.
     - The copies hold plain derivatives, with terms weighted by k_i x_i and
       k_i (k_i - 1), and each order's binary point covers the k! spread.
     - Float64 check. Every testbench run compares every local bit for bit.
   * - R2
     - serious
     - A "none" slot on a list's last interaction leaves that tile without a last
       product, so it never drains and the next list waits for ever.
     - "None" feeds 20 zero moments, and every tile runs, accumulates and drains in
       every window.
     - ``none_slots`` run
   * - R3
     - serious
     - Holding the next list until every tile has drained costs about 80 cycles a list
       end, and the throughput figure left list ends out.
     - Locals leave in the order they finish and the next list starts at once. A valid
       cycle is withheld only while a local it would overwrite is still in a tile.
       Column buffers let the late tiles hand over a group early. The figure counts
       list ends.
     - ``workload`` run (100.00 cycles an interaction), ``holdoff`` run,
       ``m2l_tile_drain.sv`` assertion
   * - R4
     - serious
     - With the older offset issuing first, a 10-cycle loop gives a window every 101
       cycles. A loop counted to the write edge is one cycle longer than the
       dependency it allows.
     - The younger offset has issue priority. The loop is counted from operand read
       sample to dependent read sample.
     - ``workload`` run, ``run_derivative_unit.sh``, assertions in
       ``m2l_recurrence_issue.sv`` and ``m2l_recurrence_datapath.sv``
   * - R5
     - serious
     - Three lanes give 134-cycle windows, which a goal of 100 rejects, and a fourth
       copy would serve no lane.
     - LANES is 4, the goal is 100, and there is one copy per lane.
     - ``workload`` run, which fails above 100 cycles an interaction. The first
       synthesis at both lane counts (``runs/lanes-decision.rst``)
   * - R6
     - serious
     - A ring write to a ``clk``-domain register during a compute reset alone is lost
       or lands after the release. A toggle handshake repeats the last write when one
       half is reset.
     - Four-phase level handshakes whose idle state is the reset state of both halves.
       Accesses to ``clk``-domain registers during ``rst_n`` come back not taken.
     - ``reset_compute``, ``reset_ring`` and ``ring`` runs. Sign-off crossings check,
       passed at both levels (m2l_tile-route-03, m2l_top-route-05)
   * - R7
     - serious
     - ``rst_n`` falls while ``mom_tvalid`` is high, and the registered ``mom_tready``
       stays high for one more edge, so the source counts a word that the engine
       drops. ``rec_ready`` and ``loc_tvalid`` fail the same way.
     - The three outputs are ANDed with the raw ``rst_n`` next to their pins, with the
       path bounded by a ``set_max_delay``.
     - ``reset_compute`` run, which fails on any transfer while ``rst_n`` is low and
       checks the three pins 10 ps after ``rst_n`` falls
   * - R8
     - serious
     - The M6 band over n3 would carry three drains, the broadcast and the moment
       feed, 347 wires against 260 tracks.
     - The drains run along the spine to buffers at the tile columns. The band carries
       the broadcast and the feed, about 150 tracks.
     - Global route of the placed top: no overflow over the tile bands in
       m2l_top-place-02, and none anywhere once the spine was raised to 58.32 µm
       (m2l_top-place-04). After the clock trees and repair, global routing has no
       overflow and uses 18.7% of M6 (m2l_top-route-01), and 16.3% of M6 in the top
       built from a clean checkout (m2l_top-route-04)
   * - R9
     - serious
     - The lanes, about 1,450 µm², placed in the band (1,667 µm²) would sit at 87%
       density where the tile has no M6.
     - The lanes take the spine-side half of the tile.
     - ``scripts/check_floorplan.tcl`` on the placed tile: 56.8% under the band against
       56.9% overall, and 58.9% against 59.6% on the final tile (m2l_tile-route-02)
   * - R10
     - minor
     - The feed path to n0 is one cycle shorter than the broadcast path, so the first
       moment pair of window k+1 lands in the bank that window k is about to read.
     - Every feed word carries a bank bit, the parity of the window that uses it.
     - ``workload`` and ``random`` runs, whose moments differ between consecutive
       windows
   * - R11
     - minor
     - ``fakeram_256x64`` is 42 µm high with its pins on a 42 µm edge, and a 40 µm spine
       cannot hold it upright.
     - The spine is at least 46 µm high.
     - ``scripts/check_floorplan.tcl`` on the placed top, which holds the spine to at
       least 46 µm (58.3 µm in m2l_top-place-04)
   * - R12
     - minor
     - A register behind a clock gate that is off during reset gets no edge, so its
       synchronous reset never acts.
     - The clock-gate wrapper turns its clock on while its domain's reset is asserted.
     - ``reset_compute`` run. Four-state simulation after reset of the final tile
       netlist, ``tests/gatesim/run_reset_xcheck.sh`` (m2l_tile-route-02), and of the
       final top netlist with the tiles' netlists (m2l_top-route-04)
   * - R13
     - minor
     - The bound first stated, 3,276 interactions, is wrong. A product is at most 2^46,
       so 64 bits hold 2^17 - 1 products, 6,553 interactions.
     - The bound is 6,553 interactions.
     - ``bound`` run, one list of 6,553 interactions with every moment at -2^23
   * - R14
     - minor
     - An SRAM input needs 58 ps of hold at FF and a register beside it gives 36 to
       44 ps, so all 1,086 SRAM inputs fail, and the top's budget had nothing for
       repair.
     - Each SRAM is clocked about 30 ps ahead of its registers, and the top's budget
       keeps 2,500 cells for repair and scan.
     - Top hold at FF after the clock tree: each SRAM is driven 37.7 to 59.3 ps ahead of
       its registers at SS, no SRAM input misses hold at FF, and the top's hold at FF is
       met by 5.3 ps (m2l_top-route-05)
   * - R15
     - minor
     - The specification's cell settings, 52,000 and 34,000, are twice the estimates, so a
       synthesis 1.5 times as large still passes the size check.
     - No change. Synthesis settings alone move the count by half. The size target is
       the placed count against 225,000.
     - ``runs/lanes-decision.rst`` and the placed counts in ``runs/runs.csv``
   * - R16
     - serious
     - A reset asserted asynchronously into registers with a synchronous reset can
       reach some flops of a configuration word and not others.
     - Both edges of each reset are synchronized at every level. The raw reset acts
       only at the port AND gates. ``ring_rst_n`` is also timed to ``ring_clk`` as a
       ring input, so its assertion meets setup at the synchronizer.
     - ``reset_ring`` run. Sign-off crossings check of the reset scheme, passed on the
       final tile (m2l_tile-route-02) and on the top once the merge and the moment and
       record beats counted from their own registers (m2l_top-route-04)
   * - R17
     - serious
     - A configuration write that comes back not taken during a compute reset can
       still take effect after the release, because its request is still high when
       the ``clk`` half leaves reset.
     - After its reset the ``clk`` half takes no request until it has seen the request
       low.
     - ``reset_compute`` run, with a ``CTRL`` write in its handshake when ``rst_n`` is
       released
   * - R18
     - serious
     - A ring frame cut by the end of a ring reset is decoded from its middle, so a
       data byte is taken as a header.
     - Nodes ignore bytes until they have seen valid low, frames are separated by an
       idle cycle, and the first edge at which a frame may start is stated.
     - ``reset_ring`` run
   * - R19
     - serious
     - The top's IR analysis stated no load for the eight tiles, so a run with the
       tiles drawing nothing would pass.
     - Each tile's own workload power is applied at its M6 supply pins, and a run with
       a tile at zero load fails.
     - Top IR run, which the sign-off command feeds at the bump sites and which loads
       each tile copy with the power of the tile's own sign-off run (14.5 mW in
       m2l_tile-route-03). The run of m2l_top-route-02 had no tile run beside it, so its
       IR script gave every tile 0 W, and its ``levels`` check failed for that reason:
       a top run with the tiles at zero load does not pass. With the tiles loaded, the
       drop is 1.51% on VDD and 1.90% on VSS against 2%, worst at the tiles' pins
       (m2l_top-route-04)
