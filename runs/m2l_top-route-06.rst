m2l_top routed again, from a clean checkout at 986f6dc
======================================================

This is the top of the same ``make signoff THREADS=8`` run as m2l_tile-route-04, on a
fresh clone at commit 986f6dc with an empty ``build/`` folder. Every stage ran from
synthesis, with the flow of f6db10a (the ring trunk and the Vt-swap ECO stage), so this is
the first top built by that flow from a clean checkout. Its sign-off run used ``-j 8``.

Global routing, the ECO stage and sign-off came out the same as in m2l_top-route-05, which
had started from an older clean build's placement:

::

    9_global_route:  worst slack max -2.60, tns max -8.86, worst slack min 10.01
    eco: clkbuf_3_0__f_clk_spine0_net_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, mom_data_q[50]_reg/CLK leads by 54.7 ps
    eco: round 0, 3 setup paths under the margin, 32 cells swapped
    eco: round 0, 0 hold paths under the margin, 0 cells swapped
    worst slack max 1.68
    worst slack min 5.29

    PASS  slack        36 of 36 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 493 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  drc          3 of 3 items passed, 2292 s
            note: the deck ran on 194 of the die's 969 windows; --seed draws others
    SIGNOFF PASS m2l_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================  ==================  ==================
figure                         m2l_top-route-05    m2l_top-route-06
=============================  ==================  ==================
SS setup WNS                   +1.7 ps             +1.7 ps
FF hold WNS                    +5.3 ps             +5.3 ps
clk port skew at SS            45.8 ps (limit 50)  45.8 ps
IR drop, VDD / VSS             1.51% / 1.90%       1.51% / 1.90%
power at TT (workload)         208.3 mW            208.3 mW
placed cells / logic cells     51,645 / 43,571     51,645 / 43,571
sign-off                       PASS (29 passed)    PASS (28 passed)
=============================  ==================  ==================

Lock is the one check fewer: the clone has no locked limits beside it to compare. Coverage
reached 99.9% of lines and 99.7% of branches, and mutants 90% of all and 80% of control
faults. ``runs/signoff.csv`` did not change.

The drc check runs the deck on a sample of the die's 10 um windows. Two more draws of the
same GDS (built by the same flow in the working tree, with the same figures) were run with
``signoff run signoff/m2l_top.toml --only drc --seed 2`` and ``--seed 3``. Each ran the
deck on 194 windows and passed, with 232,498 and 234,275 markers in the stock rules. The
overlap between the three draws was not counted, so the windows outside all three are not
checked.

The own checks (``make LEVEL=m2l_top own-checks``) passed for the floorplan (channels
4.32 um), macros, Vt shares (SLVT 0.72%, RVT 75.7%), the four-state reset run and the flush
of all 9 chains. The clock tree check passed at FF (51.6 ps) and failed at SS on ``clk``,
with the same figures as before:

::

    clock     sinks                  count   min_ps  mean_ps   max_ps  skew_ps
    clk       registers               7625    552.1    602.2    643.1     91.0
    ring_clk  registers                 66    470.6    476.0    506.5     35.9
    clk skew over the registers is 91.0 ps, over 60 ps

A read of the arrivals by leaf driver on this layout shows where the spread lies. One
register (``mom_data_q[50]``, on the leaf buffer that the ECO slowed) arrives at 552 ps. The
free registers of columns 0 and 1 start at 568 ps. The latest are the gated drain-merge
entries of tiles 6 and 7 (up to 640 ps) and one free leaf net of column 2 (634 to 643 ps).
Without the single early register the spread would still be 75 ps, so the miss lies in
whole columns and gated branches rather than in a few leaves.

Flat timing (``scripts/flat_sta.sh``) passed with the same figures as before: setup +1.7 ps
at SS, hold +3.5 ps at FF in ``func`` and +3.3 ps in ``shift``.

Timing rests on typical-only SRAM views, so every top timing figure is an estimate, and
so are power and IR drop, which count each SRAM at the specification's 3 mW.
