========================
Columnar-M2L integration
========================

A Columnar-M2L engine is delivered as one hardened block, ``m2l_top``. It contains eight
placements of the hardened tile ``m2l_tile`` and a spine of nine SRAMs. The chip carries
two engines beside its pairwise-force arrays. Nothing passes between the two engines, so
you integrate each one separately, with its ports, clocks, resets, ring and scan
chains. The ports, formats and registers are described in *Columnar-M2L interface*, and
the sizes and budgets are derived in *Columnar-M2L specification*.

Each measured figure in this guide names the run that produced it. The records of those
runs are in ``runs/``. The delivered levels are the recovered ones, m2l_tile-vt-03 and
m2l_top-vt-04: the closed layouts of m2l_tile-route-07 and m2l_top-route-10 with cells swapped
to slower flavors, and nothing else changed (see Sign-off status). Figures of the outline,
pins and scan chains come from the closed runs, since the recovery's frozen check finds them
unchanged. Views that you build from a later commit come from a later run, and you should
compare them with that run's record.

Views
=====

You build the views of both levels with make, tile first:

::

   make LEVEL=m2l_tile handoff THREADS=8
   make LEVEL=m2l_top handoff THREADS=8

Each target runs the flow stages whose inputs have changed: the closed level to GDS, its
Vt recovery (the top's on the recovered tile's views), and the views, which it copies into
``build/handoff/m2l_tile/`` or ``build/handoff/m2l_top/``. The recorded runs used eight
threads, and a run repeats exactly only at the same thread count. ``make signoff`` builds
both sets of views at its end.

.. list-table:: Views of the engine, in ``build/handoff/m2l_top/``
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - Layout
     - ``m2l_top.gds``
     - The routed engine after the Vt recovery, with the cell layouts merged in, tiles
       included
   * - Abstract
     - ``m2l_top.lef``
     - Outline, signal pins on M4, ``VDD`` and ``VSS`` pins on M9, and obstructions on M1
       to M9 over the engine
   * - Timing
     - ``m2l_top_ss.lib``, ``m2l_top_tt.lib``, ``m2l_top_ff.lib``
     - Timing models of the routed engine at SS, TT and FF
   * - Netlist
     - ``m2l_top.v``
     - Final netlist with the scan chains stitched, which instantiates ``m2l_tile``
       eight times
   * - Parasitics
     - One SPEF file per corner
     - Parasitics extracted from the routed layout
   * - Constraints
     - ``m2l_top.func.sdc``, ``m2l_top.shift.sdc``
     - One stand-alone SDC file per mode

``build/handoff/m2l_tile/`` holds the same set for the tile. The engine's layout and
timing models already contain the tiles, so you need the tile's views only to simulate or
time the engine flat. In that case read ``m2l_tile.v`` beside ``m2l_top.v``, because the
top's netlist does not define the tile module.

Note that the nine SRAMs are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64``.
They have an abstract and a typical timing view but no layout, and the GDS holds them as
empty cells.

Corners and estimates
=====================

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Corner
     - Conditions
     - Used for
   * - SS
     - 0.63 V, 100 °C
     - Setup
   * - TT
     - 0.70 V, 25 °C
     - Power
   * - FF
     - 0.77 V, 0 °C
     - Hold

The SRAM views are typical only. Both SS and FF therefore read the same SRAM timing,
derated by 10% (0.90 early, 1.10 late) where the other cells and wires get 5%. All top
timing figures in this guide, and the engine's timing models at all three corners, are
estimates for that reason. Power and IR drop are estimates as well, because each SRAM
counts as its typical view's power plus 3 mW. The tile contains no SRAM, and its figures
rest on the kit's views alone.

Placement
=========

Outline and pins
----------------

The engine is 502.848 x 187.920 µm (m2l_top-route-10). Two rows of four tiles, each
121.392 x 62.640 µm (m2l_tile-route-07), lie north and south of a spine 58.32 µm high,
with channels of 4.32 µm between neighbouring tiles. The engine keeps its cells
2.16 µm inside its outline.

