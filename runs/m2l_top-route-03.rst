m2l_top routed, third run
=========================

The top was built to GDS at commit dd04913 (``make top-handoff THREADS=8``) with the
views of the passing tile (m2l_tile-route-02), and run through part of sign-off
(``signoff run signoff/m2l_top.toml -j 6``). It went ahead of the run from a clean
checkout to find what that run would meet, and the run was stopped once the checks
below had reported. It is not a sign-off run.

Changes from m2l_top-route-02: the drain merge counts a taken word from its own valid,
long ``ring_clk`` leaves get repeaters, the spine's M5 straps take the tile's width and
pitch (0.312 µm every 2.7 µm), the M8 and M9 mesh goes from 21.6 to 10.8 µm, and the hold
margin from 5 to 10 ps.

Global routing had no overflow, with M6 at 16.6% and M7 at 0.3% of their capacity, and
-1.2 ps of setup slack after repair. Detailed routing converged to no violation in 51
minutes on 8 threads.

::

    PASS  slack      every setup and hold item; the row left from m2l_top-route-02 failed
    OPEN  crossings  fail reset/rst_n: rst_n to mom_beat_q_reg: stage 1 of 2 (mom_beat_q_reg)
                     must feed one flip-flop of its own clock and nothing else, ...
    OPEN  clocks     fail slew/func/TT: 112.48 ps (at most 60), ring_out_valid_q_reg/CLK;
                     1 of 7691 pins over
    OPEN  ir         fail drop/VDD: 2.8754 % (at most 2), 20.1 mV at u_tile_n0 (62.856, 161.082)
                     fail drop/VSS: 3.8507 % (at most 2), 27 mV at u_tile_s3 (440.004, 27.246)

Equiv, structure, design, corners, bench, exceptions, constrained, sdc, lvs, rtl, routing,
macros, coverage, power and gatesim passed. Drc, mutants and levels were not run.

What each miss led to, at commit 9d12e3d:

* The raw ``rst_n`` still reached ``mom_beat_q``, ``mom_ready_q`` and ``rec_beat_q``
  through the ``mom_tready`` and ``rec_ready`` port gates. The beats now count from the
  registered ready.
* The leaf repeaters cut the slew misses from 44 pins to one, ``ring_out_valid_q``,
  134 µm from the other registers of its leaf. A leaf's registers are now grouped by
  place, each distant group with its own repeaters.
* This was the first top IR run that loaded each tile with its own run's power
  (14.5 mW a tile). The drop moved from the register files to the tiles' pins. M7 goes
  to a 5.4 µm pitch and the M8 and M9 mesh to 7.2 µm, and each bump feeds every strap of
  its rail under its pad.

=============================  ==================
figure                         m2l_top-route-03
=============================  ==================
SS setup WNS, func             +1.9 ps
FF hold WNS, func              +1.4 ps
clk latency at SS              about 592 ps (7_cts)
IR drop, VDD / VSS             2.88% / 3.85%
router violations              0
=============================  ==================

Timing rests on typical-only SRAM views, so every top timing figure is an estimate, and
so are power and IR drop, which count each SRAM at the specification's 3 mW.
