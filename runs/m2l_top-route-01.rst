m2l_top past placement, first run
=================================

The first top run past placement used the views of the first routed tile
(m2l_tile-route-01) and the scripts of commit cf5320b (``make top-global_route
THREADS=8``). It was stopped in its first detailed-routing iteration once global routing
had shown the faults below. A development copy of the same flow had found two others
before it.

Clock tree. The trunk reached the taps at about 415 ps at SS, and the columns' spine
registers were balanced with the tiles' registers within 10 ps, at about 640 ps. Every
SRAM was driven 29 to 51 ps ahead of its registers at SS.

Faults found, and their fixes:

* The raw ``rst_n`` was timed from the registers' mean arrival, about 720 ps after the
  clock edge, while its delay bound leaves latency out, so ``rst_n`` to ``loc_tvalid``
  read -675 ps. Its input delay now counts from the clock's edge.
* Long scan wires from the tiles to the spine stripes were unbuffered after stitching
  (1.8 ns slew at ``rec_data_q[58]_reg/SI``). The top's clock-tree stage now runs
  ``repair_design``.
* ``scan_in[7]`` reaches tile s3 across 450 µm of unbuffered wire, -118 ps at global
  route, because the tile's view sets no slew limit on its inputs. The top's flow now
  limits slew to 250 ps.
* The balancing loop added delay buffers to the spine and the tiles in turn, because one
  buffer (about 24 ps) exceeds twice the tolerance, and three columns ended 70 ps later
  than needed. It now stops within half a buffer.
* The trunk's nets had the names of their buffers, which OpenSTA's SPEF reader cannot
  annotate. They now end in ``_net``.

Global route, with 30 congestion iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              840211        222085           26.43%             0 /  0 /  0
    M6              723313        135454           18.73%             0 /  0 /  0
    M7              907516          1010            0.11%             0 /  0 /  0
    Total          5177199        792971           15.32%             0 /  0 /  0
    worst slack max -115.55

=============================  ==================
figure                         m2l_top-route-01
=============================  ==================
SS setup WNS, 8_repair         -7.6 ps
SS setup WNS, global route     -115.6 ps (scan_in[7] into tile s3)
FF hold after repair           +3.0 ps, 1,597 hold buffers
global-route overflow          0
=============================  ==================

Timing rests on placement or global-route parasitics and typical-only SRAM views, so
every figure here is an estimate.