Place each engine with its west edge toward the logic that sends moments and interaction
records, and its east edge toward the logic that takes the local stream. Each interface
sits on one edge with both of its directions, so ``mom_tready`` and ``rec_ready`` leave
from the west edge and ``loc_tready`` enters on the east edge. Each signal pin is an M4
shape 0.288 µm deep at the edge of the outline. The pins follow one another at a pitch of
0.192 µm, centred on the engine's mid-height.

.. list-table:: Signal pins, in order from south to north (m2l_top-route-10)
   :header-rows: 1
   :widths: 10 60 10 20

   * - Edge
     - Ports
     - Pins
     - Span in y
   * - West
     - ``mom_tdata[0:63]``, ``mom_tlast``, ``mom_tready``, ``mom_tvalid``, ``clk``,
       ``rst_n``, ``rec_data[0:63]``, ``rec_ready``, ``rec_valid``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_data[0:7]``, ``ring_in_valid``, ``scan_en``,
       ``test_mode``, ``scan_in[0:8]``
     - 157
     - 78.86 to 108.84 µm
   * - East
     - ``loc_tdata[0:63]``, ``loc_tid[0:2]``, ``loc_tlast``, ``loc_tready``,
       ``loc_tuser[0:4]``, ``loc_tvalid``, ``ring_out_data[0:7]``, ``ring_out_valid``,
       ``scan_out[0:8]``
     - 93
     - 85.01 to 102.70 µm

Orientation
-----------

The engine is built in R0. MX keeps each pin on its edge and reverses the order along
it. MY and R180 put the inputs on the east side. Do not turn the engine by 90 degrees,
because its signal pins are on M4 and its supply straps on M9, and a quarter turn takes
both off their layers' routing directions.

Layers and keep-outs
--------------------

The engine routes its signals on M2 to M7, so M7 is its top routing layer. M8 and M9
carry its power mesh, and M9 is its supply layer. The abstract obstructs all layers from
M1 to M9 over the engine, so the chip routes no wire across it. Leave room in front of the
two pin spans for the chip's wires to reach the M4 pins.

The supply pins ``VDD`` and ``VSS`` are the engine's M9 straps. They are 1.6 µm wide, run
north and south across the engine, and alternate, with each rail repeating every 7.2 µm.
The chip connects to them at the bump sites (see Power and IR drop).

Connecting two engines
----------------------

Give each engine a separate ring master port. A ring frame carries a node position
(0 to 8) and no engine number, so a frame that passed through both engines would act at
the same position in each.

Clocks
======

.. list-table:: Clocks (mean arrival and skew from m2l_top-vt-04, own clock-tree check)
   :header-rows: 1
   :widths: 12 14 12 18 22 22

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup and hold
     - Mean arrival at the top's registers
     - Skew over the top's registers
   * - ``clk``
     - 1,000 ps
     - 10 ns
     - 30 ps and 8 ps
     - 643.3 ps at SS, 345.7 ps at FF
     - 45.5 ps at SS, 25.6 ps at FF
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps and 8 ps
     - 472.3 ps at SS, 259.9 ps at FF
     - 29.6 ps at SS, 20.8 ps at FF

Both clock pins are on the west edge. The insertion delay of ``clk`` is the mean arrival
at the top's registers in the table. The engine's port budgets count from that
mean arrival, not from the edge at the pin. Build the chip's tree so that it reaches the
engine's ``clk`` pin earlier, by that insertion delay, than the chip registers that
exchange data with the engine: 643.3 ps at SS and 345.7 ps at FF.

Inside the engine each port register is clocked within 50 ps of the mean arrival; sign-off
reads the farthest 12.6 ps from it at SS, ``mom_data_q[14]`` (m2l_top-vt-04).
The uncertainty
of ``clk`` stands for the jitter and for the chip's tree ahead of the pin. The skew
between the engine's pin and the chip's interface registers must therefore fit inside
the 30 ps of setup and 8 ps of hold uncertainty.

