m2l_tile Vt recovery on the closed tile of m2l_tile-route-05
============================================================

This is the tile's part of ``make signoff-vt THREADS=8`` in the clone that built
m2l_tile-route-05 and m2l_top-route-08. The clone was moved forward from 65f213c to 23f1cab
before the run; none of the closed tile's stages has an input that the move changed, and the
recovery read the closed ``11_final`` database and its SPEF as that run left them. The own
checks and the leakage report below ran in the same clone at 553fbb6, which changed none of
their scripts. At 4183588 a change to the recovery script for the top made the tile's recovery
and sign-off run again; both came out the same, figure for figure (m2l_top-vt-02).

The recovery
------------

``eco/vt_recover.tcl`` (712 s at 8 threads) swapped cells to the next slower flavor, most
setup slack first, in batches of 200, timing setup at SS and hold at FF after each batch. It
keeps the clock network's flavor and, because the top times the tile through its views,
every cell on a path from or to a port other than ``scan_en`` and ``test_mode``. Margins: 11 ps
of setup at SS and 7 ps of hold at FF, or the closed slack where that was lower.

::

    figure                       closed    recovered
    setup SS (ps)                 20.76        11.06
    hold FF (ps)                   7.44         7.44
    leakage SS (uW)              156.51       101.12
    logic cells                   31505        31505
    SLVT share                    0.55%        0.44%
    LVT share                    35.51%       11.99%
    RVT share                    63.94%       87.57%
    swaps 7478 (7443 LVT to RVT, 35 SLVT to LVT)
    batches 39, undone 1
    candidates 10069, refused 2626 on their own paths and 0 elsewhere

Leakage of the tile's cells (``make LEVEL=m2l_tile vt-leakage``, ``eco/report_leakage.tcl``,
each corner's cell views in a state-independent sum):

=======================  ==============  ==============  ==========
figure                   closed          recovered       change
=======================  ==============  ==============  ==========
leakage at TT            15.80 uW        9.69 uW         -39%
leakage at SS            156.51 uW       101.14 uW       -35%
SLVT, LVT, RVT share     0.55, 35.51,    0.44, 11.99,
                         63.94%          87.57%
=======================  ==============  ==============  ==========

Sign-off's own leakage figure, at TT on the workload's states, fell from 17.68 uW
(m2l_tile-route-05) to 11.20 uW.

Sign-off
--------

``signoff run signoff/m2l_tile_vt.toml -j 4 --record``, beside the top's recovery:

::

    PASS  frozen       18 of 18 items passed, 89 s
    PASS  slack        30 of 30 items passed, 166 s
    PASS  ir           2 of 2 items passed, 1188 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  gatesim      24 of 24 items passed, 1530 s
    PASS  mutants      2 of 2 items passed, 2014 s
    SIGNOFF PASS m2l_tile_vt: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The frozen check finds no change to ports, logic, clock tree, placement, pins, pin order,
outline or any routing layer; 7,477 cells changed master (one went SLVT to LVT to RVT).

=============================  ==================  ==================
figure (sign-off)              m2l_tile-route-05   m2l_tile-vt-01
=============================  ==================  ==================
SS setup WNS                   +20.8 ps            +6.5 ps
FF hold WNS, every mode        +7.0 ps             +7.0 ps
clock skew (sign-off's)        30.0 ps             30.0 ps
power at TT (workload)         14.528 mW           14.254 mW
IR drop, worst rail            0.84%               0.84% (5.85 mV)
die area (goal 7,800 um2)      7,604 um2           7,604 um2
=============================  ==================  ==================

Sign-off reads the worst setup path 4.6 ps worse than the recovery did. Its path,
``g_lane[1].u_lane/product_keep[2]_reg`` to ``u_locals/local_value[424]_reg/D``, read 11.3 ps
in the recovery's timing and in the endpoint check. The sign-off modes drive the tile's clock
pins with a ``BUFx4_ASAP7_75t_R`` (``constraints/m2l_tile.clock_drivers.sdc``), which the
flow's constraints leave out because the top's tree drives them; the slower edge at the pin
reaches the gated capture branch and the free launch branch differently. The recovery's
setup margin therefore holds in the tile as the top clocks it, not in the stand-alone
sign-off modes, where 6.5 ps remain.

Own checks
----------

``make LEVEL=m2l_tile vt-checks`` passes 5 of 5: the Vt mix (SLVT 0.44%, RVT 87.57%) and, in
both modes, no endpoint that met setup at SS or hold at FF in the closed tile misses it now.
Worst slacks, closed and recovered: ``func`` setup 20.76 and 11.06 ps, ``func`` hold 8.29
and 8.29 ps, ``shift`` setup 509.11 and 495.16 ps, ``shift`` hold 6.38 and 6.38 ps. Hold lost
at most 0.83 ps at any endpoint.

``make LEVEL=m2l_tile own-checks`` on the recovered tile (``OWN_SOURCE=build/m2l_tile_vt
OWN_STAGE=vt_recover``) passes every check: floorplan, macros, Vt mix, the clock tree at SS
and FF, the four-state reset run, the scan flush and the free M6 band. ``clk`` skew is 35.7 ps
at SS and 13.4 ps at FF, mean insertion 199.7 ps at SS and 103.6 ps at FF, as in
m2l_tile-route-04.

Views
-----

The tile's views were written again from the recovered layout, one corner a session and with
no driving cell on the clock pins (``views_ss``, ``views_ff``, ``views_tt``, 25 to 29 s each).
The recovered top (m2l_top-vt-01) reads them.
