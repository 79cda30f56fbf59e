m2l_tile routed, second run
===========================

The second routed tile carries every fix that m2l_tile-route-01 called for: the lanes'
unused slot enables driven to 0 (commit ad7ffb4), M5 straps of 0.312 µm at a 2.7 µm
pitch, 20 ps of setup and 10 ps of hold margin in repair, the ring crossings listed and
``rst_n`` held in ``shift``. It was built with ``make tile-gds tile-views THREADS=8`` at
commit d6f8826 and run through sign-off twice: once with ``--record``, which wrote
``runs/signoff.csv``, and once more after the rows that no longer failed had left
``signoff/pending``.

The first attempt at the wider straps stacked the rail vias as wide as the strap, which
blocked the M3 tracks under every strap. Detailed routing still had 3,309 violations
after three iterations, 1,732 of them M3 shorts, and was stopped. With the stacks one cut
wide (``add_pdn_connect -max_columns 1``) it converged in about 40 minutes, as before.

The smaller netlist (4,177 µm² of cells against 4,353) narrowed the tile from 126.144 to
121.392 µm, because the floorplan sizes the core from the scan netlist.

=============================  ==================  ==================
figure                         m2l_tile-route-01   m2l_tile-route-02
=============================  ==================  ==================
die                            126.1 x 62.6 µm     121.4 x 62.6 µm
SS setup WNS                   -19.5 ps            +20.8 ps
hold WNS, every mode           -16.7 ps (shift)    +7.0 ps
IR drop, VDD                   2.89%               0.84%
power at TT (workload)         14.8 mW             14.5 mW
clock insertion / skew at SS   226 / 32 ps         200 / 36 ps (own check)
utilization, final             59.6%               59.6%
placed cells, final            32,529              31,505
SLVT / RVT share               0.0% / 66%          0.6% / 63.9%
router violations              0                   0
drc markers beyond stock       0                   0
sign-off                       FAIL (ir, slack,    PASS
                               rtl, crossings)
=============================  ==================  ==================

The project's own checks passed on the final tile (``make LEVEL=m2l_tile own-checks``):
floorplan and utilization (59.6% final, 58.9% under the band), Vt shares, the M6 band (no
tile M6 shape in it, 332 of 979 tracks open from the spine edge), clock skew, the
four-state reset run and the flush of both chains.

The second sign-off run ended ``SIGNOFF PASS m2l_tile: 27 passed``, with the IR drop at
0.84% (5.9 mV), clock latency 211 ps and skew 30 ps, mutants at 86.7% and coverage at
99.2% of lines and 98.3% of branches.
