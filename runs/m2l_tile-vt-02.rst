m2l_tile Vt recovery on the closed tile of m2l_tile-route-06
============================================================

``make LEVEL=m2l_tile vt THREADS=8`` on the closed tile of m2l_tile-route-06, whose layout is
that of m2l_tile-route-05, with the recovery script and margins of m2l_tile-vt-01. The
recovery came out as m2l_tile-vt-01: 7,478 swaps, SLVT 0.44% and RVT 87.57%, logic-cell
leakage 15.80 to 9.69 uW at TT and 156.51 to 101.14 uW at SS.

``signoff run signoff/m2l_tile_vt.toml -j 4 --record`` ended ``SIGNOFF PASS m2l_tile_vt: 28
passed``. Against m2l_tile-vt-01 the bench's twelve runs now include the frame-swap and
compute-reset tests, and the power goal is the closed tile's new figure.

========================  ==============  ==============
figure (sign-off)         m2l_tile-vt-01  m2l_tile-vt-02
========================  ==============  ==============
setup at SS               +6.5 ps         +6.5 ps
hold at FF                +7.0 ps         +7.0 ps
power at TT (workload)    14.254 mW       14.280 mW
power goal (closed tile)  14.528 mW       14.5545 mW
========================  ==============  ==============

``make LEVEL=m2l_tile vt-checks`` passed 5 of 5, and the own checks on the recovered tile
passed. The layout was rebuilt again by a later run, m2l_tile-vt-03.