``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. Each path between the two
clocks inside the engine passes through a two-flop synchronizer or the ring's four-phase
handshake, so the chip needs no phase relation between them. The ring ports and
``ring_rst_n`` count from the mean ``ring_clk`` arrival in the table. In ``shift`` both
clocks run at 100 MHz.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are
active low. The top and each tile synchronize both resets themselves with two plain flops
on both edges, so the engine's registers see a reset assert and release on clock edges,
two edges after the pin changes. Two levels can leave reset one edge apart, which is
harmless because nothing passes between them in the first cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset
     - How you drive it
     - Where the raw pin acts
     - After the release
   * - ``rst_n``
     - Asynchronously, at any time. Inside the engine its paths are bounded to 1 ns.
       Logic that samples ``mom_tready``, ``rec_ready`` or ``loc_tvalid`` and runs on
       through a compute reset must either be reset with the engine, or have ``rst_n``
       asserted from a register on ``clk``, with that path timed through the engine to
       these outputs.
     - ``mom_tready``, ``rec_ready`` and ``loc_tvalid``, which fall with the pin
     - ``mom_tready`` and ``rec_ready`` are high at ``clk`` edge 4, so the first moment
       word and record can transfer there
   * - ``ring_rst_n``
     - From a ``ring_clk`` register of the ring master, with the ring inputs' 4 ns budget
     - ``ring_out_valid`` of the top and of each tile
     - A frame can start at ``ring_clk`` edge 4 if ``ring_in_valid`` is low at edge 3

Edge n is the n-th rising edge of the reset's clock at which the pin is high. The two
resets are independent. A compute reset leaves the ring running, and a ring reset leaves
the compute ports, the ``clk``-domain registers and ``CTRL.HOLD`` as they are. At
power-up, take the engine out of reset in this order:

#. Start both clocks, with ``test_mode`` and ``scan_en`` at 0.
#. Assert ``rst_n`` and ``ring_rst_n``, and hold each low for at least two rising edges of
   its clock. At power-up, keep ``rst_n`` low until ``ring_rst_n`` has been low at three
   rising edges of ``ring_clk``.
#. Release each reset clear of its clock's rising edge, because a release inside the
   set-up window of an edge can count from the next edge. Release ``rst_n`` at least two
   ``ring_clk`` cycles before the byte 0 of the first frame that reaches a ``clk``-domain
   register, or that access may come back not taken.
#. Send moment words and records from ``clk`` edge 4, and ring frames from ``ring_clk``
   edge 4.
#. Write the offset table before the first interaction. Neither reset clears the SRAMs,
   but an interaction that names an entry not written since the last ``rst_n`` gets
   undefined derivatives.

Port budgets
============

Every port is registered next to its pin. The exceptions are ``loc_tready``, which
drives the load enable of the local stream's output registers, and ``mom_tready``,
``rec_ready`` and ``loc_tvalid``, which are each a register ANDed with the raw ``rst_n``
(see Resets). The budget is the external
delay at the pin, the same for both directions of an interface, counted from the mean
clock arrival of the engine's registers. The minimum delay is 0 at all ports, so an input
must stay stable until that mean arrival, and an output holds until it.

.. list-table:: Budgets in ``func``
   :header-rows: 1
   :widths: 18 40 12 12 18

   * - Interface
     - Ports
     - Clock
     - External delay
     - Left inside at SS
   * - Moment stream
     - ``mom_tdata``, ``mom_tvalid``, ``mom_tlast`` in, ``mom_tready`` out
     - ``clk``
     - 450 ps
     - about 490 ps
   * - Interaction link
     - ``rec_data``, ``rec_valid`` in, ``rec_ready`` out
     - ``clk``
     - 400 ps
     - about 545 ps
   * - Local stream
     - ``loc_tready`` in, ``loc_tdata``, ``loc_tvalid``, ``loc_tlast``, ``loc_tid``,
       ``loc_tuser`` out
     - ``clk``
     - 500 ps
     - about 445 ps
   * - Ring
     - ``ring_in_data``, ``ring_in_valid``, ``ring_rst_n`` in, ``ring_out_data``,
       ``ring_out_valid`` out
     - ``ring_clk``
     - 4 ns
     - about 5.4 ns of 10 ns
   * - Scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]`` in, ``scan_out[0:7]`` out
     - ``clk``
     - 400 ps
     - about 545 ps
   * - Ring scan chain
     - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ``ring_clk``
     - 400 ps
     - not estimated

