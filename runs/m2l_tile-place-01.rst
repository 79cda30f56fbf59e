m2l_tile placement
==================

The tile closes setup at placement with 1.8 ps to spare at SS, with scan flops, clock gates,
5% OCV and 30 ps of setup uncertainty in, and ideal clocks. Hold at FF misses by 0.5 ps on
input ports only, which the hold repair after the clock tree covers. The placed tile has 31,224
cells (taps excluded) in a core of 123.984 x 60.480 um at 57.0% (57.4% with taps), with no
SLVT cell left after repair (37 SLVT cells, 0.1%).

Commands::

    make tile-place tile-report tile-image

Run time on 4 threads: synthesis 82 s, floorplan 33 s, scan swap 31 s, power grid 52 s,
placement 381 s, reports 51 s.

Results
-------

=========  ==============  ==============  =============  ============
corner     setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  overflow
=========  ==============  ==============  =============  ============
SS         +1.8            0               +10.6          0
FF         +115.8          0               -0.5
=========  ==============  ==============  =============  ============

The global route that the report runs (and does not keep) uses 25.0% of the M2 to M6
resources with no overflow. M6 carries 9.5% of its tracks, and the band stays an M6 obstruction.

Before repair, global placement left the worst setup path at -51.9 ps. ``repair_timing``
fixed the 208 failing endpoints by resizing 40 cells, 38 of them by a Vt swap.

Worst paths
-----------

The five worst ``clk`` paths all start at the ``drn_ready`` port and end at the drain output
register ``u_drain/drn_data[*]_reg``::

    600.00  600.00 v input external delay
     17.02  617.02 v drn_ready (in)
     30.32  647.33 v input106/Y (BUFx2_ASAP7_75t_L)
     44.40  718.85 v u_drain/_2836_/Y (OR2x2_ASAP7_75t_R)
     63.19  782.04 v u_drain/_2856_/Y (OA211x2_ASAP7_75t_L)
     68.41  850.45 v u_drain/place1370/Y (BUFx3_ASAP7_75t_L)
     61.87  912.32 v u_drain/_3484_/Y (OR4x1_ASAP7_75t_L)
     24.28  936.61 v u_drain/_3485_/Y (OA21x2_ASAP7_75t_L)
              936.65   data arrival time
              938.42   data required time
                1.76   slack (MET)

In ``m2l_tile_drain`` the unregistered ``drn_ready`` decides whether the output register loads
the next local, and that select fans out to all 70 bits of ``drn_data``, ``drn_local`` and
``drn_valid``. The path meets with the tile's 600 ps input budget but has no margin for the
clock tree. Registering ``drn_ready`` at the tile input, as every other input is, or a skid
register in the drain, would remove it. The worst paths inside the lanes have more than 30 ps.

The worst FF hold paths run from the input ports to their input registers (``der_data[37]``
to ``der_data_q[37]_reg``, -0.49 ps) with ideal clocks and a 0 ps minimum input delay.

Not checked
-----------

Clocks are ideal, hold is not repaired and the scan chains are not stitched yet (each SI is
joined to its own D). The 57% utilization holds only for this RTL, which was still changing.
