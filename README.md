# Columnar-M2L

Columnar-M2L is the multipole-to-local (M2L) translation engine of a molecular-dynamics
accelerator. For every offset in a target box's interaction list it builds the 84
derivatives of 1/r (orders 0 to 6) once and broadcasts them to eight MAC tiles, and each
tile contracts them with its source box's 20 moments into 20 local coefficients. The top,
`m2l_top`, is a spine of nine SRAMs, the interaction sequencer, the moment feeder, the
seed and derivative recurrence, and the drain merge, between two rows of four hardened
tiles (`m2l_tile`). It is built on ASAP7 for a 1.0 GHz compute clock.

![The recovered m2l_top, routed, with the tiles as abstracts](runs/m2l_top_vt.png)

**Release 1.0** is commit 1904b2e. It predates the repair of the port gates around a compute
reset and of the frame-swap stall (e5137ce). At the current commit the closed levels
(m2l_tile-route-07, m2l_top-route-10) and the recovered levels (m2l_tile-vt-03,
m2l_top-vt-04) end SIGNOFF PASS in all four configurations, built from an empty `build/`;
`signoff run --release` has not been run on them, so they are not a release.

## Targets and results

Figures come from the run named in each row (records in `runs/`, sign-off figures in
`runs/signoff.csv`), all at commit 1b4f923. The SRAM views are typical only, so every top
timing, power and IR figure is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off, closed tile and top | SIGNOFF PASS | **PASS**, 27 and 29 checks | m2l_tile-route-07, m2l_top-route-10 |
| Sign-off, recovered tile and top | SIGNOFF PASS | **PASS**, 28 and 30 checks | m2l_tile-vt-03, m2l_top-vt-04 |
| `clk` setup at SS (0.63 V, 100 C) | WNS ≥ 0 | tile +6.5 ps, top +11.0 ps, both modes, TNS 0 | m2l_tile-vt-03, m2l_top-vt-04 |
| Hold at FF (0.77 V, 0 C) | ≥ 0 | tile +7.0 ps, top +9.7 ps, every mode | m2l_tile-vt-03, m2l_top-vt-04 |
| Closure margins, top | +10 ps setup at SS, +5 ps hold at FF, in sign-off and flat | +11.0 and +9.7 ps in sign-off; +9.2 ps (inside the tiles, open) and +7.7 ps flat | m2l_top-vt-04 |
| Vt mix | SLVT ≤ 32%, RVT ≥ 35% | tile SLVT 0.44%, RVT 87.6%; top SLVT 0.39%, RVT 91.7% | m2l_tile-vt-03, m2l_top-vt-04 |
| Vt recovery | no new setup miss at SS or hold miss at FF | none, endpoint by endpoint in both modes at both levels | m2l_tile-vt-03, m2l_top-vt-04 |
| Leakage of the logic cells | reported before and after the recovery | tile 15.8 to 9.7 µW at TT, 156.5 to 101.1 µW at SS; top 23.4 to 14.7 µW at TT, 228.4 to 155.4 µW at SS | m2l_tile-vt-03, m2l_top-vt-04 |
| Power at TT (workload) | goal: not above the closed level's | tile 14.280 mW (14.554 closed); top 206.458 mW (208.778 closed) | m2l_tile-vt-03, m2l_top-vt-04 |
| Throughput | 100 cycles an interaction | 100.00 with a frame swap ahead of every row of offsets (`workload` bench run, which fails above 100); 100.00 with a swap every 1, 2, 4, 8 or 16 interactions (`swap_pace`) | m2l_top-vt-04 |
| Clock skew, top | `clk` 50 ps; at most 500 ps below the trunk root at SS | 45.5 ps at SS, 25.6 ps at FF (40.9 ps by sign-off's measure); 455.1 ps below the root | m2l_top-vt-04 |
| Port registers' clock, top | within 50 ps of the mean arrival | `clk` 12.6 ps at SS, 11.1 ps at TT, 10.4 ps at FF | m2l_top-vt-04 |
| Clock skew, tile | 50 ps, 300 ps of insertion at SS | 35.7 ps at SS, 13.4 ps at FF; mean insertion 199.7 ps at SS | m2l_tile-vt-03 |
| Static IR drop | tile 1%, top 2% | tile 0.84% (5.86 mV), top 1.87% (13.1 mV), each tile at its 14.28 mW and each SRAM at its view's power plus 3 mW | m2l_tile-vt-03, m2l_top-vt-04 |
| Die area | goals: tile 7,800 µm², top 97,000 µm² | 7,604 µm² (121.4 x 62.6 µm); 94,495 µm² (502.8 x 187.9 µm) | m2l_tile-vt-03, m2l_top-vt-04 |
| Channels between tiles | at most 12 µm | 4.32 µm | m2l_top-route-10 |
| Tile M6 band for the top | one third of the tracks | no tile M6 shape in the band (own check) | m2l_tile-vt-03 |
| Scan | full scan, 100 MHz shift | 9 chains at the top, 8 on `clk` of 4,381 flops each through the tiles and 1 of 466 on `ring_clk`; each flushes in the recovered netlists | m2l_top-vt-04 |
| Cells | about 225,000 logic cells in all | 272,071 (8 x 28,563 + 43,567), open | m2l_top-route-10 |

## What is needed

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
  ImageMagick.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default `/opt/orfs/flow`).
