m2l_top synthesis after the datapath changes
============================================

The top was synthesized again (``make top-synth``, commit 6b37910) after the recurrence's
products were kept in carry-save form (unit-timing-01) and the seed's operand stage was
given Booth digits (m2l_top-place-01). The tiles and SRAMs stay black boxes.

=======================================  ==========  ===================
unit                                     cells       m2l_top-synth-01
=======================================  ==========  ===================
recurrence (``u_recurrence``)            23,826      33,807
seed (``u_seed``)                        5,114       5,687
six SRAM wrappers and the copy writes    4,458
drain merge (``u_drain_merge``)          6,897
moment feeder and its two wrappers       2,604
sequencer and offset wrapper             1,819
broadcast (``u_broadcast``)              1,464
ring node, ``clk`` port, registers       591
reset synchronizers and top glue         342
total                                    47,115      57,611
=======================================  ==========  ===================

The total is now below 1.5 times the top's planned size in the specification's limits (51,000 cells), but
2.8 times the 17,000 of the estimate. The top has 7,691 flops.
