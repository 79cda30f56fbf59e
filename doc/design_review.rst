==========================
Columnar-M2L design review
==========================

The plan was reviewed before design work began, by working concrete cases through it
and recomputing its budgets. Only faults shown with a failing case were kept. Every
finding is fixed in the plan unless its row gives the reason for no change. Rows R16
to R19 come from a second review of the plan, and each of them held for the plan as
first written.

The covering runs are the top-level testbench's runs (``workload``, ``random``,
``reset_compute``, ``reset_ring``, ``none_slots``, ``single``, ``bound``,
``table_swap``, ``holdoff`` and ``ring``), the RTL assertion on the recurrence loop
latency, the reference model's float64 check, sign-off checks, and flow runs. Runs
marked as planned have not been run yet and have no result.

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
     - A recurrence with one weight per order yields Taylor coefficients D(k)/k!. Their
       contraction needs a weight C(k + m, k) per product, and for locals x, y and
       moments x, y these are 2, 1, 1, 2, which no scaling of moments and locals can
       fold. Every mixed term of order 1 and above would be wrong, and a model written
       from the same plan would agree.
     - The copies hold plain derivatives. Terms are weighted by k_i x_i and
       k_i (k_i - 1), and each order's binary point covers the k! spread of 8 to 720
       within order 6.
     - Reference model's float64 check. Every testbench run compares every local bit
       for bit.
   * - R2
     - serious
     - A "none" slot on a list's last interaction leaves that tile without a last
       product, so it never drains and the next list waits for ever. A tile that is
       "none" for a whole list returns the previous list's locals.
     - "None" feeds 20 zero moments, and every tile runs, accumulates and drains in
       every window.
     - ``none_slots`` run
   * - R3
     - serious
     - Holding the next list until every tile has drained costs about 80 cycles a list
       end, 100.4 cycles an interaction on lists of 189, and the throughput figure left
       list ends out.
     - Locals leave in the order they finish and the next list starts at once. The top
       withholds a valid cycle only while a local it would overwrite has not left. The
       figure counts list ends.
     - ``workload`` run (``interaction_cycles``), ``holdoff`` run
   * - R4
     - serious
     - With the older offset issuing first, a 10-cycle loop gives a window every 101
       cycles (104 at 11 cycles). A loop counted to the write edge is one cycle longer
       than the dependency it allows.
     - The younger offset has issue priority. The loop is counted from the operand read
       to the first read of the result.
     - ``workload`` run, RTL assertion on the loop latency
   * - R5
     - serious
     - Three lanes give 134-cycle windows, which a locked goal of 100 rejects, and a
       fourth copy would serve no lane.
     - The goal is ceil(400 / LANES), locked again once LANES is decided. There is one
       copy per lane.
     - First-synthesis record in ``runs/``
   * - R6
     - serious
     - A ring write to a ``clk``-domain register during a compute reset alone is lost
       or lands after the release. A toggle handshake repeats the last write when one
       half is reset.
     - Four-phase level handshakes whose idle state is the reset state of both halves.
       Accesses to ``clk``-domain registers during ``rst_n`` come back not taken.
     - ``reset_compute``, ``reset_ring`` and ``ring`` runs, sign-off crossings check
   * - R7
     - serious
     - ``rst_n`` falls while ``mom_tvalid`` is high. The registered ``mom_tready``
       stays high for one more edge, so the source counts a word that the reset input
       register drops. ``rec_ready`` and ``loc_tvalid`` fail the same way.
     - The three outputs are ANDed with the raw ``rst_n`` next to their pins, with the
       path bounded by a ``set_max_delay``.
     - ``reset_compute`` run, which fails on any transfer while ``rst_n`` is low and
       checks the three pins just after ``rst_n`` falls
   * - R8
     - serious
     - The M6 band over n3 (16.7 µm, 260 tracks) would carry three drains (198 wires),
       the broadcast (100) and the moment feed (49), 347 wires in all.
     - The drains run along the spine through a register at each tile column. The band
       carries the broadcast and the feed, about 150 tracks.
     - Top global-route congestion over the bands (planned)
   * - R9
     - serious
     - The lanes, 13,000 cells or about 1,450 µm², placed in the band (1,667 µm²) would
       sit at 87% density where the tile has no M6.
     - The lanes take the spine-side half of the tile, and the locals, moment banks and
       drain the outer half.
     - Tile placement density under the band (planned)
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
     - The spine is at least 46 µm high, and the top, about 450 x 160 µm, takes its
       height from the tile height.
     - Floorplan check of the placed top (planned)
   * - R12
     - minor
     - A register behind a clock gate that is off during reset gets no edge, so its
       synchronous reset never acts and it keeps an old value, or X from power-up.
     - The clock-gate wrapper turns its clock on while its domain's reset is asserted.
     - ``reset_compute`` run, four-state simulation after reset (planned)
   * - R13
     - minor
     - The bound first stated, 2^16 / 20 = 3,276 interactions, is wrong. A product is
       at most 2^46, so 64 bits hold 2^17 - 1 products, 6,553 interactions.
     - The bound is 6,553 interactions.
     - ``bound`` run, one list of 6,553 interactions with the largest products
   * - R14
     - minor
     - An SRAM input needs 58 ps of hold at FF, and a register beside it gives 36 to
       44 ps, so all 1,086 SRAM inputs fail by up to 22 ps, and the top's cell budget
       had nothing for repair.
     - Each SRAM is clocked about 30 ps ahead of its registers, and the top's budget
       keeps 2,500 cells for repair and scan.
     - Top hold at FF after the clock tree (planned)
   * - R15
     - minor
     - The locked cell settings, 52,000 and 34,000, are twice the estimates, so a
       synthesis 1.5 times as large still passes the size check.
     - No change. The settings are ceilings at twice each estimate, because synthesis
       settings alone move the count by half. The size target is the placed count
       against 225,000, which the project reports.
     - First-synthesis record in ``runs/``, placed counts per level (planned)
   * - R16
     - serious
     - A reset asserted asynchronously into registers with a synchronous reset can
       reach some flops of a configuration word and not others, which then pass on a
       corrupted word.
     - Both edges of each reset are synchronized at every level. The raw reset acts
       asynchronously only at the port AND gates.
     - ``reset_ring`` run, sign-off crossings check of the reset scheme
   * - R17
     - serious
     - A configuration write that comes back not taken during a compute reset can
       still take effect after the release, because its request is still high when
       the ``clk`` half leaves reset.
     - After its reset the ``clk`` half takes no request until it has seen the request
       low.
     - ``reset_compute`` run with a ring write in flight when ``rst_n`` falls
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
     - Each tile's own workload power is applied at its M6 supply pins in the top's
       analysis, and a run with a tile at zero load fails.
     - Top IR run, with the first full pass (planned)