The inside figures are the specification's estimates (*Columnar-M2L specification*, Port
budgets). In ``shift`` all ports have 4 ns. ``rst_n`` has no budget, because it is
asynchronous (see Resets).

The engine was timed with each input driven by a ``BUFx4_ASAP7_75t_R`` and each output
loaded with 5 fF. If your driver is weaker or your load is larger, time the engine again
with yours, because the inside figures assume these.

Power and IR drop
=================

The engine has one supply, ``VDD`` and ``VSS`` on its M9 straps. It draws 206.5 mW at TT
on the sustained workload, tiles included, of which 1.18 mW is leakage (m2l_top-vt-04). The
closed engine drew 208.8 mW (m2l_top-route-10). Leakage rises about ten times from TT to SS:
the top's own logic cells leak 14.7 µW at TT and 155.4 µW at SS, each tile's 9.7 µW and
101.1 µW (m2l_top-vt-04, m2l_tile-vt-03).

Bump sites
----------

The engine is fed at bump sites on its M9 mesh. Each rail's bumps lie on a 43.2 µm grid,
on every sixth M9 strap of that rail, and the two rails are staggered by half a pitch in
both directions. Each bump is a 16 µm pad. ``scripts/bump_sites.tcl`` generates the sites
from the top's grid into ``signoff/m2l_top.bumps.toml``:

::

   make LEVEL=m2l_top bumps

The file lists, for each rail, the points at which the pads meet the straps, as layer, x
and y in µm. It holds 48 ``VDD`` sites (336 points) and 44 ``VSS`` sites (300 points), the
points at which the top's IR analysis fed the engine (m2l_top-vt-04). The western
column of ``VDD`` sites is centred 7.36 µm from the west edge, so its pads reach 0.64 µm
beyond the outline. The top's IR analysis fed the engine
at all of these sites, so the figures below hold only when the chip connects a bump to
each of them.

Static IR drop
--------------

The static IR drop is limited to 3% per rail, from the bump sites to the cells of the
engine. The drops of the two levels add, and the limit is split between them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 28 20

   * - Part
     - Limit
     - Measured
     - Run
   * - Top, from the bump sites to the tile pins and spine cells
     - 2%
     - 1.49% on ``VDD``, 1.87% on ``VSS`` (13.1 mV)
     - m2l_top-vt-04
   * - Tile, from its M6 pins to its cells
     - 1%
     - 0.84% on ``VDD`` (5.86 mV), 0.82% on ``VSS``
     - m2l_tile-vt-03

The top's run loaded each tile with the recovered tile's 14.28 mW (m2l_tile-vt-03) and each
SRAM with its typical view's power plus 3 mW. The 3% leaves nothing to the chip. The drop
ahead of the bump sites, in the package, the bumps and any chip wiring that feeds them, is
the chip's own. It lies outside the engine's 3%, and the chip must budget it separately.

Scan
====

Every flop of the engine is a scan flop, and the top has nine chains. Each of chains 0 to
7 runs through one tile's ``clk`` chain and then a stripe of the spine's ``clk`` flops.
Chain 8 runs through the ``ring_clk`` chains of all eight tiles, n0 to s3, and then the
spine's ``ring_clk`` flops. The scan inputs are on the west edge and the scan outputs on
the east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - Chains
     - Clock
     - Length in flops
     - Run
   * - 0 to 7
     - ``clk``
     - 4,381 each, with a tile's 3,427
     - m2l_top-route-10, m2l_tile-route-07
   * - 8
     - ``ring_clk``
     - 466, with each tile's 50
     - m2l_top-route-10, m2l_tile-route-07

