# Columnar-M2L

Columnar-M2L is the multipole-to-local (M2L) translation engine of a molecular-dynamics
accelerator. For every offset in a target box's interaction list it builds the 84
derivatives of 1/r (orders 0 to 6) once, broadcasts them to eight MAC tiles, and each
tile contracts them with its source box's 20 moments into 20 local coefficients. The top,
`m2l_top`, is a spine of nine SRAMs, the interaction sequencer, the moment feeder, the
seed and derivative recurrence, and the drain merge, between two rows of four hardened
tiles (`m2l_tile`). It is built on ASAP7 for a 1.0 GHz compute clock.

![m2l_top routed, with the tiles as abstracts](runs/m2l_top_final.png)

Both levels end SIGNOFF PASS in `make signoff` from a clean checkout (m2l_tile-route-05 and
m2l_top-route-08, commit 65f213c; the run records say how the clone moved forward during the
run). The top's clock gates hang on nets of their own, and a cell ECO on the routed top takes
every clock leaf, tile and SRAM to a common target on the extracted arrivals, adds hold
buffers and routes again clean; a last stage swaps cell flavors. The top's `clk` skew is
41.1 ps at SS against the 50 ps budget, and it closes with +14.1 ps of setup at SS and +8.9 ps
of hold at FF in sign-off (+14.1 ps and +7.7 ps flat). Open are the ECO's routing of every net, the
engine's cell count, and the Vt recovery and release, which have not run yet.

## Targets and results

Figures come from the run named in each row (records in `runs/`, sign-off figures in
`runs/signoff.csv`). Timing uses parasitics extracted from the layout, but the SRAM views
are typical only, so every top timing figure is an estimate.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| `clk` setup at SS (0.63 V, 100 C), tile | WNS ≥ 0 | +20.8 ps, both modes | m2l_tile-route-05, 65f213c |
| Hold at FF, tile | ≥ 0 | +7.0 ps (worst of every mode and corner) | m2l_tile-route-05, 65f213c |
| `clk` setup at SS, top | WNS ≥ 0 | +14.1 ps, TNS 0, both modes | m2l_top-route-08, 65f213c |
| Hold at FF, top | ≥ 0 | +8.9 ps (worst of every mode) | m2l_top-route-08, 65f213c |
| Port registers' clock, top | within 50 ps of the mean | 15.3 ps in sign-off; -16.5 ps at SS (`u_drain_merge/out_skid_q[5]`) in the own check | m2l_top-route-08, 65f213c |
| `ring_clk` 100 MHz, 300 ps uncertainty | met | met at both levels | m2l_tile-route-04, m2l_top-route-06 |
| Throughput | 100 cycles an interaction | 100.00 (`workload` bench run, which fails above 100) | m2l_top-route-06 |
| Cells, tile | about 26,000 | 30,944 synthesized, 31,505 placed in the final layout | m2l_tile-route-04 |
| Tile outline | 2:1 at 58% | 121.4 x 62.6 µm, 56.9% placed, 59.9% final | m2l_tile-route-04 |
| Top outline | two rows of four tiles about a spine | 502.8 x 187.9 µm, spine 58.3 µm, 78.8% utilization | m2l_top-route-06 |
| Die area, tile | goal: at most 7,800 µm² | 7,604 µm², goal met in sign-off | m2l_tile-route-04 layout, signed off again at 6a948a5 |
| Die area, top | goal: at most 97,000 µm² | 94,495 µm², goal met in sign-off | m2l_top-route-08, 65f213c |
| Closure margins, top | +10 ps setup at SS, +5 ps hold at FF, in sign-off and flat | +14.1 ps and +8.9 ps in sign-off; +14.1 ps and +7.7 ps flat (+10.1 ps of hold in `shift`) | m2l_top-route-08, 65f213c |
| Tile M6 band for the top | one third of the tracks | no tile M6 shape in the band, which is open up to 20.9 µm from the spine edge | m2l_tile-route-04 |
| Channels between tiles | at most 12 µm | 4.32 µm | m2l_top-route-06 |
| Static IR drop, tile | 1% | 0.84% (5.9 mV) | m2l_tile-route-04 |
| Static IR drop, top | 2% | 1.90% (13.3 mV), worst rail, each tile at its own 14.5 mW, each SRAM at 3 mW | m2l_top-route-08 |
| Vt mix, tile | SLVT ≤ 32%, RVT ≥ 35% | SLVT 0.6%, RVT 63.9% | m2l_tile-route-04 |
| Vt mix, top | SLVT ≤ 32%, RVT ≥ 35% | SLVT 1.0%, RVT 75.9% (own check) | m2l_top-route-08 |
| Clock skew, tile | 50 ps, and 300 ps of insertion at SS (specification, clocking) | 35.7 ps at SS, 13.4 ps at FF; mean insertion 200 ps at SS | m2l_tile-route-04 |
| Clock skew, top | 50 ps, and 500 ps below the trunk root at SS (specification, clocking) | clk 41.1 ps at SS, 25.5 ps at FF (36.8 ps by sign-off's measure); ring_clk 18.1 ps at SS; clk insertion 641.7 ps at SS, 461.5 ps below the root; SRAM leads 25.0 to 36.7 ps at FF | m2l_top-route-08, 65f213c |
| Scan | full scan, 100 MHz shift | tile chains of 3,427 and 50 flops; top 9 chains, 8 on `clk` of up to 4,381 flops through the tiles and 1 of 466 on `ring_clk`; every chain flushes in the final netlists | m2l_tile-route-04, m2l_top-route-08 |
| Flat timing | setup and hold met across both levels | setup +14.1 ps at SS, hold +7.7 ps at FF (+10.1 ps in `shift`) | m2l_top-route-08 |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (26 passed; the same figures as m2l_tile-route-04) | m2l_tile-route-05, 65f213c |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; lock has nothing to compare in a clone) | m2l_top-route-08, 65f213c |

