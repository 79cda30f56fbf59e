# Columnar-M2L

Columnar-M2L is the multipole-to-local (M2L) translation engine of a molecular-dynamics
accelerator. For every offset in a target box's interaction list it builds the 84
derivatives of 1/r (orders 0 to 6) once, broadcasts them to eight MAC tiles, and each
tile contracts them with its source box's 20 moments into 20 local coefficients. The top,
`m2l_top`, is a spine of nine SRAMs, the interaction sequencer, the moment feeder, the
seed and derivative recurrence, and the drain merge, between two rows of four hardened
tiles (`m2l_tile`). It is built on ASAP7 for a 1.0 GHz compute clock.

![m2l_top after placement](runs/m2l_top_place.png)

The design is **not signed off**. Both levels are placed at full size; clock trees,
routing, GDS and the sign-off runs on layout have not been run yet.

## Targets and results

Figures come from the run named in each row (records in `runs/`). Timing at placement
uses ideal clocks and placement parasitics, and the SRAM views are typical only, so every
timing figure below is an estimate.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| `clk` setup at SS (0.63 V, 100 C), tile | WNS ≥ 0 | +4.4 ps, TNS 0, at placement | m2l_tile-place-03, 6596355 |
| `clk` setup at SS, top | WNS ≥ 0 | +0.5 ps, TNS 0, at placement | m2l_top-place-04, f9105e6 |
| Hold at FF | ≥ 0 | not repaired yet: -0.5 ps tile, -10.2 ps top, ideal clocks | m2l_tile-place-03, m2l_top-place-04 |
| `ring_clk` 100 MHz, 300 ps uncertainty | met | met at placement in the functional mode; no clock tree yet | m2l_top-place-04 |
| Throughput | 100 cycles an interaction | 100.00 (`workload` bench run, which fails above 100) | `make ci`, 6596355 |
| Cells, tile | about 26,000 | 31,131 placed | m2l_tile-place-03 |
| Cells, top's own logic | about 17,000 | 47,476 placed | m2l_top-place-04 |
| Cells, engine | about 225,000 | 296,524 placed (32% over) | m2l_tile-place-03, m2l_top-place-04 |
| Tile outline | 2:1 at 58% | 126.1 x 62.6 µm, 56.9% (57.4% with taps) | m2l_tile-place-03 |
| Top outline | two rows of four tiles about a spine | 521.9 x 187.9 µm, spine 58.3 µm | m2l_top-place-04 |
| Tile M6 band for the top | one third of the tracks | 0.333 of the tile height | m2l_tile-place-03 |
| Channels between tiles | at most 12 µm | 4.32 µm | m2l_top-place-04 |
| Static IR drop | 3% a rail (1% tile, 2% top) | not run | |
| Vt mix | SLVT ≤ 32%, RVT ≥ 35% | tile SLVT 0.0%, RVT 66.2%; top SLVT 0.1%, RVT 79.7% | m2l_tile-place-03, m2l_top-place-04 |
| Scan | full scan, 100 MHz shift | every flop an SDFHx1 on `scan_en`; chains not stitched yet | flow checks, 6596355 |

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

    make tile-place         # synthesis, floorplan, scan swap, power grid, placement
    make tile-report        # timing at SS and FF, cells by unit, global-route congestion
    make tile-views         # LEF abstract and timing views for the top
    make top-place          # the top, with the tile's views
    make LEVEL=m2l_tile checks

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
and its float64 check; the full RTL at `LANES = 4`; the self-checking testbench (11 runs,
all passing) with mutants in CI; constraints by mode; the flow through placement at both
levels with its checks.

Open, each with its figure in `signoff/pending`: everything after placement (hold
repair, scan stitching, clock trees, routing, GDS and every sign-off check on layout,
IR drop with each tile's load at the top); the engine's 296,524 placed cells against
about 225,000. Both levels route globally without overflow at placement.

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
