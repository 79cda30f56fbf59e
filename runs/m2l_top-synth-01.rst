m2l_top first synthesis
=======================

The first synthesis of the top gives 57,611 standard cells around the eight tiles and nine
SRAMs, against the estimate of 17,000 and the ceiling of 34,000 in the specification's limits. The
recurrence alone takes 33,807 cells. The tiles are black boxes read from the tile's own
placed database (``make tile-views``), and each SRAM wrapper and unit keeps its hierarchy.

Commands and tool lines::

    make top-synth
    [m2l_top] 1_synth: done in 159 s
    Time spent: 50% 1x abc (85 sec), 15% 81x opt_expr (26 sec), ...

Cells by unit
-------------

=======================================  ========  ========
unit                                     cells     budget
=======================================  ========  ========
recurrence (``u_derivative_unit/u_recurrence``)  33,807    8,000
seed (``u_derivative_unit/u_seed``)      5,687     3,000
workspace and copy wrappers (six)        4,410
copy write port (``u_copies``)           48
drain merge (``u_drain_merge``)          6,856
moment feeder and its two wrappers       2,604
sequencer and offset wrapper             1,819
broadcast (``u_broadcast``)              1,464
ring node, clk port, registers           591
reset synchronizers and top glue         342
total                                    57,611    17,000
=======================================  ========  ========

The budget gives sequencer, feeder, broadcast, drain and ring 3,500 cells together. They take
13,334 here, half of it in the drain merge. Each register file wrapper holds 208 flops and
takes 735 cells, each RAM wrapper 439.

A separate generic-gate count of the recurrence with every submodule kept (not part of the
flow) puts 23,207 of its 29,251 gates in ``m2l_recurrence_datapath``, 4,314 in
``m2l_recurrence_operands``, 923 in ``m2l_recurrence_params`` and 807 in the issue logic with
its two offset contexts. The datapath's term multiplies and the 1/r2 scaling are where the
count must come down.

The top has 7,654 flops, all of which the scan stage swaps to SDFHx1.