- Python 3 with `sympy` and `numpy` for the reference model.

## Build and test

    make ci                         # the test command: model, bench, mutants, tile placement
                                    # with the flow checks, early sign-off runs
    make signoff THREADS=8          # everything from a clean checkout, about seven hours
    make LEVEL=m2l_top handoff      # the recovered top's views in build/handoff/m2l_top

`make signoff` builds the closed tile and top to GDS and signs them off with their own
checks and flat timing (`make signoff-closed`), recovers both levels and signs them off the
same way (`make signoff-vt`), and builds the hand-off views of the recovered levels. Each
flow stage is a script under `flow/` or `eco/` that saves a checkpoint under `build/`, and
it runs again only when the content of its inputs or settings changes. Runs repeat exactly
only at the same `THREADS`; the recorded runs used 8, but for the tile's recovery in
m2l_tile-vt-03 (6 threads), which gave the same swaps as at 8. `.ci/run` installs what `make ci`
needs and calls it.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan, clocking and ECOs.
- `doc/interface.rst`: ports, formats and registers.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/verification.rst`: the tests and own checks, and their known weaknesses.
- `doc/design_review.rst`: the review findings, their fixes and what covers them.
- `runs/`: the run table (`runs.csv`), the sign-off figures (`signoff.csv`) and a record of
  each run that decided something.

## Closed and open

Closed: the RTL and its bench, with the port gates that agree with the logic through a
compute reset and frame swaps that hold back only the feed; the flow to GDS at both levels
with the top's clock and hold ECO; SIGNOFF PASS of the closed and the recovered levels; the
top's clock skew, and its closure margins in sign-off; the Vt mix; the hand-off views and
integration notes.

The runs of the current commit started from an empty `build/` in one clone. Their make
targets were those of `make signoff`, called one by one with the independent ones side by
side, the tile's recovery at 6 threads and the rest at 8; a single `make signoff` call has
not run end to end. Release 1.0 was signed off with `--release`; the current commit was not.

Open, each in `signoff/pending` with its figure:

- The top's cell ECO routes every net again from the stored guides, because routing only
  the changed nets does not converge on the routed top (m2l_top-eco-01).
- The engine's 272,071 (8 x 28,563 + 43,567) logic cells against about 225,000 (m2l_top-route-10).
- Flat setup of the recovered levels is +9.2 ps at SS, inside the tiles, 0.8 ps under the
  closure's 10 ps margin (m2l_top-vt-04); sign-off and hold keep their margins.

Not covered by any run: the top's drc check samples 194 of the die's 969 windows; capture
(`scan_en` 0, `test_mode` 1) is not a sign-off mode; the SRAM views are typical only. The
known weaknesses of the tests, the flow and the own checks are listed in
`doc/verification.rst`.
