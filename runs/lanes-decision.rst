LANES decision at the first synthesis
=====================================

The tile was synthesized with the flow's own synthesis stage (``make tile-synth``: hierarchy kept
per unit, ABC mapping for delay at SS with an 800 ps target, LVT and RVT offered) at both lane
counts. The top was synthesized once, at ``LANES = 4``, with the tiles and SRAMs as black boxes.
Buffers and tie cells are counted apart, because synthesis settings move them most.

=====================  ==========  ==================  ==============  ===============
level                  LANES       cells               without         estimate
                                                       buffers, ties
=====================  ==========  ==================  ==============  ===============
``m2l_tile``           4           32,164              29,663          26,000
``m2l_tile``           3           29,323              27,058          about 22,750
``m2l_top`` own logic  4           57,611              53,096          17,000
=====================  ==========  ==================  ==============  ===============

The tile with three lanes comes nearer the 26,000-cell estimate (by 2,600 cells of logic,
about 9%). ``LANES`` is nevertheless kept at 4, for these reasons:

- The excess lies outside the lanes. The four lanes measure 19,448 cells against 13,000, but
  the locals (5,982 against 2,600), the moment banks (2,894 against 1,200) and the drain
  (2,811 against 1,400) do not shrink with fewer lanes. Three lanes save one lane and add the
  partial registers of the two split locals.
- Three lanes give windows of 134 cycles. The specification's throughput target of one
  interaction every 100 cycles a tile, and the specification's goal on ``bench_interaction_cycles`` of
  at most 100, would then both be missed by 34%.
- Three lanes leave the fourth derivative copy without a lane, so the spine would hold eight
  SRAMs instead of the nine that the requirements describe.

The planned sizes are corrected instead: about 32,000 cells a tile and about 57,000 for the
top's own logic, of which the derivative unit takes 43,952 (recurrence 33,807, seed 5,687, the
six register files' pin registers the rest). The recurrence and seed exceed their 11,000-cell
estimate because every element needs three 24 x 19 term products, three small-integer
products and a 46 x 24 scale product in its 10-cycle loop, each split over two stages for
1 GHz. With 53,096 cells of logic the top's first synthesis was above 1.5 times its planned
size of 34,000 cells. After the recurrence and seed changes the top synthesizes to 47,115
cells (m2l_top-synth-02), below that bound.

Total as synthesized: 8 x 32,164 + 57,611 = 314,923 cells, against 225,000 in the
requirements.

Run: flow synthesis at commit ``8fff766`` (tile, both lane counts) and the top's first
synthesis of the same tree. The ``LANES = 3`` tile was synthesized from a copy of the RTL
with only the package changed, outside the repository's build targets.