To shift, set ``scan_en`` and ``test_mode`` to 1, hold ``rst_n`` high and run both clocks
at 100 MHz. The longest chain then loads in 4,381 cycles, 43.8 µs. With ``test_mode`` at 1
the internal resets come straight from the pins, so the tester controls them during
capture. The kit's scan flop has only an inverted output, so each flop inverts the data
that passes it, and a chain's length is also its number of inversions. All nine chains
flushed a pattern through the recovered netlists, tiles included (m2l_top-vt-04).

Sign-off status
===============

``make signoff`` signs off four configurations: the closed tile and top
(``signoff/m2l_tile.toml``, ``signoff/m2l_top.toml``) and the recovered ones that you receive
(``signoff/m2l_tile_vt.toml``, ``signoff/m2l_top_vt.toml``).

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Item
     - Result
     - Run
   * - Closed tile and top
     - SIGNOFF PASS, 27 and 29 checks passed
     - m2l_tile-route-07, m2l_top-route-10
   * - Recovered tile and top
     - SIGNOFF PASS, 28 and 30 checks passed; the frozen check finds only cell flavors
       changed
     - m2l_tile-vt-03, m2l_top-vt-04
   * - Setup at SS, recovered
     - Tile +6.5 ps, top +11.0 ps with no negative slack, both modes
     - m2l_tile-vt-03, m2l_top-vt-04
   * - Hold at FF, recovered
     - Tile +7.0 ps, top +9.7 ps, every mode
     - m2l_tile-vt-03, m2l_top-vt-04
   * - Vt mix (SLVT at most 32%, RVT at least 35%)
     - Tile SLVT 0.44%, RVT 87.6%; top SLVT 0.39%, RVT 91.7%
     - m2l_tile-vt-03, m2l_top-vt-04
   * - No new timing miss from the recovery
     - None, endpoint by endpoint, setup at SS and hold at FF in both modes, at both levels
     - m2l_tile-vt-03, m2l_top-vt-04
   * - ``clk`` skew over the top's registers
     - 45.5 ps at SS and 25.6 ps at FF, against 50 ps
     - m2l_top-vt-04
   * - Flat timing of both recovered levels
     - Setup +9.2 ps at SS, inside the tiles; hold +7.7 ps at FF in ``func`` and +9.7 ps in
       ``shift``
     - m2l_top-vt-04
   * - Throughput
     - 100.00 cycles an interaction in the testbench's ``workload`` run, with a frame swap
       ahead of every row of offsets
     - m2l_top-vt-04
   * - Release 1.0, commit 1904b2e
     - ``signoff run --release`` passed on the recovered tile (29 checks) and top (31 checks).
       The release predates the port-gate and frame-swap repair; the levels above have not
       had a ``--release`` run.
     - ``runs/release-1.0.rst``

These items are open, each listed in ``signoff/pending``:

* The top's cell ECO routes every net again from the stored guides, since routing only the
  changed nets does not converge on the routed top (m2l_top-eco-01).
* The engine's cell count, 272,071 logic cells against about 225,000
  (m2l_top-route-10).
* Flat setup of the recovered levels, +9.2 ps at SS inside the tiles, 0.8 ps under the
  closure's 10 ps margin (m2l_top-vt-04).

The following are not covered by any run:

* The drc check runs the deck on a sample of windows: 194 of the top's 969 and 36 of the
  tile's 91. The default draw passed on the recovered levels (m2l_top-vt-04,
  m2l_tile-vt-03), and two more draws of the top (``--seed 2`` and ``--seed 3``) passed on
  m2l_top-route-06. The windows outside the draws are not checked.
* In ``shift``, the flat timing run passes no edge through a clock gate whose SE pin is
  held at 1, so it leaves the registers behind the clock gates untimed in that mode and
  reports only their count.
* Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is not one of the sign-off
  modes.
* All top timing figures, and the power and IR drop, rest on the typical-only SRAM views
  (see Corners and estimates).
