m2l_top placement, second run
=============================

With the fixes of m2l_top-place-01 (the tile-to-tile ring path, 10 ns for the scan
ports in the flow, the seed's Booth digits and registered parameter writes), the top
meets setup at SS after placement repair.

Commands and tool lines::

    make top-place THREADS=8
    [m2l_top] 5_place: done in 746 s
    worst slack max 1.31
    tns max 0.00

The worst ``clk`` paths are in the seed's product (+2.5 to +5.7 ps), and the worst of
all is ``rst_n`` through the ``loc_tvalid`` port gate (+1.3 ps). FF hold misses by up
to 10.2 ps on ideal clocks before any hold repair.

Global route
------------

The report's global route did not converge within 20 of its 50 extra iterations in
25 minutes, so a separate session routed the same database with 3 iterations and wrote
the congested cells (``global_route -congestion_iterations 3
-congestion_report_file``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              720132        226617           31.47%             3 /  0 / 37
    M4              693115        173118           24.98%             5 /  0 / 591
    M6              646529        167248           25.87%             2 /  0 / 129
    M7              837147          4912            0.59%             0 /  0 /  0
    Total          4514735        808863           17.92%            10 /  0 / 757

All 371 congested cells lie in the spine (y = 60 to 120 µm), 324 of them at x = 380 to
400 µm. That is the pair ``u_work_odd`` and ``u_copy2``, two register files side by
side whose obstructions cover M1 to M4 over 33.6 of the spine's 48.6 µm. Every
horizontal wire from the recurrence to the east copies and the drain merge must pass
them on M6 or in the 7.5 µm strips above and below. The bands over the tiles carry no
overflow, so the broadcast and the moment feed fit (design review R8). M7 carries
0.6% of its capacity.

For a later run: split the two register-file pairs by a logic gap, or let the copies'
write buses cross on M7 over the SRAMs, and route again.

The timing figures rest on typical-only SRAM views and placement parasitics, so they
are estimates.
