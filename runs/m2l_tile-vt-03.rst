m2l_tile Vt recovery on the closed tile of m2l_tile-route-07
============================================================

``make LEVEL=m2l_tile vt THREADS=6`` on the closed tile of m2l_tile-route-07, beside the top's
flow, with the recovery script and margins of m2l_tile-vt-01. ``eco/vt_recover.tcl`` took
538 s at 6 threads and came out as m2l_tile-vt-01 and m2l_tile-vt-02 at 8 threads, swap for
swap:

::

    figure                       closed    recovered
    setup SS (ps)                 20.76        11.06
    hold FF (ps)                   7.44         7.44
    cells, SS (uW)               156.51       101.12
    logic cells                   31505        31505
    SLVT share                    0.55%        0.44%
    LVT share                    35.51%       11.99%
    RVT share                    63.94%       87.57%
    swaps 7478 (7443 LVT to RVT, 35 SLVT to LVT)
    batches 39, undone 1

``signoff run signoff/m2l_tile_vt.toml -j 4 --record``, beside the top's flow:

::

    PASS  frozen       18 of 18 items passed, 105 s
    PASS  slack        30 of 30 items passed, 243 s
    PASS  power        4 of 4 items passed, 590 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  gatesim      24 of 24 items passed, 1184 s
    PASS  mutants      2 of 2 items passed, 1620 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS m2l_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

========================  =================  ===============
figure (sign-off)         m2l_tile-route-07  m2l_tile-vt-03
========================  =================  ===============
setup at SS               +20.8 ps           +6.5 ps
hold at FF                +7.0 ps            +7.0 ps
power at TT (workload)    14.554 mW          14.280 mW
leakage at TT (workload)  17.62 uW           11.16 uW
static IR drop            0.85% (5.92 mV)    0.84% (5.86 mV)
========================  =================  ===============

``--record`` left ``runs/signoff.csv`` unchanged. Its own checks, leakage report and hand-off
views are in m2l_top-vt-04, which ran them after the top's recovery.
