Unit timing of the recurrence and the seed
==========================================

The first top placement missed setup by 394 ps at SS, and the quick unit syntheses had
shown the recurrence's arithmetic stages at 1.12 to 1.16 ns. The recurrence datapath was
rewritten so that every product stays in carry-save form to the end of its stage:
radix-4 Booth rows of the term factors and of the halved order n-2 weights, compressed to
8 rows in stage 4 and added into -T in stage 5, and the scaling by R_n as 13 Booth rows
compressed to 4 in stage 6, with the tie detected from the carry-save form in stage 7 and
the high bits added in stage 8. The loop stays at 10 cycles and the bench passes on every
run, bit-exact against the model.

Commands (SS, ideal clock, 30 ps uncertainty, zero port budgets, no wires)::

    scripts/unit_timing.sh m2l_recurrence rtl/m2l_pkg.sv rtl/m2l_recurrence_*.sv rtl/m2l_recurrence.sv
    scripts/unit_timing.sh m2l_seed rtl/m2l_pkg.sv rtl/m2l_seed_table.sv rtl/m2l_seed.sv

The earlier form was timed from the same script on the three recurrence files of commit
8fff766.

Worst endpoints::

    u_datapath/low_x[33]_reg/D        954.17 1044.30  -90.13 (VIOLATED)   earlier form
    u_datapath/scaled_0[52]_reg/D     952.65 1036.10  -83.45 (VIOLATED)   earlier form
    u_operands/gather_factor_x[19]_reg/D  954.16  669.18  284.98 (MET)    Booth form
    product[25]_reg/D                 961.50  831.63  129.88 (MET)        seed, first form
    product[28]_reg/D                 954.09  797.04  157.06 (MET)        seed, Booth digits

=====================  ==============  ==============  ================
unit                   worst arrival   worst slack     cell area (um2)
=====================  ==============  ==============  ================
recurrence, earlier    1,044 ps        -90 ps          4,161
recurrence, Booth      669 ps          +285 ps         3,246
seed, first form       832 ps          +130 ps         642
seed, Booth digits     797 ps          +157 ps         582
=====================  ==============  ==============  ================

The new form also takes 22% less cell area.

The first top placement (m2l_top-place-01) then missed by 76 ps in the seed's product.
The seed's operand stage now stores B as nine Booth digits, and the product stage
compresses the rows in carry-save form before one addition. The seed's product falls
from 832 to 797 ps here, and its 64-bit accumulate (785 ps) is now about as long.
ABC's result did not change with its delay target between 600 and 800 ps
(``UNIT_ABC_DELAY``), because the flow's ABC script sizes for delay without a target.

These figures have no placement or wire load, so they are estimates.
