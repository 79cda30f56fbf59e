==========================
Columnar-M2L specification
==========================

Columnar-M2L runs the multipole-to-local (M2L) step of the long-range solver on
order-3 real Cartesian expansions. Eight tiles each hold the 20 local coefficients of
one target box. For every interaction the top builds the 84 derivatives of 1/r, orders
0 to 6, at the interaction's offset once and broadcasts them to all eight tiles. Each
tile adds the contraction of its own source box's 20 moments with those derivatives
into its locals. A tile spends one window of W = ceil(400 / LANES) valid cycles on an
interaction. The engine is built with four lanes, so W is 100 and the engine completes
eight interactions every 100 cycles at 1.0 GHz.

The top, ``m2l_top``, is a spine between two rows of four tiles. From west to east the
spine holds the input registers, the sequencer with its offset table, the moment
feeder with its two buffers, the seed and the recurrence with their workspaces and
the derivative copies, and the drain merge with the output registers. The tile,
``m2l_tile``, is hardened once and placed eight times.

You will find the ports, the record and frame formats, the local stream and the
register map in *Columnar-M2L interface*. This document covers the units behind them,
the arithmetic, the floorplan and the clocking, and derives the main sizes and margins.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Name
     - Details
   * - Hardened tile
     - ``m2l_tile``
     - ``u_tile_n0`` to ``u_tile_n3`` in the north row (R0), ``u_tile_s0`` to
       ``u_tile_s3`` in the south row (MX). Column c, counted from the west, holds
       ``u_tile_nc`` and ``u_tile_sc``. Tile index t is 0 to 3 for n0 to n3 and 4 to 7
       for s0 to s3.
   * - Top
     - ``m2l_top``
     - Spine logic, nine SRAMs and the eight tiles
   * - Offset table
     - ``u_offset_ram``
     - ``fakeram_256x64`` behind ``m2l_ram_256x64``
   * - Moment buffers
     - ``u_moment_ram0``, ``u_moment_ram1``
     - ``fakeram_256x64`` behind ``m2l_ram_256x64``
   * - Workspaces
     - ``u_work_even``, ``u_work_odd``
     - ``fakeregfile_128x64`` behind ``m2l_regfile_128x64``
   * - Derivative copies
     - ``u_copy0`` to ``u_copy3``
     - ``fakeregfile_128x64`` behind ``m2l_regfile_128x64``, one per lane
   * - Lanes per tile
     - ``LANES`` in ``m2l_pkg``
     - 4. The tile also elaborates with 3, but the derivative unit writes exactly four
       copies, and the broadcast's withhold rule and the drain merge are written for
       four lanes, so LANES = 3 is not built.
   * - Compute clock
     - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - Ring clock
     - ``ring_clk``
     - 10 ns in both modes, asynchronous to ``clk``
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - Active low, one per clock domain
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` at 1 and runs both clocks at 100 MHz

The macro inside every SRAM wrapper is ``u_macro``. Each wrapper registers the macro's
inputs and its read data beside the macro, so a read presented in cycle 0 returns its
data in cycle 3.

Data flow
=========

An interaction record names an entry of the offset table and, for each tile, a box of
the current moment frame or "none". The sequencer reads the offset and passes the
interaction to the seed, the feeder and the window queue. The seed forms 1/r and the
per-order scale factors. The recurrence builds orders 1 to 6 from the two orders below
and writes every element into all the derivative copies. While the tiles run window
i-1, the feeder sends each tile the 20 moments that window i needs. In window i the top
reads each copy at its lane's element and broadcasts the result. The tiles multiply
and accumulate, and at the end of a list their locals drain through the column buffers
and the merge onto the local stream.

Number formats
==============

Offsets, moments and derivatives
--------------------------------

An offset is three signed 16-bit fields x, y and z in Q4.12, in box units. It is the
target box centre minus the source box centre. Moments and derivatives are 24-bit
two's complement with one binary point per order. For a multi-index k = (a, b, c) the
order is n = a + b + c.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Quantity
     - Order
     - Fraction bits
     - Range
   * - Derivative D(k)
     - n = 0 to 6
     - 23 - n
     - ±2^n
   * - Moment M(k)
     - m = 0 to 3
     - 20 + m
     - ±2^(3 - m)
   * - Product and accumulator of local order l
     - l = 0 to 3
     - 43 - l
     - 48-bit product, 64-bit accumulator

A product of a moment of order m with a derivative of order l + m has
(20 + m) + (23 - l - m) = 43 - l fraction bits whatever m is. Every product of one
local therefore shares one binary point, and the accumulate needs no shifter.

Results are bit-exact against the reference model for every input. The accuracy below
is claimed for r ≥ 2 box units. Closer offsets can wrap.

Folding of signs and factorials
-------------------------------

The tile applies no weight to any product. Local j gains, for each moment i,
``acc[j] += M[i] * D(k_j + k_i)``. The host folds every sign, factorial and multiplicity
into the moments and locals. For charges q at positions y relative to the source box
centre, the moment is

::

   M(k) = sum over charges of q (-y)^k / k!,   stored as M(k) * 2^(20 + |k|)

with k! = a! b! c!, and the local coefficient is

::

   L(k) = acc(k) / (k! * 2^(43 - |k|))

so that the potential at a point t relative to the target box centre is the sum of
L(k) t^k over the 20 locals. Moments and locals are indexed by multi-index rather than
stored as symmetric tensors, so no multiplicity weights arise.

Accuracy
--------

Each recurrence step keeps every product at full width and rounds once, half to even.
An element therefore carries half an LSB of its own order plus the errors of the
orders below it. An order's binary point must hold its largest element, which over the
standard interaction list is reached at r = 2. Within order 6 the plain derivatives
spread by the factor k!, from 8 for (2, 2, 2) to 720 for (6, 0, 0), and all elements
fall as 1/r^(n+1) against their fixed point.

The reference model's float64 check (``model/check_float.py``) compares every element
with a float64 evaluation of ∂^k(1/r). It runs 400 random offsets with 2 ≤ r ≤ 5.2 and
the 189 offsets of the standard interaction list. The list offsets are the target box
minus the source box with components -3 to 2, the target child sitting at the low
corner of its parent. The table gives the worst error of each order relative to the
order's largest element at the same offset, and in LSBs of the order. The 20,000-offset
column is the same comparison over 20,000 random offsets from the check's generator
and seed. Every figure is measured.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 16 16 20

   * - Order n
     - Fraction bits
     - Largest abs(D) over the list
     - Worst relative error, 589 offsets
     - Worst relative error, 20,000 offsets
     - Worst error in LSBs, 589 offsets (at r = 2)
     - Worst error in LSBs, 20,000 offsets with r > 4.5
   * - 0
     - 23
     - 0.5
     - 2.27e-5
     - 2.26e-5
     - 95
     - 26
   * - 1
     - 22
     - 0.25
     - 6.77e-5
     - 6.86e-5
     - 71
     - 9.0
   * - 2
     - 21
     - 0.25
     - 1.35e-4
     - 1.68e-4
     - 71
     - 4.3
   * - 3
     - 20
     - 0.375
     - 2.70e-4
     - 2.76e-4
     - 95
     - 2.6
   * - 4
     - 19
     - 0.75
     - 4.66e-4
     - 5.78e-4
     - 144
     - 2.3
   * - 5
     - 18
     - 1.875
     - 1.32e-3
     - 1.51e-3
     - 259
     - 2.3
   * - 6
     - 17
     - 5.625
     - 2.56e-3
     - 3.33e-3
     - 498
     - 2.4

At small r the seed dominates. One Newton step leaves 1/r low by up to 2.3e-5, which is
95 LSB of order 0 at r = 2, and the recurrence amplifies it about 30 times by order 6
along an axis. Far offsets are limited by the fixed binary points instead. At the
list's far corner, offset (-3, -3, -3) with r = 5.2, the largest order-6 element is
only about 205 LSB, so a single LSB there is already 4.9e-3 of the largest element.
Every largest element is at least a factor of 2 below the format's limit.

The same check contracts random charges through the model and compares the potential
with a float64 evaluation of the same truncated expansion. Each of its 200 trials takes
one of the 189 list offsets at random, 8 charges with values uniform in -0.5 to 0.5 at
points uniform in the source box, and 16 targets uniform in the target box. In the
worst of these trials the model differs from the float64 expansion by 4.7e-5 of
sum(abs(q)) / abs(R), and the order-3 truncation differs from the direct sum by 9.6e-3
of sum(abs(q)) / abs(R). Both are the worst of those trials and not bounds.

Accumulator bound
-----------------

Moments and derivatives are at least -2^23, so a product is at most 2^46 in
magnitude. A sum of 2^17 - 1 products is at most 2^63 - 2^46 and fits the 64-bit
accumulator exactly. Each interaction adds 20 products to every local, so a list is
exact for up to 6,553 interactions. A longer list wraps modulo 2^64 without any flag.

The testbench's ``bound`` run drives the largest products the formats allow near
r = 2. It runs one list of 6,553 interactions at offset (2, 0, 0) with every moment at
-2^23. The largest accumulator reaches 2^57.26, below the 2^63 limit.

Sequencer
=========

The sequencer takes the records from the interaction link's input register and acts
on them strictly in link order.

* A table write stores its offset in ``u_offset_ram`` at the record's index.
* An interaction reads its offset from the table. Because the table is read and
  written in link order, the interaction sees the table as it stands when the
  interaction is accepted. The sequencer pushes the offset, the slots and the list
  flags to three queues: the seed and recurrence, the feeder, and the window queue. An
  interaction is the first of its list when the interaction before it ended a list, or
  when it is the first since the reset.
* A frame swap is queued behind the interactions before it and leaves the record queue
  at once. It takes effect when the fill buffer holds a complete frame and the feeder
  has sent the moments of every interaction before the swap. It then exchanges the two
  buffers, and the new fill buffer is empty. Interactions after the swap read their
  offsets and start the recurrence without waiting, and only their feed waits for the
  swap. Each feed queue entry counts the swaps due before it, and a further counter
  holds the swaps after the last queued interaction, up to three each.
* A reserved record is taken and ignored.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Queue
     - Entries
     - Contents
   * - Record queue
     - 4
     - Records from the link, one gated register each
   * - Offset queue
     - 2
     - Offsets for the seed, counting table reads in flight
   * - Feed queue
     - 2
     - Slot fields for the feeder, each with the swaps due before it
   * - Window queue
     - 3
     - ``ctl_first`` and ``ctl_last`` of each window

The head of the record queue stops while an interaction finds the offset, feed or
window queue full, and while a swap finds three swaps waiting after the last queued
interaction. ``rec_ready`` is low while ``CTRL.HOLD`` is
set and while the record queue has no room for the records already on their way, so
records behind a waiting head are taken until the record queue is full.

Interactions are counted from 0 after the compute reset, in link order. Interaction k
uses copy slot k mod 3, recurrence context k mod 2 and moment bank k mod 2. Window i
starts when the derivatives of interaction i are complete in its copy slot, its moments
have been sent to every tile, and window i-1 is issuing its last valid cycle.

Seed
====

Reciprocal square root
----------------------

The seed turns an offset into the order-0 derivative D0 and the six scale factors R_n of
about 2^25 / (n r²). It runs ahead of the recurrence, takes one offset at a time, and is
not part of the recurrence loop. Every step is an exact integer operation. ``>>`` is an
arithmetic shift that rounds toward minus infinity, and ``RNE(v, k)`` shifts v right by
k bits rounding half to even, or left by -k bits when k is negative.

::

   s   = x*x + y*y + z*z                32 bits unsigned, 24 fraction bits
   p   = bit position of the leading one of s, 0 to 31 (0 when s = 0)
   q   = p - (p mod 2)
   M   = s << (30 - q)                   Q2.30, m = M / 2^30 in [1, 4)
   idx = {p mod 2, the six bits of s below the leading one}
                                         bits below bit 0 of s read as 0
   Y0  = TABLE[idx]                      16 bits unsigned
   t   = (M * Y0 * Y0) >> 32             Q2.30
   h   = 3 * 2^30 - t                    signed Q2.30
   y1  = (Y0 * h) >> 18                  about 2^29 / sqrt(m)
   D0  = RNE(y1, q/2 - 6)                wrapped to 24 bits signed
   W   = (y1 * y1) >> 26                 about 2^32 / m
   R_n = RNE(W * C_n, q - 1)             n = 1 to 6, wrapped to 24 bits unsigned

The table holds 128 entries of ``TABLE[idx] = round(2^16 / sqrt(m_mid))``, where j is
the low six bits of idx and m_mid is 1 + (j + 0.5) / 64 for parity 0 and
2 + (2j + 1) / 64 for parity 1. No entry is a tie, and every entry is below 2^16. The
constants C_n = round(2^16 / n) are 65536, 32768, 21845, 16384, 13107 and 10923 for
n = 1 to 6. One Newton step from this table leaves y1 below 2^29 / sqrt(m) by a
relative error of at most about 1.5 · 2^-16. For r ≥ 2, s is at least 2^26, so the
shifts of D0 and R_n are both right shifts.

Step program
------------

The seed is a step program around one 17 x 17 multiplier with three stages (operand
registers, product, 64-bit accumulate) and a rounder that shifts right by 0 to 30
places, half to even. The operand stage stores B as nine radix-4 Booth digits, and the
product stage compresses the nine rows in carry-save form before its one addition. A
product issued in step k reaches the accumulator at the end of step k + 2, so a step
that reads the accumulator comes three steps after the last product it needs. Wide
operands are split into 17-bit pieces and their products are added at the matching
shift. Every parameter write leaves the seed through a register, so it reaches the
recurrence one cycle after its step.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Work
   * - 0 to 2
     - x², y² and z² into the accumulator
   * - 5
     - Load s into the mantissa register
   * - 6
     - Normalize, two bits a cycle, until bit 31 or 30 is set. The step repeats once
       for every 2-bit shift j (at most 15).
   * - 7
     - Look up Y0
   * - 8, 9 and 12
     - M · Y0
   * - 13 to 15 and 18
     - M · Y0 · Y0, then h
   * - 19, 20 and 23
     - Y0 · h, then y1
   * - 24 to 26 and 29
     - y1², then W
   * - 30
     - Wait until the next recurrence context is free, then write the offset into it
       and start y1 · 64
   * - 31 to 43
     - Finish y1 · 64, then W · C_n for n = 1 to 6, two products each
   * - 34 to 46, even steps
     - Round and write D0 at step 34 and R_n at step 34 + 2n

If the seed takes an offset at the end of cycle 0, it reaches step 30 in cycle 31 + j.
For 2 ≤ r < 8, j is 1 or 2. With a free context the offset reaches the recurrence's
context in the next cycle, D0 four cycles after the offset and R_n 4 + 2n cycles after
it. It takes the next offset 17 cycles
after step 30.

Recurrence
==========

Arithmetic
----------

The copies hold the plain derivatives D(k) = ∂^k(1/r), because only these let the host
fold every constant of the contraction into the moments and locals. Order n is built
from orders n-1 and n-2 and scaled by 1/r², following
n r² D(k) = -(2n-1) Σ k_i x_i D(k - e_i) - (n-1) Σ k_i (k_i - 1) D(k - 2e_i). For
k = (a, b, c) of order n = 1 to 6:

::

   S1 = a*x*D(a-1,b,c) + b*y*D(a,b-1,c) + c*z*D(a,b,c-1)
   S2 = a(a-1)*D(a-2,b,c) + b(b-1)*D(a,b-2,c) + c(c-1)*D(a,b,c-2)     n >= 2 only
   T  = (2n-1)*S1 + (n-1)*S2*2^11
   D(a,b,c) = RNE(-T * R_n, 38), wrapped to 24 bits signed

Terms with a zero weight are left out. The pipeline folds the order weights into the
term factors before the operands arrive. The order n-1 terms use the factors
-(2n-1) k_i x_i, formed from the offset held in the context, and the order n-2 terms
the weights -(n-1) k_i (k_i - 1), with k_i (k_i - 1) equal to 2, 6, 12, 20 or 30. S1
has 36 - n fraction bits and S2 has 25 - n, hence the factor 2^11. S1, S2 and T are
exact. T fits 46 bits and T · R_n fits 70 bits, both signed. D(0, 0, 0) is D0 from the
seed.

Element order and words
-----------------------

Elements follow the canonical order. Within order n, c runs from 0 to n, then b from
0 to n - c, and a = n - b - c. The element index is
e(k) = n(n+1)(n+2)/6 + position within the order, so orders 0 to 6 start at indices
0, 1, 4, 10, 20, 35 and 56 and end at 83. Moments and locals use the same order for
indices 0 to 19.

Order n sits in ``u_work_even`` when n is even and in ``u_work_odd`` when n is odd.
Each workspace holds two contexts, and context i uses words 32i to 32i + 31. Within an
order, position p of the order is in word offset + floor(p / 2), in bits [23:0] for even
p and [47:24] for odd p. Every result is written alone, under the write mask, in the
cycle it is rounded, so that the first element of a word never waits for its partner.
Order 6 is read by no later order and goes only to the copies.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Workspace
     - Order
     - Word offset in the context
     - Words
   * - ``u_work_even``
     - 0
     - 0
     - 1
   * - ``u_work_even``
     - 2
     - 1
     - 3
   * - ``u_work_even``
     - 4
     - 4
     - 8
   * - ``u_work_odd``
     - 1
     - 0
     - 2
   * - ``u_work_odd``
     - 3
     - 2
     - 5
   * - ``u_work_odd``
     - 5
     - 7
     - 11

Operand streams
---------------

Order n reads order n-1 from one workspace and order n-2 from the other. Six operand
streams feed element (a, b, c) of order n without row buffers. An unused operand reads
as zero.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Operand
     - Used when
     - Source
   * - X1 = D(a-1, b, c)
     - a ≥ 1
     - A stream over order n-1. At an even position it reads the word, uses the low
       half and keeps the high half. At an odd position it uses the kept half.
   * - X2 = D(a, b-1, c)
     - b ≥ 1
     - The X1 operand of the context's previous element
   * - X3 = D(a, b, c-1)
     - c ≥ 1
     - A second stream over all of order n-1 that keeps a whole word. It reads its
       word when it needs an even position. When X1 reads in that step, X3 reads one
       step early instead.
   * - Y1 = D(a-2, b, c)
     - a ≥ 2
     - A stream over order n-2, like X1
   * - Y2 = D(a, b-2, c)
     - b ≥ 2
     - The Y1 operand of the context's element two steps back
   * - Y3 = D(a, b, c-2)
     - c ≥ 2
     - A stream over order n-2 that runs an odd distance, 2(n - c) + 1 positions,
       behind Y1, so the two never read in the same step

Each step therefore reads at most one word from each workspace. An offset needs 48
word reads from the even workspace and 50 from the odd one for 132 and 141 operands,
2.79 operands a word read. Each context keeps 192 bits of stream registers. You can
print every element's positions and reads with
``python3 model/recurrence_schedule.py --table``.

Schedule
--------

Two contexts hold two offsets in flight. Offset k uses context k mod 2 and copy slot
k mod 3. One element issues a cycle, and the younger context has priority because its
low orders are bound by the loop and the older context's high orders are not. Whole
orders are the unit of dependency. After the last element of an order, the context
waits 9 cycles, so its next order issues 10 cycles later.

An offset starts when all of the following hold, and issues its first element in the
cycle after the start.

* The seed has written its D0 into the context.
* Fewer than three copy slots are held. A slot is held from an offset's start until the
  broadcast's ``slot_free`` pulse for it.
* The older context is idle or has issued 54 elements.

A context is free for the seed's next offset 7 cycles after its last issue, when the
last element has read its scale factor.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Issue cycles, relative to the offset's first issue
   * - Lone offset
     - Orders 0 to 6 at 0, 10 to 12, 22 to 27, 37 to 46, 56 to 70, 80 to 100 and 110
       to 137. The last write is presented in cycle 146.
   * - Steady state
     - Orders 0 to 5 at 0, 10 to 12, 22 to 27, 37 to 46, 56 to 70 and 80 to 101, and
       order 6 at 113 to 171. The last write is presented in cycle 180.

In steady state the period repeats every 100 cycles. Relative to the younger offset's
first issue, the younger offset issues at 0, 10 to 12, 22 to 27, 37 to 46, 56 to 70 and
80 to 99. The older offset issues its element 55 at 1, elements 56 onwards at 13 to 21,
28 to 36 and 47 to 55, and element 83 at 71. Cycles 2 to 9 and 72 to 79 are idle, which
gives 84 issues in every 100 cycles.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - Choose a context and present the workspace reads
   * - 1
     -
     - Pick the context's offset and form the weights -(2n-1)k and -(n-1)k(k-1)/2, the
       second halved since k(k-1) is always even
   * - 2
     -
     - Form the factors -(2n-1)k · x for the three axes
   * - 3
     - Gather
     - The read data arrives. Pick the six operands.
   * - 4
     -
     - Recode the three factors and the three halved order n-2 weights into radix-4 Booth
       digits, form the 51 partial-product rows of -T and compress them to 8 rows in five
       carry-save levels
   * - 5
     -
     - Compress the 8 rows to 2, add them into -T in 46 bits and fetch R_n
   * - 6
     -
     - Recode R_n into 13 Booth digits, form the rows of -T · R_n with 2^37 for rounding,
       and compress the 14 rows to 4
   * - 7
     -
     - Compress the 4 rows to 2, add bits [37:0] for their carry, and find from the
       carry-save form whether bits [37:0] of the sum are all zero
   * - 8
     -
     - Add bits [61:38] with that carry, clear the lowest result bit if bits [37:0] were all
       zero (round half to even). Take D0 for order 0.
   * - 9
     - Write
     - Present the write to the workspace and to all four copies

The workspace samples the operand read at the end of cycle 1. The write presented in
cycle 9 lands at the end of cycle 10, and a dependent read presented in cycle 10 is
sampled at the end of cycle 11. The loop is therefore 10 cycles from read sample to
dependent read sample, which matches the 10-cycle order step above. A loop of 11 cycles
would stretch the windows to 105 cycles.

RTL assertions check that no element issues within 9 cycles of an element of the two
orders below it in the same context, that every write is presented exactly 9 cycles
after its reads, that each step reads one word at most from each workspace, that a
scale factor is written before its order uses it, and that offsets complete in order.

Completion
----------

``der_ready`` is a one-cycle pulse for each offset, in order, in the cycle after the
write of its element 83 is presented. A copy read presented in that cycle already
returns the new data. In steady state an offset spans 181 cycles from its first issue
to its last write, and ``der_ready`` comes 198 cycles after its copy slot was freed. An
offset that enters an empty recurrence reaches ``der_ready`` 185 cycles after the seed
takes it when no other offset follows it, and 219 cycles when the next offset follows at
once. To keep 100-cycle windows, offset k must be offered to the seed no later than
75 cycles after window k-3 starts.

Derivative copies
=================

Every result is written into all four copies, one copy per lane. Two offsets are in
the recurrence while the lanes read a third, so each copy rotates three slots of 42
words (126 of its 128 words). Element e of slot s sits in word 42s + floor(e/2), in bits
[23:0] when e is even and [47:24] when e is odd. Bits [63:48] are unused. Each result is
written as it is rounded, under the write mask, so words 0 and 17, whose halves belong
to different orders, need no special case.

The lanes read the slot of the current window, and the recurrence writes the other two.
The broadcast pulses ``slot_free`` in the cycle after it presents a window's last copy
read, and an offset starts only while fewer than three slots are held, so a copy word
is never written before its last read.

Moment feeder
=============

Two buffers, ``u_moment_ram0`` and ``u_moment_ram1``, alternate as the fill buffer,
which takes the moment stream, and the read buffer, which feeds the tiles. A frame
holds up to 34 boxes packed at 480 bits a box, 255 words. The feeder keeps the moment
port closed while the fill buffer is full (see *Columnar-M2L interface*, Buffers and
swaps).

During window i-1 the feeder reads the boxes that interaction i names from the read
buffer, eight SRAM reads a box, converts them to two moments a word and sends each
tile ten words on ``mfd_data``, tiles 0 to 7 in turn, with that tile's own
``mfd_valid`` and ``mfd_bank`` = i mod 2. A slot of "none" sends ten zero words, so the
tile runs the window with zero moments. Eight tiles take 80 of every 100 cycles.

Two rules keep feed words out of the bank that a window is reading. Window i starts
only after its whole feed has been sent, and no feed path to a tile is longer than the
broadcast path, so window i finds its moments in place. The feeder starts the reads
for window i+1 only when window i has issued its first valid cycle, and a feed word
needs its SRAM read and the spine registers, so it reaches a tile after the tile has
taken the last product of window i-1 from the same bank.

Broadcast
=========

In valid cycle c of a window, lane l works on product p = l·W + c, which is local
j = floor(p / 20) and moment i = p mod 20. Copy l is read at element
e(k_j + k_i), and ``der_data`` carries the four elements, lane l in bits
[24l + 23 : 24l]. ``der_valid`` marks the valid cycles, ``der_first`` the first valid
cycle of the window, and ``ctl_first`` and ``ctl_last`` qualify the window with
``der_first``. The broadcast is registered at the copy outputs, in the spine centre,
again at each tile column and at each tile's input. The markers travel with the data,
so tiles need not see them in the same cycle. A withheld cycle is a cycle with
``der_valid`` low, and the window then takes more than W cycles.

The broadcast decides the start of the next window and counts ``der_ready`` in the
cycle it arrives. In steady state the recurrence writes the last element of a slot
only two cycles before a back-to-back window start needs it.

Tile
====

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 45

   * - Port
     - Dir
     - Width
     - Details
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - Raw resets. The tile synchronizes them itself.
   * - ``der_data``
     - in
     - LANES × 24
     - Lane l element in bits [24l + 23 : 24l]
   * - ``der_valid``, ``der_first``, ``ctl_first``, ``ctl_last``
     - in
     - 1 each
     - ``ctl_first`` and ``ctl_last`` are sampled with ``der_first``
   * - ``mfd_data``, ``mfd_valid``, ``mfd_bank``
     - in
     - 48, 1, 1
     - Moment 2i in bits [23:0] and 2i + 1 in [47:24], ten words a window, i = 0 to 9
   * - ``drn_data``, ``drn_local``, ``drn_valid``, ``drn_ready``
     - out, out, out, in
     - 64, 5, 1, 1
     - Drain, valid/ready toward the top
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``, west short edge
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``, east short edge
   * - ``tile_id``
     - in
     - 3
     - Constant from the top, read back in the tile's ID register
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Chain 0 on ``clk``, chain 1 on ``ring_clk``

The broadcast, feed and ``tile_id`` inputs are registered at the tile input, and the
ring bytes pass through the node's one register stage. ``drn_ready`` is the one input
used ahead of a register, in the drain's load enable, because the drain must know in the
same cycle whether its word was taken. The top drives it from a register. Every output
comes from a register, and ``ring_out_valid`` is also gated with the raw ``ring_rst_n``.

MAC schedule
------------

The tile has LANES 24 x 24 signed multipliers. It counts valid cycles c = 0 to W-1
from ``der_first``. In valid cycle c, lane l forms p = l·W + c and, when p < 400,
multiplies moment i = p mod 20 of the window's bank by its ``der_data`` element and
adds the product into local j = floor(p / 20). Lanes act only on valid cycles.

With four lanes lane l owns locals 5l to 5l + 4, and local 5l + g takes its 20
products in cycles 20g to 20g + 19. Each lane owns its own locals, so the products of
one local never meet in one cycle. All four lanes start on moment 0 and share one
moment multiplexer and one set of counters.

Cycle t below is the cycle in which a valid word is on the tile pins.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Work
     - Registered at the end
   * - t
     - Pins
     - Input registers
   * - t+1
     - Window count, moment index, bank select, 40:1 moment multiplexer
     - Operands, valid, slot and the write, merge and finish flags
   * - t+2
     - Four 12 x 12 partial products
     - 4 x 24 bits
   * - t+3
     - Sum to a 48-bit product, decode the slot one-hot
     - Product, enable and keep
   * - t+4
     - Accumulate the kept or zero base plus the product
     - Accumulator (gated clock) and its pending flag
   * - t+5
     - Drain pointer, 20:1 local multiplexer, load if the drain register is free
     - ``drn_data``, ``drn_local``, ``drn_valid``

With LANES = 3 (W = 134, not built) locals 6 and 13 are split. Lane 1 forms moments 14
to 19 of local 6 in cycles 0 to 5, and lane 2 forms moments 8 to 19 of local 13 in
cycles 0 to 11, each into a 64-bit partial register of its own. The owner lane adds the
partial sum once, together with its first product of the local (cycle 120 for local 6,
cycle 126 for local 13). The tile passes its unit test in this form.

Accumulators and moment banks
-----------------------------

Products are 48 bits, sign-extended to 64 and added modulo 2^64. In a window with
``ctl_first`` the first product of a local writes its accumulator, and every later one
adds. Each of the 20 accumulators sits behind its own clock gate, enabled in the
cycles in which that local is written.

The tile holds two moment banks of 20 × 24 bits. A feed word writes bank ``mfd_bank``
at the pair index given by a counter that advances on every ``mfd_valid`` and wraps at
10. Each of the 20 pair registers sits behind its own clock gate, which saves about
1,900 hold multiplexers. A window reads the bank equal to the tile's window parity,
which is 0 after the compute reset and toggles at every ``der_first``. Window 0 reads
bank 0, window 1 bank 1, and so on.

The tile has 40 clock gates, 20 for the moment pairs and 20 for the accumulators.

Drain
=====

In a window with ``ctl_last``, a local is ready to drain once its last product is in.
The g-th local of lane l is j = 5l + g, and group g is the g-th local of every lane of
every tile. Each tile offers its locals on ``drn_*`` in the order (g, l) with
``drn_local`` = j, through one drain register. The merge sends one word a cycle in the
fixed order (g, t, l) to the ``loc_*`` output registers. The stream order and the
``loc_tlast`` rule are given in *Columnar-M2L interface*, Local stream.

A word can leave the tile 6 cycles after the pin cycle of its local's last product.
Counting window cycles at the tile pins, with no idle cycles and ``drn_ready`` high, the
drain register takes group g's words at the end of cycles 20g + 24 + l, and they are on
``drn_*`` in cycles 20g + 25 to 20g + 28, in lane order. An RTL assertion in the tile
checks that no local is written again before it has been drained, and one in the merge
checks the drain order.

Each tile's drain runs along the spine, not over the tiles, into a buffer at its tile
column. The buffers hold 2 words for tiles 0, 1, 2 and 4, and 4 words for tiles 3, 5, 6
and 7, and each drives ``drn_ready`` from a register. Two merge stages at columns 1 and
3, each a register with a skid entry, take the words in merge order. The stage at
column 1 serves columns 0 and 1. The stage at column 3 passes those words on and serves
columns 2 and 3. The output registers at the east end have a skid entry as well, and
``loc_tready`` drives their load enable directly.

The next list's first window starts at once. Its first product of a local, in cycle c,
rewrites the accumulator at the edge that ends cycle c + 4, and cycle 20g is the first
valid cycle that writes any local of group g. In a window with ``ctl_first``, the top
therefore withholds valid cycle 20g, for g = 0 to 4, until every tile has handed every
word of group g of the previous list end to its column buffer. A word in a column buffer
no longer depends on the accumulator. Cycle 20g may issue two edges after the edge that
takes the group's last word from the last tile. When the local stream is held off, the
withheld cycles stop the windows, the queues fill and ``rec_ready`` falls.

The column buffers are there for throughput. The merge reaches the late tiles of its
order last, and with one drain register per tile their last groups left the tiles too
late. The plain withhold rule then withheld 11 to 20 cycles at every list end, and the
workload ran at 100.08 to 100.57 cycles an interaction. The deeper buffers let tiles 3,
5, 6 and 7 hand over a whole group ahead of their turn. Tile 4 needs only two entries
because the first merge stage can hold two more of its words.

Top latencies
=============

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - From, to
     - Cycles
   * - Record taken at ``rec_*``, offset offered to the seed (queues empty)
     - 6
   * - Offset taken by the seed, ``der_ready``
     - 185 alone, about 220 with the next offset right behind
   * - ``der_ready``, window start decision
     - 0 (same cycle)
   * - Window start decision, first copy read presented
     - 1
   * - Window cycle decided, ``der_data`` at the tile pins
     - 6 (5 after the copy read)
   * - Record taken, ``der_first`` at the tile pins (pipeline empty)
     - 197 alone, about 232 with the next record right behind
   * - Last feed word sent, earliest window start
     - 2
   * - Word taken on ``drn_*``, ``loc_tvalid`` high (when its turn in the merge order
       has come)
     - 3 for columns 0 and 1, 2 for columns 2 and 3
   * - Last word of group g taken from a tile, cycle 20g may issue
     - 2 edges
   * - Last copy read presented, ``slot_free``
     - 1

Ring
====

The configuration ring is an 8-bit daisy chain on ``ring_clk``. It runs from the
``ring_in`` pins through an input register, the top's node (position 0), nodes n0 to
n3 (positions 1 to 4), nodes s0 to s3 (positions 5 to 8) and an output register to the
``ring_out`` pins, one register stage a node. A node decodes each frame as it passes,
replaces the read data and status bytes of frames addressed to it and passes every
other byte unchanged. It ignores header bits [6:4] and sends idle bytes as 0. The frame
format, the timing rules and the register map are given in *Columnar-M2L interface*,
Configuration ring.

Each node has a ring half on ``ring_clk`` and a ``clk`` half. Registers in the
``ring_clk`` domain are accessed directly. Registers in the ``clk`` domain are reached
through a four-phase request and acknowledge handshake, with ``m2l_sync`` on both
lines, the address and write data held stable while the request is high and the read
data held stable while the acknowledge is high. The idle state of the handshake,
request and acknowledge low, is the reset state of both halves, so a reset of either
half while idle raises no request and repeats no transfer.

Edge E_k below is the ``ring_clk`` edge at which the node's register takes byte k of a
frame. A passing byte leaves the node in the cycle after its edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Edge
   * - Ring-domain write lands
     - E2
   * - Ring-domain read data enters byte 4
     - E4
   * - ``clk``-domain read request rises
     - E1. The acknowledge must be in the first synchronizer flop at E2, so that it is
       seen at E4.
   * - ``clk``-domain write request rises
     - E2. The acknowledge must be in the first synchronizer flop at E3, so that it is
       seen at E5.
   * - Taken bit decided
     - E4 for a read, E5 for a write
   * - Request falls
     - E5, or earlier if valid falls inside the frame
   * - Acknowledge low again
     - About E7, so a frame after one idle cycle is served

The ``clk`` half therefore has one ring period to answer. It needs about 2.2 ns in
simulation, the two synchronizer flops and the access. A request is raised only while
the synchronized acknowledge is low. While ``rst_n`` is asserted the ``clk`` half never
acknowledges, so ``clk``-domain accesses come back not taken. After its reset the
``clk`` half is not armed and takes no request until it has seen the request low, and
the first request it sees is the one sampled at ``clk`` edge 1 after the release of
``rst_n``. A request that is still raised at that edge is never performed and comes back
not taken, and this rule keeps it from acting later.

After ``ring_rst_n`` rises, the synchronizer releases at the second edge, a node stops
ignoring bytes at the third edge if valid is low, and the first byte can be taken at the
fourth. The top's ring input passes no byte into the chain until it has sampled
``ring_in_valid`` low, so a frame cut by the end of the reset never enters the chain.
After its reset, and after the sixth byte of an over-long frame, every node ignores the
bytes it receives, passing them unchanged, until it has seen valid low.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Each
level, the top and every tile, synchronizes both raw resets itself with
``m2l_reset_sync``, which passes both edges through two plain flops. The synchronized
reset asserts two edges after the pin falls and releases two edges after it rises, so
every register sees its reset change on a clock edge. All other registers have a
synchronous reset from the synchronized signal, because ASAP7's scan flops have no
asynchronous reset. Data registers that are always written before they are read have
no reset. ``test_mode`` bypasses the synchronizer so that scan capture controls the
reset from the pin.

The raw resets are used only at port gates next to the pins. At the top
``mom_tready``, ``rec_ready`` and ``loc_tvalid`` are ANDed with ``rst_n`` and with the
port gate register, and ``ring_out_valid`` with ``ring_rst_n``. Every tile ANDs its
``ring_out_valid`` with ``ring_rst_n``. These outputs fall with the reset pin and not
two or three edges later. The port gate register samples ``rst_n`` ANDed with the
synchronized reset, so it is low from the first edge at which the pin is low until edge
3 after the release. A moment word or record counts for the logic behind its port only
if the gate register saw ``rst_n`` high at the edge that took it, and the drain merge
counts a local as taken only while the gate register is high. The ports and the logic
behind them therefore agree on every transfer, and even after the shortest allowed
pulse the three outputs stay low until the synchronized reset has cleared that logic.
At the first edge at which ``rst_n`` is low the merge can still count a local that the
pin refused. That list end is lost with the rest of the merge's state before
``loc_tvalid`` can rise again.

``rst_n`` is asynchronous, and its paths to the gates, to the gate register and to the
first synchronizer stages are bounded by a ``set_max_delay`` of 1 ns. ``ring_rst_n`` is
driven from the ring master's ``ring_clk`` domain like the other ring inputs, with their
4 ns budget, so its paths are timed to ``ring_clk``.
Because every level synchronizes for itself, two levels can leave reset one edge apart.
This is harmless, because nothing passes between the levels in the first cycles after a
release.

A reset of the compute domain alone returns every ``clk``-domain register to its reset
value. The record queues are empty, both moment buffers are empty with buffer 0
filling, no list is open, the interaction number, window parity and counters are 0, and
``CTRL.HOLD`` is clear. The SRAMs are not cleared. The ring keeps passing traffic.

A reset of the ring domain alone returns the ring halves to their reset values. Frames
in the chain are lost and the ``SCRATCH`` registers read 0. The ``clk``-domain registers
keep their values, ``CTRL.HOLD`` included, and the compute logic runs on.

What each port does during and after each reset is given in *Columnar-M2L interface*,
Resets.

Clock gating and scan
=====================

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``m2l_clock_gate`` wrapper. The
wrapper turns its clock on while its domain's synchronized reset is asserted, so that
gated registers take their synchronous reset, and drives the cell's SE pin from
``scan_en``. Port registers run on the ungated clock.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Level
     - Gates
     - Gated registers
   * - Tile
     - 40
     - 20 moment pair registers, 20 accumulators
   * - Spine
     - 39
     - Record queue 4, offset queue 2, feed queue 2, moment feeder 3, column buffers
       24, merge stages 4

Scan is inserted after synthesis by the project's scripts, which swap every flop for
``SDFHx1_ASAP7_75t_R`` and stitch the chains in the layout. ASAP7's scan flops give
only QN. In the RTL, ``scan_out`` is tied to 0. Each tile has two chains, chain 0 on
``clk`` and chain 1 on ``ring_clk``. The top has nine chains, each in one clock
domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Top chain
     - Clock
     - Contents
   * - 0 to 7
     - ``clk``
     - Tile t's chain 0, then one of eight stripes of the spine's ``clk`` flops
   * - 8
     - ``ring_clk``
     - Every tile's chain 1, n0 to s3 in series, then the spine's ``ring_clk`` flops

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.

The chains are stitched by location after placement (``flow/6_scan_stitch.tcl``). In
the tile, each chain runs through bands of rows 5.4 µm high, west to east in one band and
back in the next. At the top, the spine's ``clk`` flops are split by height into eight
stripes, the four southern ones for the south tiles, and each stripe is joined west to
east, so that it ends near the ``scan_out`` pins on the east edge. The ``ring_clk`` flops
are joined in bands like the tile's. Each scan input and output gets a port buffer. No
chain ends on a synchronizer's first stage, because the next chain element would then load
that stage. The stage writes ``scan_chains.tsv`` with each chain's length, which is also
its number of inversions, and ``tests/gatesim/run_flush.sh`` shifts a pattern through
every chain of the final netlist.

Floorplan
=========

Tile floorplan
--------------

The tile is a 2:1 rectangle at 58% utilization, about 100 x 50 µm from the cell
estimate (see Sizes and margins), and the scan netlist sets its final size. The
lanes take the spine-side half of the tile, and the locals, moment banks and drain
take the outer half. All ports except the ring sit on the long edge that faces the
spine, on M5, in the order of the data flow, with the broadcast in the middle, the
moment feed and control beside it and the drain toward the east end. ``ring_in_*``
sits on the west short edge and ``ring_out_*`` on the east one.

The tile routes on M1 to M6. A band along the spine edge, one third of the tile
height, holds no tile M6 wiring, so that the top can run the broadcast and the moment
feed east-west over it. Because the lanes fill the spine-side half at the tile's own
density, the cells under the band are no denser than the tile as a whole. The tile
grid has M1 and M2 rails, M5 straps, and M6 straps outside the band, which are the
tile's supply pins.

Top floorplan
-------------

The top is about 450 x 160 µm. Four tiles sit in the north row in R0 and four in the
south row in MX, so that every tile faces the spine with the same edge. Neighbouring
tiles are separated by plain channels of at most 12 µm. The spine between the rows is
at least 46 µm high and holds, from west to east:

#. the input registers, the sequencer and ``u_offset_ram``,
#. ``u_moment_ram0``, ``u_moment_ram1`` and the feeder,
#. in the centre, the seed, the recurrence, ``u_work_even``, ``u_work_odd`` and
   ``u_copy0`` to ``u_copy3``,
#. the column buffers, the merge stages at columns 1 and 3, and the output registers.

Every SRAM stands upright with its pin edge facing the logic that uses it. The top
routes signals up to M7. M8 and M9 carry a power mesh fed at bump sites on M9, never
over every strap, and M7 straps join it to the tile and spine grids. The moment,
interaction, clock, reset, ``ring_in`` and ``scan_in`` pins sit on the west edge, and
the local stream, ``ring_out`` and ``scan_out`` on the east edge. The ring runs from
the top's node to n0 and east along the north row, returns west to s0 and runs east
along the south row to the output register.

Clocking
========

``clk`` enters on the west edge and runs along the spine as a trunk with a tap at each
tile column. Each tap drives the spine registers of its column and the ``clk`` pins of
the column's two tiles. Each tile's ``clk`` pin is driven ahead of the spine registers
by that tile's insertion delay, as its timing view gives it, so that tile and spine
registers are clocked together. Each SRAM's clock pin is driven about 30 ps ahead of
the registers beside it, for hold at the fast corner (see Sizes and margins). The SRAM
offset is set by the clock tree, not by the RTL.

``ring_clk`` has its own trunk to the ring registers of the top and the tiles. It runs
from the pin to the middle of the spine and out to both ends, because the top's ring
registers sit at the west and east ends, and its branches are delayed until every ring
register is clocked with the latest one. The two clocks are asynchronous, and every path between them passes through
``m2l_sync`` or a handshake and is bounded by a ``set_max_delay`` in the constraints.

The tile's trees are built by the tree builder with ``BUFx12`` at the root and ``BUFx4``
and ``BUFx8`` below. Clock wires are estimated with M5's resistance, because the
platform's default clock estimate is more than twice it.

The top's ``clk`` trunk (``flow/7_cts_m2l_top.tcl``) is built as follows:

#. Repeaters every 65 µm carry the clock from the pin to the middle of the spine.
#. The root splits west and east to a node midway between each pair of tile columns,
   and each node drives the taps of its two columns, so that every tap is equally far
   from the root.
#. Each tap drives a buffer beside the ``clk`` pin of each of its two tiles, a spine net
   that carries the column's registers, and a gate net that carries the column's clock
   gates. The tree builder then builds a tree below each spine net, each gate net and each
   clock gate. The gates have a net of their own because on the spine's tree a gated
   register sees the gate and the gate's own tree after a leaf of the spine's tree: in
   m2l_top-route-06 the gated branches ran 12 to 50 ps behind the free registers of their
   column.
#. In each column, the tiles, the free registers and each gated branch are delayed until
   they are clocked, at SS, with the latest of them as the balancing began, one delay
   buffer for each 25 ps. A tile's registers are the tile pin's arrival plus the tile's
   insertion delay, which is the mean clock arrival at the tile's registers, written beside
   each timing view in the same session. The target stays fixed over the rounds, so that a
   branch that a buffer takes past it does not pull the others after it.
#. Delay buffers are then inserted ahead of the taps of the earlier columns, one for each
   25 ps that a column's registers run ahead of the latest column.
#. Each SRAM gets a clock buffer of its own, hung on the tree of the registers that drive
   its inputs, at the lowest level that leads those registers by at least 25 ps at SS.

The top's ``ring_clk`` trunk is built in the same script:

#. Repeaters every 65 µm carry the clock from the pin to the middle of the spine, and an
   arm of equally spaced repeaters runs from there to each end of the ring's loads.
#. Each tile's ``ring_clk`` pin is driven by a buffer of its own from the nearest arm
   repeater, and the registers near each arm repeater get a net of their own, driven
   from their middle, below which the tree builder builds a tree.
#. Each branch is delayed, one delay buffer for each 25 ps, until its registers are
   clocked with the latest branch at SS. A tile's registers are its pin's arrival plus
   its own ``ring_clk`` insertion delay, written beside its timing view.
#. A ring leaf whose registers lie more than 50 µm from its buffer gets repeaters of its
   own, one for each distant group of registers.

The routed top then goes through two ECO stages, whose result is the top's final layout.
Both time the layout from the SPEF that a session of its own extracted from it.

``flow/12_eco.tcl`` adds cells on the routed layout. On the extracted arrivals at SS it takes
every leaf of the ``clk`` tree, each tile's pin driver and each SRAM's clock buffer to within
half a 25 ps step of a common target, the latest branch less half a step. Each column is
first delayed at its tap by the whole steps that take its median branch to the target, and
each branch then by the steps left. A leaf net that also clocks buffers or clock gates keeps
them: its registers alone move to a delay chain split off the net. An SRAM is delayed until
its clock leads the target by 50 ps at SS (``ECO_SRAM_LEAD``), which lands near the middle of
the 20 to 40 ps lead that the own check asks at FF, since the routed top's leads at FF run
0.55 to 0.62 of those at SS (m2l_top-route-07).

Before it repairs hold, the stage times the edits on the routed layout's parasitics. The
first buffer of each delay chain stands where the pin that it replaced stood, so
``flow/spef_rename.py`` gives it that pin's node in the routed net's SPEF, which the stage
reads again; the new nets between the buffers get the clock wire's capacitance for their half
perimeter. Timed with the buffer's input on its driver instead, a scan link between two
columns read 13.2 ps of hold before routing and -6.4 ps after it (m2l_top-route-07); with
the moved node it read 1.2 ps. The stage then adds hold buffers on the paths under 12 ps of
hold slack at FF (``ECO_HOLD_BUFFER_MARGIN``), 7 ps over the closure's 5 ps, because the
router's new wires still move single paths by up to 7 ps. Each tile input pin under 19 ps of
hold at FF, 7 ps more for the tile's view (see the swap stage below), then gets a hold buffer
ahead of it, where its setup keeps 30 ps. Every other cell is locked while
the new cells are legalized, and the router repairs the wiring between ``global_route
-start_incremental`` before the edits and ``-end_incremental`` after them. By default every
signal wire is then routed again from the stored guides (``ECO_ROUTE_SCOPE = all``). Routing
only the nets with a pin on a new or moved cell (``changed``) does not converge on this
layout, because a new router session counts 363 spacing violations between the clock nets'
pin access and the supply rails in the unchanged wiring, which the deck does not find and
which the router does not remove (m2l_top-eco-01). Where the router stops on a pin without
an access point, the stage destroys that net's wires and routes again. The antenna check,
fill and ``global_connect`` follow, and the stage stops on any routing or antenna violation.

``flow/13_eco_swap.tcl`` swaps logic cells between the LVT, RVT and SLVT flavors, which share
their outlines and pins, so that no cell moves and no wire changes. On the extracted layout
it takes three steps:

#. The leaf clock buffer of each port register that runs more than 45 ps ahead of the
   mean clock arrival, at either corner, is swapped to a slower flavor, inside the 50 ps
   that sign-off allows.
#. Every logic cell on a path under 11 ps of setup slack at SS is swapped to the next
   faster flavor, where its hold slack keeps at least 10 ps.
#. On each path under 7 ps of hold slack at FF, the logic cell nearest the endpoint whose
   setup slack keeps at least 30 ps is swapped to the next slower flavor.

Registers and clock gates keep their flavor. The margins are those that the closure asks of
the top, 10 ps of setup at SS and 5 ps of hold at FF, with 1 ps more for setup and 2 ps more
for hold, because flat timing read hold 1.8 ps worse than the top alone (m2l_top-route-06).
A path into or out of a tile takes 16 ps more for setup and 7 ps more for hold. The tile's
timing view holds the tile's own clock and data delays as fixed arcs, which the top's
on-chip variation (5% on cells and wires) does not derate, while flat timing derates them:
on m2l_top-eco-02 flat timing read the scan input into ``u_tile_s3`` 16.2 ps worse at SS than
the top alone, and the one into ``u_tile_n0`` 6.5 ps worse at FF. The stage reads the
parasitics before the constraints, as sign-off does, because the constraints count the port
budgets from the register nearest the mean clock arrival, which only the wired arrivals find.

Vt recovery
-----------

The closed layouts, the tile's ``11_final`` and the top's ``13_eco_swap``, reach their timing
with more LVT and SLVT cells than the product's Vt mix needs. A later ECO,
``eco/vt_recover.tcl`` (``make LEVEL=m2l_tile vt``, then ``make LEVEL=m2l_top vt``), brings
each level back toward RVT on a copy of the closed database, which stays as it is:

#. It loads the closed layout with its extracted SPEF at SS and FF, parasitics before
   constraints, and times it with the flow's constraints, in which ``scan_en`` is free, so
   that the paths of both modes are timed.
#. The candidates are every logic cell with a slower flavor, most setup slack first. The
   clock network's cells keep their flavor, registers may swap. The tile also keeps every
   cell on a path from or to a port other than ``scan_en`` and ``test_mode``, and every load
   of those paths' nets, because the top closed against the arcs of the tile's views. The
   top keeps every cell on a path into or out of a tile, other than the clock pins' paths,
   and every load of their nets: flat timing of a first recovered top, which held those
   paths only to the swap stage's extra margins, read the scan input into ``u_tile_n3``
   47.6 ps and the broadcast into ``u_tile_n0`` 39.0 ps worse at SS than the top alone, and
   missed setup by up to 13.5 ps (m2l_top-vt-01).
#. Cells are swapped to the next slower flavor (SLVT to LVT, LVT to RVT) in batches of 200,
   and setup at SS and hold at FF are timed after each batch. A batch that leaves any
   endpoint under the margin, or adds a slew or capacitance violation, is undone; from the
   first such batch on, a swap is kept only while its own paths keep the setup margin, and a
   failing batch is tried again in halves down to the single cell at fault. A swapped cell
   goes back in the queue for its next flavor.
#. It saves the recovered database, its netlist and DEF; GDS and SPEF are written in
   sessions of their own, and the tile's views again, one corner a session.

The margin is 11 ps of setup at SS and 7 ps of hold at FF, the swap stage's: the closure
asks the top for 10 and 5 ps, and flat timing read 1 to 2 ps worse than a level alone. At the
top a path into or out of a tile takes 16 ps more for setup and 7 ps more for hold, for the
reason given for the swap stage, where a path through a tile pin still has cells that the
recovery may swap. An endpoint that the closed layout already has under the
margin keeps its closed slack as its floor. No cell moves and no wire changes, since the
flavors of a cell share outline and pins; the sign-off configurations
``signoff/m2l_tile_vt.toml`` and ``signoff/m2l_top_vt.toml`` hold ports, logic, clock tree,
placement, pins, outline and every routing layer to the closed database. The recovered top
reads the recovered tile's views.

The tile's flow constraints leave its clock pins undriven, as the top's tree drives them,
while its sign-off modes drive them with a ``BUFx4_ASAP7_75t_R``. The recovery's margin
therefore holds for the tile as the top clocks it; the stand-alone sign-off read the worst
setup path of the recovered tile 4.6 ps below the recovery's figure (m2l_tile-vt-01).

Clock budgets
-------------

The budgets follow from the period, 1,000 ps, the uncertainty and sign-off's rule for port
registers:

* Port registers. Sign-off holds every register on a port path within 5% of the period,
  50 ps, of the level's mean clock arrival, at every corner. The ECO keeps them within 45 ps.
* Uncertainty. The 30 ps of setup uncertainty and 8 ps of hold uncertainty stand for the
  jitter and for the chip's tree ahead of the pin. They are not spent on the level's own
  tree.
* Skew. A path between two registers of a level loses the difference of their arrivals
  from its setup slack at SS, or from its hold slack at FF. The port-register rule lets the
  tree cost a port path 5% of the period, and a path between registers is given the same:
  at each corner the latest ``clk`` register of a level is at most 50 ps after the
  earliest. The budget holds at both levels, over each level's own registers.
* Insertion delay. The 5% derate applies to the clock cells and wires as well, early on one
  side of a path and late on the other, so the part of the tree that a path's two registers
  do not share costs about 10% of its delay at SS. That cost is also held to 5% of the
  period: at most 500 ps of clock path below the deepest point that any two registers of a
  level share. At the top that point is the root of the spine trunk, which every path
  between the halves shares, and the budget is 500 ps from it to the latest register at
  SS. The trunk from the pin to the root is shared by every path, and the chip's tree meets
  the pin that much earlier. In the tile that point is the ``clk`` pin, and the tile's
  budget is 300 ps at SS: it is what is left of the top's 500 ps below the root after about
  150 ps from the root to a tap and up to 50 ps for the buffer that drives the tile's pin.

The own clock-tree check (``scripts/check_clock_tree.tcl``) holds each level to these
budgets at SS and at FF, with the budgets set in the level's flow settings
(``CLOCK_SKEW_BUDGET_PS``, ``CLOCK_BELOW_ROOT_BUDGET_PS``, ``CLOCK_ROOT_PIN``).

Power grid and IR drop
======================

The static IR drop is at most 3% per rail in all. Because the drops of the two levels
add, the budget is split into 1% inside the tile and 2% from the top's bump sites to
the tile pins and spine cells. Each SRAM counts as its view's power plus 3 mW. The top's analysis applies each
tile's own workload power, from the tile's run on the sustained workload, at that
tile's M6 supply pins. A top IR run in which any tile draws no current is a failed run,
because it would understate the drop in the straps and mesh that feed the tiles.

The top's grid has M5 straps of 0.312 µm every 2.7 µm, as the tile's, M6 straps every
5.4 µm, M7 straps of 0.544 µm every 5.4 µm, and a mesh of 1.6 µm straps every 7.2 µm on M8
and M9. M7 to M9 carry almost no signal wires. The tiles' eight loads, about 116 mW, come
down this mesh to their M6 pins.

The top is fed at bumps on its M9 mesh. Each rail's bumps lie on a 43.2 µm grid, on every
sixth M9 strap of that rail, and the two rails are staggered by half a pitch in both
directions. Each bump is a 16 µm pad, which meets every strap of its rail that lies wholly
under it, each at three points. The sites
are generated from the grid by ``scripts/bump_sites.tcl`` (``make LEVEL=m2l_top
bumps``) into ``signoff/m2l_top.bumps.toml``, which the top's sign-off configuration
includes.

Sizes and margins
=================

Figures marked as estimates rest on the cell estimate or on the typical-only SRAM
model, and are replaced by measured figures as the runs come in.

Cells
-----

The estimates below set the outlines. The quick unit syntheses map one unit at a time
outside the flow, so their counts are not the flow's and differ from it in mapping and
settings. The counts of the flow's own synthesis go in the first-synthesis record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - Unit
     - Estimate
     - Quick unit synthesis
     - Details
   * - Tile, four lanes
     - 26,000
     - 20,370 (ASAP7 RVT, abc -D 1000)
     - Estimate: lanes 13,000, locals 2,600, moment banks 1,200, drain 1,400, inputs
       and schedule 600, ring 600, repair and scan the rest. Unit synthesis: locals
       3,287, moment banks 2,449, drain 1,390, schedule, inputs and ring about 700,
       the four lanes the rest.
   * - Derivative unit
     - 11,000
     - 36,637 (flow-like mapping, SS)
     - Estimate: recurrence 8,000, seed 3,000. Unit synthesis: recurrence 27,715
       (arithmetic 18,986, operand gather 5,554, context parameters 2,129, issue and
       contexts 1,046), seed 4,475 (table 339), copy writes 37, and 4,410 in the pin
       registers of the six SRAM wrappers.
   * - Top logic
     - 17,000
     - 43,636 generic cells
     - Estimate: derivative unit 11,000, sequencer, feeder, broadcast, drain and ring
       3,500, repair and scan 2,500. Unit synthesis, generic cells before mapping:
       derivative unit 33,169, drain merge 5,922, moment feeder 1,651, broadcast 1,351,
       sequencer 1,021, top registers 220, port registers 170, ring node and ``clk``
       port 126, reset synchronizers 6.
   * - Engine
     - 225,000
     -
     - Eight tiles and the top logic, plus nine SRAMs (estimate)

The specification's cell settings, 52,000 for the tile and 34,000 for the top, are ceilings at
twice each estimate, because synthesis settings alone move the count by half. The size
target is the placed count against 225,000. Note that the quick count of the derivative
unit alone is above the top's setting of 34,000, so the top's count must be read from
the first synthesis. The column buffers account for about 2,500 to 3,500 cells of the
drain merge.

Cycle budget
------------

At 1.0 GHz a stage has 1,000 ps, less 30 ps of setup uncertainty and a 5% derate,
which leaves about 900 ps at SS. The tile splits its 24 x 24 multiply into partial
products and a sum. The recurrence keeps every product in carry-save form to the end of
its stage and does the carry-propagate additions in the stage after, as the pipeline
table above shows.

Quick unit syntheses (``scripts/unit_timing.sh``, the flow's synthesis script, SS, an
ideal clock, zero port budgets and no wires) give first estimates; the run is
unit-timing-01 in the run records. The recurrence's worst stage takes 669 ps (the gather
of the term factors), where the earlier form, with 23 x 12 half products and a scaling in
three 8-bit slices, took 1,044 ps in the half products. The seed's worst is 797 ps, in its
17 x 17 product, and 785 ps in its 64-bit accumulate. The tile misses by up to about 50 ps in the
multiply, sum and accumulate stages with RVT cells only, and has 190 ps or more of slack
in every stage with LVT cells only. Placed figures are in the run records.

Tile outline
------------

At an average of about 0.112 µm² a cell (estimate), 26,000 cells take about
2,900 µm², which is 5,000 µm² at 58% utilization, or about 100 x 50 µm as a 2:1
rectangle. The band is 16.7 µm high, a third of 50 µm, and holds 260 M6 tracks at the
64 nm pitch. The broadcast needs 100 of them (96 data bits and four markers) and the
moment feed about 50, so the top uses about 150 of the 260. The lanes, about
1,450 µm², would fill the band's 1,667 µm² to 87%. In the spine-side half, 2,500 µm²,
they sit at 58%.

The flow sizes the core from the scan netlist instead (4,177 µm² of cells with every
flop an SDFHx1), which gives a die of 121.392 x 62.640 µm. The band is then 20.9 µm high
and holds 326 M6 tracks, of which the top needs the same 150. The placed tile has 56.8%
utilization under the band against 56.9% overall (m2l_tile-route-02). Because the
outline follows the scan netlist, an RTL change that moves the netlist's area also moves
the tile's width, and the top must then be built again with the tile's new views.

The specification's goal for the tile's outline (``die_area_um2``) is at most 7,800 µm²,
the outline that 58% utilization gives its placed cells. The tile's die, 121.392 x
62.640 µm, is 7,604 µm² (m2l_tile-route-04).

The long edge facing the spine carries about 234 pins (broadcast 100, feed 50, drain
71, ``tile_id`` 3, clocks and resets 4, scan 6) against about 2,080 M5 tracks at the
48 nm pitch.

Top outline
-----------

``fakeram_256x64`` is 16.72 x 42.0 µm with its pins on one 42 µm edge, and
``fakeregfile_128x64`` is 8.36 x 33.6 µm. Upright with a 2 µm halo, the tallest macro
needs 46 µm, which sets the least spine height. The nine macros take about 100 µm of the
spine's length before halos. Four tiles of 100 µm and three channels of at most 12 µm
take at most 436 µm, and two tile rows and the spine take 146 µm, so with the edge
margins the top is about 450 x 160 µm. The west edge carries about 157 pins and the
east edge about 93.

The spine is built 58.32 µm high, not 46 µm. A register file obstructs M1 to M4 over
its 33.6 µm, so every horizontal wire that passes one runs on M6 or in the strips above
and below it, and the wires from the recurrence to the east copies, the broadcast's east
columns and the drain merge all pass the register files at the spine's centre. With a
48.6 µm spine, 606 global-route overflows remained beside them (m2l_top-place-03); at
58.32 µm there are none (m2l_top-place-04). With the first routed tile, 126.144 x
62.640 µm, and channels of 4.32 µm, the die is 521.856 x 187.920 µm (m2l_top-route-02).
The final tile is 121.392 µm wide, which makes the die 19 µm narrower.

The specification's goal for the top's die (``die_area_um2``) is at most 97,000 µm². The
die, 502.848 x 187.920 µm, is 94,495 µm² (m2l_top-route-06).

SRAM timing
-----------

The SRAM views are typical only, with a 10% derate, so the following figures are
estimates. A macro's clock to Q is 218 ps, and its setup and hold are 50 ps. At FF an
SRAM input needs 58 ps of hold with the 8 ps hold uncertainty, while a register beside
it gives only 36 to 44 ps of clock to Q. Clocking the SRAM about 30 ps ahead leaves 8
to 16 ps of hold margin on the 1,086 SRAM inputs. The input paths, a register and the
macro pin, lose 30 ps of setup. The output paths gain 30 ps, and the read data arrive
about 188 ps after the registers' edge.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside at SS
   * - Moment stream, both directions
     - 450 ps
     - about 490 ps
   * - Interaction link, both directions
     - 400 ps
     - about 545 ps
   * - Local stream, both directions
     - 500 ps
     - about 445 ps
   * - Ring, both directions
     - 4 ns
     - about 5.4 ns of 10 ns
   * - Other ports in ``func``
     - 400 ps
     - about 545 ps

The inside figure is the period less the external delay, the setup uncertainty and a
5% derate. Every port is registered next to its pin, so each of these paths is one pin,
its buffers and one register. The exceptions are ``loc_tready``, which drives the load
enable of the local stream's output registers, and ``mom_tready``, ``rec_ready`` and
``loc_tvalid``, which are each a register ANDed with the raw ``rst_n`` (see Resets).

Throughput
----------

A window is 100 valid cycles because every tile forms 400 products, 20 locals by 20
moments, on four lanes. The recurrence issues 84 elements in every 100 cycles and reads
98 of the 200 words that its two workspaces can give. The feed takes 80 cycles of every
100.

At a list end the merge needs 160 cycles for the 160 words, and the next list's first
window needs group g from its cycle 20g (see Drain). A frame swap takes no cycle from
the windows if its frame is complete before the feed of the interaction after it is
due, because only the feed waits for it. With the column buffers the testbench's
``workload`` run, three lists of 189 interactions with a swap every three or six
interactions, measures 100.00 cycles an interaction, list ends included.

RTL freeze
==========

The RTL is frozen at commit ``ad7ffb4``, whose change came from the sign-off ``rtl``
check on the first routed tile. After it, an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

Two changes followed, both called for by the sign-off ``crossings`` check on a routed top.
At commit ``d3c747c`` the check found the raw ``rst_n`` at 145 registers of the drain merge,
through the ``loc_tvalid`` port gate, so the merge now takes its word count from the
ungated valid. At commit ``9d12e3d`` it found the raw ``rst_n`` at the moment and record
beat registers, through the ``mom_tready`` and ``rec_ready`` port gates, so the beats now
count from the registered ready.

A third change, at commit ``e5137ce``, came from failing testbench runs (``reset_pulse``,
``reset_cut``, ``swap_pace`` and ``workload``). It adds the port gate register, so that
the ports and the logic behind them agree on every transfer through a compute reset, and
it lets a waiting frame swap hold back only the feed (see Sequencer and Resets).
