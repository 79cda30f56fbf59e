m2l_tile rebuilt for the repaired top RTL
=========================================

The compute-reset and frame-swap repair (commit e5137ce) changed ``m2l_top`` and
``m2l_sequencer`` only, but the tile's sign-off run reads the top's testbench, and the
workload run now carries its frames and swaps. The tile was therefore built again from an
empty ``build/`` folder with ``make LEVEL=m2l_tile gds spef views THREADS=8`` and signed off
at ``-j 4`` beside the top's flow.

The first sign-off run failed its design check and was stopped:

::

    FAIL  design       13 of 14 items passed, 42 s
            fail bench/runs: 15 runs (at most 12)

The three new bench runs had made fifteen. Commit 0eea62e lets one run hold a list of tests,
each from a compute reset, and the bench is back at twelve runs. The second run passed:

::

    PASS  slack        30 of 30 items passed, 284 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  gatesim      24 of 24 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 1825 s
    figures: bench_interaction_cycles=100 bench_cycles=57216 ... power_mw=14.554 ...
    SIGNOFF PASS m2l_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's RTL, constraints and flow are those of m2l_tile-route-05, and the layout came out
the same: +20.8 ps of setup at SS, +7.0 ps of hold in every mode, 4,296.3 um2 of cells and
31,505 logic cells on 7,604 um2 of die. The flow's stages took 2,680 s at 8 threads. Only
the power moved, from 14.528 to 14.554 mW at TT, because the workload now streams a frame
for every row of the list and the tile's moment banks see the swaps.

=======================  =================  =================
figure (sign-off)        m2l_tile-route-05  m2l_tile-route-06
=======================  =================  =================
setup at SS              +20.8 ps           +20.8 ps
hold at FF               +7.0 ps            +7.0 ps
power at TT (workload)   14.528 mW          14.554 mW
bench_cycles (workload)  57,280             57,216
=======================  =================  =================

The tile's own checks ran after the top's sign-off run (see m2l_top-route-09).
