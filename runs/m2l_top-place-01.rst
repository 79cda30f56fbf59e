m2l_top placement, first run
============================

The first placement of the top, with the Booth recurrence of unit-timing-01, ended
352.7 ps short of the 1 ns period at SS. Two constraint faults made most of that figure,
and one unit path made the rest.

Commands and tool lines::

    make top-place THREADS=8
    [m2l_top] 5_place: done in 934 s
    0* | ... | -472.663 | -3796.9 | -679220.3 | 6404 | u_tile_s0/ring_in_valid
    worst slack max -352.73
    tns max -265166.12

Diagnosis
---------

The worst endpoint was ``u_tile_s0/ring_in_valid``. The raw ``ring_rst_n`` passes each
tile's ``ring_out_valid`` gate, and the reset's 1 ns bound
(``set_max_delay -to [all_registers -data_pins]``) also took in the next tile's ring input
pin, which the tile's timing view gives a setup check. From ``u_tile_n3`` that path runs
back along the die to ``u_tile_s0``. The next node is itself entering reset and drops the
cut frame, so the path is now a ``ring_clk`` path like the top's own gate, and the bound
names every register pin but the tiles' ring inputs.

Of the 5,476 failing endpoints, almost all were scan-enable pins. The flow timed
``scan_en`` and ``test_mode`` as 1 GHz inputs with a 400 ps budget, so the enable had
600 ps to reach every SDFH of the top and the tiles' pins across 520 µm. These ports
change only at the 100 MHz shift period, and the functional mode holds them by case
analysis, so the flow's scan SDC now gives their paths 10 ns with a ``set_max_delay``
from the two ports.

The same placed database, read again with both constraint fixes (``report_checks``
after ``estimate_parasitics -placement``), leaves 43 seed and 210 recurrence endpoints::

    worst slack max -75.85
    tns max -6146.79
    u_derivative_unit/u_seed/operand_b[2]_reg -> product[30]_reg   -75.9 ps
    u_derivative_unit/u_recurrence/u_params.coords[1][20]_reg      -47.7 ps

The seed path is its 17 x 17 product, whose Booth recoding and fanout took 200 ps before
the first partial-product gate. The recurrence endpoints are all parameter registers
(``scales``, ``coords``, ``d0_value``), reached from the seed's rounder and its result
mux across the spine.

Fixes for the next run
----------------------

- The tile-to-tile ring path is a ``ring_clk`` path (``constraints/m2l_top.func.sdc``).
- ``scan_en`` and ``test_mode`` get 10 ns in the flow at both levels
  (``constraints/m2l_*.scan.sdc``).
- The seed stores B as Booth digits and compresses its rows in carry-save form, and its
  parameter writes leave through a register (``rtl/m2l_seed.sv``). Every bench run
  passes, with 100.00 cycles an interaction.

=====================================  ==============  ==============
figure                                 as run          constraints fixed
=====================================  ==============  ==============
SS setup WNS                           -352.7 ps       -75.9 ps
SS setup TNS                           -265,166 ps     -6,147 ps
failing endpoints                      5,476           261
=====================================  ==============  ==============

Not checked: hold (the report stage did not run on this database), routing overflow and
the layout picture.
