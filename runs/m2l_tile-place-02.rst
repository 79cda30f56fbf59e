m2l_tile placement, second run
==============================

The tile was placed again after the flow's scan SDC gave ``scan_en`` and ``test_mode``
the 10 ns of the shift period (see m2l_top-place-01). The RTL that the tile synthesizes
is unchanged since m2l_tile-place-01, and the netlist is the same.

Command::

    make tile-place tile-report tile-image THREADS=8

=========================  ===================  ===================
figure                     m2l_tile-place-01    m2l_tile-place-02
=========================  ===================  ===================
SS setup WNS               +1.8 ps              +4.4 ps
SS setup TNS               0                    0
FF hold WNS (no repair)    -0.5 ps              -0.5 ps
cells (taps excluded)      31,224               31,131
utilization                57.0%                56.9%
global-route overflow      0                    0
SLVT cells                 37                   9
=========================  ===================  ===================

The worst path is still ``drn_ready`` into the drain's output select::

    600.00  600.00 v input external delay
     16.90  616.90 v drn_ready (in)
     ...
     18.44  922.70 ^ u_drain/_5337_/Y (OAI21x1_ASAP7_75t_R)
                4.40   slack (MET)

The flow checks (``make LEVEL=m2l_tile check_scan checks``) pass on this database:
utilization 57.4% with taps, 56.7% under the M6 band, every one of the 3,501 flops an
SDFHx1 on ``scan_en``. Clocks are ideal and hold is not repaired.
