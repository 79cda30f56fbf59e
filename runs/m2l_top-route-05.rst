m2l_top routed with the ring trunk, closed by the Vt-swap ECO
=============================================================

This top was built at 8 threads from the clock tree of m2l_top-route-04 onwards, with the
flow of commit f6db10a and the tile of m2l_tile-route-03, whose views were written again
with its ``ring_clk`` insertion delay. Its sign-off run was
``signoff run signoff/m2l_top.toml -j 8 --record``, followed by the own checks and flat
timing.

Changes from m2l_top-route-04:

* ``ring_clk`` gets its own trunk from the pin to the middle of the spine and out to both
  ends, in place of the tree builder's tree across the die. Each tile pin and each
  register group has its own driver, and every branch is delayed until it is clocked
  with the latest one, counting each tile's own ``ring_clk`` insertion delay (55.8 ps at
  SS). At the clock tree step the branches came within 9.0 ps of each other.
* The earlier ``clk`` columns are delayed at their taps to the latest. After the tree all
  four columns came within 5.2 ps, so no delay buffer was needed.
* The new last stage ``12_eco`` swaps logic cells between Vt flavors on the routed layout.

The routed layout missed setup by 10.6 ps on three recurrence paths (``u_datapath.scaled``
at 51, 37 and 43 bits), and ``mom_data_q[50]`` was clocked 54.7 ps ahead of the mean. The
ECO swapped the 32 RVT and LVT cells on those paths to the next faster flavor and the
register's leaf clock buffer from LVT to RVT:

::

    eco: clkbuf_3_0__f_clk_spine0_net_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, mom_data_q[50]_reg/CLK leads by 54.7 ps
    eco: mom_data_q[50]_reg/CLK leads the mean clk arrival by 45.8 ps
    eco: round 0, 3 setup paths under the margin, 32 cells swapped
    eco: round 0, 0 hold paths under the margin, 0 cells swapped
    worst slack max 1.68
    worst slack min 5.29

Two ECO forms were tried first and left out. A detailed-route ECO (hold buffers and a
clock delay buffer, rerouted) was run on the routed top of m2l_top-route-04: in its first
pass the router reported about 453,000 violations, with guides on all nets and with guides
on the 8 changed nets alone, and it was stopped. A trial that also swapped a register to
LVT and SLVT read 1.7 ns of setup slack lost, so registers keep their flavor. The first
sign-off run of this layout failed lvs (``gds/wires``: six M2 shapes of the database missing
from the GDS), because the ECO session had extracted the layout itself, and
``extract_parasitics`` drops the router's patches from the wires that the session then
saved. The extraction now runs in a session of its own, the DEF keeps all 85,662 patches,
and the run below passed lvs.

Global routing had no overflow, with M6 at 16.0% and M7 at 0.3%, and -2.6 ps of setup after
repair. Detailed routing converged to no violation in 55 minutes, beside other runs.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 194 of the die's 969 windows; --seed draws others
    figures: ... setup_slack_ns=0.001679 hold_slack_ns=0.005285 ... power_mw=208.25
    SIGNOFF PASS m2l_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Crossings, equiv, rtl, gatesim, mutants, coverage, sdc, routing and levels passed too. The
port skew figure is 45.8 ps against 50 ps, and the IR run read 1.51% on VDD and 1.90% on
VSS (13.3 mV), the same as before, with each tile at its own run's 14.5 mW. drc ran its
deck on a sample of 194 of the die's 969 windows, as the command chooses them, so the
other windows are not checked by this run.

The own checks (``make LEVEL=m2l_top own-checks``): floorplan, macros, Vt shares (SLVT
0.7%, RVT 75.7%), the four-state reset run and the flush of all 9 chains passed. The clock
tree check passed at FF and failed at SS on ``clk`` alone:

==============  ============  ==================  ==================
clock           figure        m2l_top-route-04    m2l_top-route-05
==============  ============  ==================  ==================
``clk``         skew at SS    100.7 ps            91.0 ps
``clk``         skew at FF    55.4 ps             51.6 ps
``ring_clk``    skew at SS    248.2 ps            35.9 ps
``ring_clk``    skew at FF    136.2 ps            24.1 ps
==============  ============  ==================  ==================

Flat timing (``scripts/flat_sta.sh``, from this run's sign-off netlists and SPEF files)
passed: setup +1.7 ps at SS, hold +3.5 ps at FF in ``func`` and +3.3 ps in ``shift``. The
ring input registers, which missed hold by 25.5 ps in m2l_top-route-04, now meet it.

=============================  ==================  ==================
figure                         m2l_top-route-04    m2l_top-route-05
=============================  ==================  ==================
SS setup WNS                   +0.9 ps             +1.7 ps
FF hold WNS                    -0.4 ps (1 end)     +5.3 ps
clk port skew at SS            52.1 ps (limit 50)  45.8 ps
flat hold at FF                -25.5 ps            +3.5 ps
IR drop, VDD / VSS             1.51% / 1.90%       1.51% / 1.90%
power at TT (workload)         208.2 mW            208.3 mW
placed cells / logic cells     51,698 / 43,571     51,645 / 43,571
cells of every level           272,075             272,075
router violations              0                   0
sign-off                       FAIL, then OPEN     PASS
=============================  ==================  ==================

Timing rests on typical-only SRAM views, so every top timing figure is an estimate, and
so are power and IR drop, which count each SRAM at the specification's 3 mW.