## What is needed

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog and
  KLayout.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).
- Python 3 with `sympy` and `numpy` for the reference model, and ImageMagick for the
  layout pictures.

## Use

The test command is `make ci`. It runs the model's float64 check, regenerates the test
cases, runs `signoff run --only lock,design,bench,mutants` at both levels, places the tile
with the flow checks and their fault runs, and runs `signoff run --early` on the placed
tile and the synthesized top. `.ci/run` installs the Python packages and calls it.

The flow is driven by make, one stage a script under `flow/`, each saving a checkpoint
under `build/LEVEL/`. A stage runs again when the content of its inputs or settings
changes.

    make tile-place THREADS=8     # synthesis, floorplan, scan swap, power grid, placement
    make tile-global_route        # scan stitching, clock tree, repair, global routing
    make tile-gds tile-views      # detailed routing, fill, GDS, SPEF and the views for the top
    make top-gds                  # the top, with the tile's views, to GDS
    make LEVEL=m2l_top bumps      # the top's bump sites for the IR run
    make LEVEL=m2l_tile handoff   # GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff
    make LEVEL=m2l_tile own-checks
    make signoff THREADS=8        # both levels from a clean checkout, sign-off and own checks
                                  # (the tile's sign-off run goes beside the top's flow,
                                  # with TILE_SIGNOFF_JOBS=4; the top's with SIGNOFF_JOBS=8)

The stages after placement are `6_scan_stitch`, `7_cts`, `8_repair`, `9_global_route`,
`10_route` and `11_final`, each a script under `flow/` that saves its checkpoint. The top
has two more ECO stages on the routed layout: `12_eco` adds clock delay and hold buffers and
routes again, and `13_eco_swap` swaps cell flavors for setup, hold and port skew. Its
checkpoint is the top's final layout (`FINAL_STAGE` in `flow/m2l_top.cfg`). Runs repeat
exactly only at the same `THREADS`. The recorded runs used 8, except the tile of
m2l_tile-route-03, which used 6 and came out the same, the ECO stages of m2l_top-route-07,
which used 12, and those of m2l_top-eco-02, which used 6. `make signoff-vt` (the Vt recovery
of both levels with its sign-off runs, own checks and flat timing) is written but has not run
end to end.

The project's own checks, which `make own-checks` runs on a level's final layout, cover
what the sign-off command does not measure: utilization, channels, pin sides and macro
orientation (`scripts/check_floorplan.tcl`, `check_macros.tcl`), the SLVT and RVT shares
(`check_vt.tcl`), the tile's free M6 band (`check_band.tcl`), clock skew and insertion
delay (`check_clock_tree.tcl`), the four-state reset simulation and the scan flush
(`tests/gatesim/`). `scripts/flat_sta.sh` times both levels flat in `sta` from the two
sign-off runs' netlists and SPEF files, each corner in its own session.

