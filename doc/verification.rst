===========================
Columnar-M2L verification
===========================

This document lists what the project's own tests and checks cover, and the weaknesses that
are known in them and in the flow. What the sign-off command judges is in its reports
under ``build/signoff/``; the figures of each run are in ``runs/``.

Tests and checks
================

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Test or check
     - What it covers
     - Where
   * - Reference model
     - Bit-exact model of the arithmetic, with a float64 check of its accuracy
     - ``model/``, ``make ci``
   * - Testbench
     - Self-checking bench of the top and the tile against the model, 12 runs, with the
       mutant runs and coverage of the sign-off command
     - ``tb/``, ``bash tests/run_bench.sh``, ``make ci``
   * - Unit tests
     - The derivative unit, the tile alone, and a short smoke run of the top
     - ``tests/unit/``
   * - Flow checks
     - Utilization, channels, pin sides, macro orientation, the free M6 band of the tile, with
       fault runs on damaged copies
     - ``scripts/check_floorplan.tcl``, ``check_macros.tcl``, ``check_band.tcl``,
       ``tests/flow_faults.sh``
   * - Vt mix
     - SLVT and RVT shares of the logic cells
     - ``scripts/check_vt.tcl``
   * - Clock tree
     - Skew and insertion delay of ``clk`` and ``ring_clk`` at SS and FF, SRAM leads, the
       port registers' offset from the mean arrival
     - ``scripts/check_clock_tree.tcl``
   * - Reset X check
     - Four-state simulation of the final netlist from an unknown state through both resets
     - ``tests/gatesim/run_reset_xcheck.sh``
   * - Scan flush
     - A pattern through every chain of the final netlists, tiles included
     - ``tests/gatesim/run_flush.sh``
   * - Flat timing
     - Both levels' netlists and parasitics timed flat in ``sta``, each corner in its own
       session, with fault runs
     - ``scripts/flat_sta.sh``, ``tests/flat_faults.sh``
   * - Vt recovery checks
     - Vt mix of the recovered level, and endpoint by endpoint in both modes no setup miss at
       SS and no hold miss at FF that the closed level did not have, with fault runs
     - ``eco/check_endpoints.tcl``, ``eco/vt_faults.sh``

Known weaknesses of the tests
=============================

The mutant runs pass their bars, but some faults survive every bench run, and no port or
register behaviour can show them:

* the reset term of a clock gate (``m2l_clock_gate``) removed, where the registers behind the
  gate have no reset and are rewritten before use;
* a tile's ring node capturing the register address of every frame, which only frames
  addressed to it use;
* the ring node's rule to ignore bytes after reset until valid is low, since the top's ring
  input already drops cut frames and every node releases on the same edge;
* the ring node's choice of the ``clk`` half, which differs only while an earlier acknowledge
  is still high, never the case at 1 GHz;
* one more read-enable cycle in an SRAM wrapper after reset, an offset SRAM enabled on every
  cycle, the sequencer's in-flight count low by one, a different rest value of a tile's
  window counter, and the recurrence's context 0 left unclaimed between the seed's write and
  its first element; the schedule never lets any of these show at the ports;
* the drain order of local 14 within its group, which only an RTL assertion checks and the
  mutant runs leave out.

The bench checks that ``loc_tvalid`` stays low after a compute reset until an end-of-list
record has been taken, not until that list end's locals come out.

At the first edge at which ``rst_n`` is low, the drain merge can count a local that the pin
refused. The synchronized reset discards that list end before ``loc_tvalid`` can rise
again, so no port can show it, and no test looks for it.

Two branches can't be reached from the ports (``m2l_tile_schedule.sv`` lines 48 and 49, and
the ring node's ignore arm at line 76), so coverage stays below 100% there.

Known weaknesses of the flow
============================

* ``12_eco`` reads its constraints before the parasitics, so its hold repair counts the port
  budgets from a register picked on arrivals without wires; the swap stage, the Vt recovery
  and sign-off read the parasitics first. On m2l_top-route-10 the port paths still close with
  over 9 ps of hold in sign-off.
* The extra margins for paths into and out of tiles (16 ps of setup, 7 ps of hold) were
  measured on one layout (m2l_top-eco-02), not derived from the tile's views.
* The swap ECO judges each endpoint by its worst path only. A path through a tile pin that is
  not an endpoint's worst path is held to the plain margin, not the tile margin. The Vt
  recovery keeps every cell on a path into or out of a tile instead.
* The tile margins of the swap ECO (16 ps of setup) cover the tile paths of the closed top in
  flat timing, but not every tile path once their cells are slowed: flat timing read some
  paths into tiles 39 to 48 ps worse than the top alone (m2l_top-vt-01).
* The tile's Vt recovery times the tile as the top clocks it, without the sign-off modes'
  ``BUFx4_ASAP7_75t_R`` on the clock pins, so sign-off reads the recovered tile's worst setup
  path at +6.5 ps, 4.6 ps under the recovery's 11 ps margin (m2l_tile-vt-03).
* The cell ECO routes every net again from the stored guides, because routing only the
  changed nets does not converge on the routed top (m2l_top-eco-01).

Known weaknesses of the project's own checks
============================================

* The scan flush cannot see two flops swapped within a chain, and the four-state reset run
  treats data buses as unknown except while their valid is high.
* In ``shift``, OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
  flat timing run leaves about 20,000 gated registers untimed in that mode and reports them
  as a count.
* The own clock-tree check judges each SRAM's lead at FF only, and the tiles' alignment
  against the whole spine's mean, while the flow balances each column on its own.
* The Vt recovery's endpoint check compares the recovered level with the closed one at SS for
  setup and FF for hold only.

What no run covers
==================

* The drc check runs its deck on a sample of windows: 194 of the top's 969 and 36 of the
  tile's 91. The default draw passed on m2l_top-vt-04 and m2l_tile-vt-03, and ``--seed 2``
  and ``--seed 3`` on m2l_top-route-06. The windows outside the draws are not checked.
* Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is not one of the sign-off modes.
* No run lets ``rst_n`` fall inside the set-up window of a ``clk`` edge. At such an edge the
  port gate register, like any register of the chip that samples ``mom_tready``,
  ``rec_ready`` or ``loc_tvalid``, can resolve either way, so a word or record there may or
  may not transfer.
* All top timing figures, and the power and IR drop, rest on the typical-only SRAM views and
  are estimates.
