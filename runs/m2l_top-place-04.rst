m2l_top placement, fourth run
=============================

m2l_top-place-03 met setup but its global route overflowed 606 times after 5
iterations, all in the spine beside the register-file pair ``u_work_odd`` and
``u_copy2``. A register file is 33.6 µm tall and obstructs M1 to M4, so in a 48.6 µm spine
every horizontal wire from the recurrence to the east copies, the broadcast's east
columns and the drain merge had to pass the pair on M6 or in two 7.5 µm strips. The
spine was raised to 58.32 µm (``FLOORPLAN_SPINE_HEIGHT``), which widens each strip to
12.4 µm and the die to 521.856 x 187.920 µm. Nothing else changed.

Commands and tool lines::

    make top-place top-report top-image THREADS=8
    worst slack max 0.50
    tns max 0.00

=============================  ==================  ==================
figure                         m2l_top-place-03    m2l_top-place-04
=============================  ==================  ==================
spine height                   48.6 µm             58.32 µm
die                            521.9 x 179.3 µm    521.9 x 187.9 µm
SS setup WNS                   +0.7 ps             +0.5 ps
SS setup TNS                   0                   0
FF hold WNS (no repair)        -10.2 ps            -10.2 ps
standard cells                 48,588              47,476
LVT / RVT / SLVT               10,665 / 37,868 /   9,579 / 37,852 /
                               55                  45
global-route overflow          606 (5 iterations)  0 (5 iterations)
routing usage                  18.0%               14.0%
=============================  ==================  ==================

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              840230        212995           25.35%             0 /  0 /  0
    M4              816175        153219           18.77%             0 /  0 /  0
    M6              723313        121939           16.86%             0 /  0 /  0
    M7              907516          1162            0.13%             0 /  0 /  0

The worst ``clk`` path is still the seed's product (``digit_b[6]_reg`` to
``product[27]_reg``, +0.5 ps). Hold at FF misses by up to 10.2 ps at the SRAM inputs
(``u_moment_ram1/req_q_reg`` to ``u_moment_ram1/u_macro``) with ideal clocks. The
flow checks pass on this database, with 58.296 µm between the tile rows and no cell in an SRAM
halo or beside a tile.

The engine now has 8 x 31,131 + 47,476 = 296,524 placed standard cells. Timing rests on
typical-only SRAM views and placement parasitics, so it is an estimate.