`bash tests/run_bench.sh` runs the testbench alone, and `tests/unit/` holds the unit
tests.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan and clocking, and the
  derivation of its sizes.
- `doc/interface.rst`: ports, formats and registers.
- `doc/design_review.rst`: the review findings, their fixes and what covers them.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.

## Closed and open

Closed: the specification, interface and review documents; the bit-exact reference model
and its float64 check; the full RTL at `LANES = 4`, frozen at commit `ad7ffb4` with two
later changes that the top's crossings check called for (`d3c747c`, `9d12e3d`); the
self-checking testbench (12 runs, all passing) with mutants and coverage in CI;
constraints by mode; the flow to GDS at both levels, with the top's ring trunk, its cell ECO
that adds clock and hold buffers on the routed layout and its flavor-swap ECO; SIGNOFF PASS at
both levels in `make signoff` from a clean checkout; the top's clock skew within the
specification's budget and its closure margins in sign-off and flat timing; the project's own
checks on both final levels, all passing.

Open, each with its figure in `signoff/pending`:

- The cell ECO routes every net again from the stored guides, because routing only the
  changed nets does not converge on the routed top (m2l_top-eco-01). It routes clean
  (m2l_top-eco-02, m2l_top-route-08).
- The engine's 272,075 logic cells against about 225,000.

The Vt recovery (`eco/`, `make LEVEL=m2l_tile vt`, `make signoff-vt`), its sign-off
configurations (`signoff/m2l_tile_vt.toml`, `signoff/m2l_top_vt.toml`) and the hand-off views
(`make LEVEL=... handoff`, which `make signoff` builds for the closed levels) are written. The
recovery was tried on the tile and on the top of m2l_top-route-06 in working folders; it is not
part of `make signoff` yet and has no recorded run. `doc/integration.rst` gives the figures of
m2l_tile-route-04, m2l_top-route-06 and m2l_top-route-07.

The top's drc check runs its deck on a sample of 194 of the die's 969 windows. Two more
draws (`--seed 2` and `--seed 3`) passed as well (m2l_top-route-06). The windows outside
the three draws are not checked.

The specification's limits give `ring_rst_n`, as a `ring_*` port, the 4 ns input budget, and no
`set_max_delay` may exceed 1 ns. The reset pin is therefore timed as a `ring_clk` input,
as the ring master drives it, and not as an asynchronous pin under a delay bound.

Known weaknesses of the tests. The mutant runs pass their bars, but some faults survive
every bench run, and no port or register behaviour can show them:

- the reset term of a clock gate (`m2l_clock_gate`) removed, where the registers behind
  the gate have no reset and are rewritten before use;
- a tile's ring node capturing the register address of every frame, which only frames
  addressed to it use;
- the ring node's rule to ignore bytes after reset until valid is low, since the top's
  ring input already drops cut frames and every node releases on the same edge;
- the ring node's choice of the `clk` half, which differs only while an earlier
  acknowledge is still high, never the case at 1 GHz;
- one more read-enable cycle in an SRAM wrapper after reset, an offset SRAM enabled on
  every cycle, the sequencer's in-flight count low by one, a different rest value of a
  tile's window counter, and the recurrence's context 0 left unclaimed between the seed's
  write and its first element; the schedule never lets any of these show at the ports;
- the drain order of local 14 within its group, which only an RTL assertion checks and the
  mutant runs leave out.

Known weaknesses of the flow:

- `12_eco` reads its constraints before the parasitics, so its hold repair counts the port
  budgets from a register picked on arrivals without wires; the swap stage, the Vt recovery
  and sign-off read the parasitics first. On m2l_top-route-08 the port paths still close with
  over 9 ps of hold in sign-off.
- The extra margins for paths into and out of tiles (16 ps of setup, 7 ps of hold) were
  measured on one layout (m2l_top-eco-02), not derived from the tile's views.

Known weaknesses of the project's own checks:

- the scan flush cannot see two flops swapped within a chain, and the four-state reset run
  treats data buses as unknown except while their valid is high;
- in `shift`, OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
  flat timing run leaves about 20,000 gated registers untimed in that mode and reports
  them as a count;
- the own clock-tree check judges each SRAM's lead at FF only, and the tiles' alignment
  against the whole spine's mean, while the flow balances each column on its own;
- two branches can't be reached from the ports (`m2l_tile_schedule.sv` lines 48 and 49,
  and the ring node's ignore arm at line 76), so coverage stays below 100% there.
