==========================
Columnar-M2L specification
==========================

Columnar-M2L runs the multipole-to-local (M2L) step of the long-range solver on
order-3 real Cartesian expansions. Eight tiles each hold the 20 local coefficients of
one target box. For every interaction the top builds the 84 derivatives of 1/r, orders
0 to 6, at the interaction's offset once and broadcasts them to all eight tiles. Each
tile adds the contraction of its own source box's 20 moments with those derivatives
into its locals. A tile spends one window of W = ceil(400 / LANES) valid cycles on an
interaction, which is 100 cycles with four lanes, so the engine completes eight
interactions every 100 cycles at 1.0 GHz.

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
     - 4, or 3 after trial synthesis, with one copy per lane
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

The macro inside every SRAM wrapper is ``u_macro``.

Data flow
=========

An interaction record names an entry of the offset table and, for each tile, a box of
the current moment frame or "none". The sequencer reads the offset and passes the
interaction to the seed, the feeder and the window queue. The seed forms 1/r, the
per-order scale factors and the term weights. The recurrence builds orders 1 to 6 from
the two orders below and writes every element into all the derivative copies. While
the tiles run window i-1, the feeder sends each tile the 20 moments that window i
needs. In window i the top reads each copy at its lane's element and broadcasts the
result. The tiles multiply and accumulate, and at the end of a list their locals drain
through the merge onto the local stream.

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
orders below it. An order's binary point must hold its largest element. Within order 6
the plain derivatives spread by the factor k!, from 8 for (2, 2, 2) to 720 for
(6, 0, 0), so the smallest elements of that order keep about 6.5 bits fewer than the
largest. The elements also fall as 1/r^(n+1) against their fixed point, so far offsets
keep fewer bits than near ones.

.. list-table::
   :header-rows: 1

   * - Order n
     - Fraction bits
     - LSB
     - Largest magnitude at r = 2, n! / 2^(n+1)
   * - 0
     - 23
     - 1.19e-7
     - 0.5
   * - 1
     - 22
     - 2.38e-7
     - 0.25
   * - 2
     - 21
     - 4.77e-7
     - 0.25
   * - 3
     - 20
     - 9.54e-7
     - 0.375
   * - 4
     - 19
     - 1.91e-6
     - 0.75
   * - 5
     - 18
     - 3.81e-6
     - 1.875
   * - 6
     - 17
     - 7.63e-6
     - 5.625

The errors that result are measured by the reference model's float64 check. It
compares every element with a float64 evaluation of ∂^k(1/r) for random offsets with
2 ≤ r ≤ 5.2 and for the 189 offsets of the standard interaction list, and reports the
worst error of each order relative to the order's largest element and in LSBs. It
also compares the contracted potential with a float64 evaluation of the same
truncated expansion.

Accumulator bound
-----------------

Moments and derivatives are at least -2^23, so a product is at most 2^46 in
magnitude. A sum of 2^17 - 1 products is at most 2^63 - 2^46 and fits the 64-bit
accumulator exactly. Each interaction adds 20 products to every local, so a list is
exact for up to 6,553 interactions. A longer list wraps modulo 2^64 without any flag.

Sequencer
=========

The sequencer takes the records from the interaction link's input register and acts
on them strictly in link order.

* A table write stores its offset in ``u_offset_ram`` at the record's index.
* An interaction reads its offset from the table. Because the table is read and
  written in link order, the interaction sees the table as it stands when the
  interaction is accepted. The sequencer numbers the interactions from 0 after the
  compute reset and pushes the offset, the slots and the list flags to three queues:
  the seed and recurrence, the feeder, and the window queue. An interaction is the
  first of its list when the interaction before it ended a list, or when it is the
  first since the reset.
* A frame swap waits until the fill buffer holds a complete frame and the feeder has
  sent the moments of every interaction before the swap. It then exchanges the two
  buffers, and the new fill buffer is empty. Records behind a waiting swap wait too.
* A reserved record is taken and ignored.

``rec_ready`` is low while a queue is full, while a swap waits, and while
``CTRL.HOLD`` is set. The interaction number selects the copy slot (number mod 3), the
workspace area (number mod 2) and the moment bank of the window (number mod 2).

Window i starts when the derivatives of interaction i are complete in its copy slot,
its moments have been sent to every tile, and window i-1 has issued its last valid
cycle. The window queue gives each window ``ctl_first`` (the interaction is the first
of its list) and ``ctl_last`` (it ends its list).

Seed
====

The seed turns an offset into the order-0 derivative D0, the six scale factors R_n of
about 2^25 / (n r²), and the 18 term weights a·x, b·y and c·z for a, b, c = 1 to 6. It
runs ahead of the recurrence, needs one offset per window at most, and is not part of
the recurrence loop. Every step is an exact integer operation. ``>>`` is an arithmetic
shift that rounds toward minus infinity, and ``RNE(v, k)`` shifts v right by k bits
rounding half to even, or left by -k bits when k is negative.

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

Terms with a zero weight are left out. The order n-1 terms carry the weights k_i x_i,
which the seed forms once per offset, and the order n-2 terms the small integers
k_i (k_i - 1), which are 2, 6, 12, 20 or 30. S1 has 36 - n fraction bits and S2 has
25 - n, hence the factor 2^11. S1, S2 and T are exact. T fits 46 bits and T · R_n
fits 70 bits, both signed. D(0, 0, 0) is D0 from the seed.

Element order and words
-----------------------

Elements follow the canonical order. Within order n, c runs from 0 to n, then b from
0 to n - c, and a = n - b - c. The element index is
e(k) = n(n+1)(n+2)/6 + position within the order, so orders 0 to 6 start at indices
0, 1, 4, 10, 20, 35 and 56 and end at 83. Moments and locals use the same order for
indices 0 to 19.

The workspaces are banked by order parity. ``u_work_even`` holds orders 0, 2 and 4,
``u_work_odd`` holds orders 1, 3 and 5, and each bank holds both offsets in flight in
separate areas, selected by the interaction number mod 2. Order 6 is read by no later
order and need not be written to a workspace. Within an order, two consecutive
elements share a word, with positions 2w and 2w + 1 of the order in bits [23:0] and
[47:24] of the order's word w. An order with an odd count leaves the upper half of
its last word unused. Orders 0 to 6 take 1, 2, 3, 5, 8, 11 and 14 words.

Every result is written alone, under the write mask, in the cycle it is rounded, so
that the first element of a word never waits for its partner.

Operand streams
---------------

Order n reads order n-1 from one bank and order n-2 from the other, so both operand
streams run in the same cycle. Each stream reads its order word by word in canonical
order, and row buffers keep the rows that the current element needs. Element
(a, b, c) of order n uses rows c and c-1 of order n-1 and rows c and c-2 of order n-2,
where a row is the set of elements with one value of c. The streams therefore keep
the last two rows of order n-1 and the last three rows of order n-2, at most 6 and 5
elements a row.

Each word is read once for every order that uses it. An offset needs 273 operands
(132 from the even bank and 141 from the odd one) and 49 word reads (24 even and
25 odd), against the 100 reads that each bank can give in a window.

Issue and loop latency
----------------------

One element issues a cycle across both offsets in flight, 84 in every 100 cycles
including D0. The younger offset has issue priority, because its low orders are bound
by the loop latency and the older offset's high orders are not. Whole orders are the
unit of dependency, so the first element of order n of an offset issues only when the
last element of its order n-1 can be read.

The loop latency of an element runs from the cycle in which the workspace read that
completes its operands is requested to the first cycle in which a read of its own word,
requested then, returns it. It must be at most 10 cycles. The wrapper takes 3 cycles
from a read request to its data, and a word written with data presented in cycle t can
be read by a request in cycle t + 1. The loop then divides as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - Workspace read, request to data
     - 3
   * - Operand select, term multiplies, sums, scaling by R_n, rounding, write data
     - 7
   * - Loop latency, read request to dependent read request
     - 10

An RTL assertion checks the loop latency of every element. A wait for an issue slot
between an element's operand read and its issue delays its dependants but does not
count as loop latency.

An offset enters the recurrence when its seed is done, fewer than two offsets are in
flight and its copy slot is free. In steady state an offset enters every 100 cycles,
and its window must end before the offset three later enters, so an offset has about
195 cycles from entry to its last copy write. Followed cycle by cycle with the younger
offset first, the rules above give about 170 cycles in steady state (estimate). With
the older offset first, the span grows by about one cycle for every offset until the
window pitch passes 100.

Derivative copies
=================

Every result is written into all LANES copies, one copy per lane. Two offsets are in
the recurrence while the lanes read a third, so each copy rotates three slots of 42
words (126 of its 128 words). The slot of an interaction is s = interaction number
mod 3. Element e sits in word 42s + floor(e/2), in bits [23:0] when e is even and
[47:24] when e is odd. Bits [63:48] are unused. Each result is written as it is
rounded, under the write mask, so words 0 and 17, whose halves belong to different
orders, need no special case.

The lanes read the slot of the current window, and the recurrence writes the other
two. An offset enters the recurrence only after the window three interactions before
it has issued its last valid cycle, so a copy word is never written before its last
read.

Moment feeder
=============

Two buffers, ``u_moment_ram0`` and ``u_moment_ram1``, alternate as the fill buffer,
which takes the moment stream, and the read buffer, which feeds the tiles. A frame
holds up to 34 boxes packed at 480 bits a box, 255 words, and ``mom_tlast`` ends it.
After ``mom_tlast`` the fill buffer is full and ``mom_tready`` stays low until a swap
has been executed. After a compute reset buffer 0 is the fill buffer and both are
empty.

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
e(k_j + k_i), and ``der_data`` carries the LANES elements, lane l in bits
[24l + 23 : 24l]. ``der_valid`` marks the valid cycles, ``der_first`` the first valid
cycle of the window, and ``ctl_first`` and ``ctl_last`` qualify the window with
``der_first``. The broadcast is registered at the copy outputs, in the spine centre,
again at each tile column and at each tile's input. The markers travel with the data,
so tiles need not see them in the same cycle. A withheld cycle is a cycle with
``der_valid`` low, and the window then takes more than W cycles.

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

Every tile input is registered at the tile input, and every output comes from a
register.

MAC schedule
------------

The tile has LANES 24 x 24 signed multipliers. It counts valid cycles c = 0 to W-1
from ``der_first``. In valid cycle c, lane l forms p = l·W + c and, when p < 400,
multiplies moment i = p mod 20 of the window's bank by its ``der_data`` element and
adds the product into local j = floor(p / 20). Lanes act only on valid cycles.
Products are pipelined through two or three multiplier stages, set by synthesis, and
one accumulate stage.

With four lanes W = 100, and lane l owns locals 5l to 5l + 4. Local 5l + g takes its
20 products in cycles 20g to 20g + 19. Each lane owns its own locals, so the products
of one local never meet in one cycle.

With three lanes W = 134, and locals 6 and 13 are split between two lanes.

.. list-table::
   :header-rows: 1

   * - Lane
     - Valid cycles
     - Products
   * - 0
     - 0 to 119
     - Locals 0 to 5
   * - 0
     - 120 to 133
     - Local 6, moments 0 to 13
   * - 1
     - 0 to 5
     - Local 6, moments 14 to 19, into lane 1's partial register
   * - 1
     - 6 to 125
     - Locals 7 to 12
   * - 1
     - 126 to 133
     - Local 13, moments 0 to 7
   * - 2
     - 0 to 11
     - Local 13, moments 8 to 19, into lane 2's partial register
   * - 2
     - 12 to 131
     - Locals 14 to 19
   * - 2
     - 132 to 133
     - Idle

The segment of a split local at the start of the window is summed in a 64-bit partial
register of its lane, and the partial sum is added to the local once, together with
the first product of the other segment (cycle 120 for local 6, cycle 126 for local 13).
A split local's accumulator is therefore first touched late in the window, which
keeps it out of the drain's way (see Drain).

Accumulators and moment banks
-----------------------------

Products are 48 bits, sign-extended to 64 and added modulo 2^64. In a window with
``ctl_first`` the first product of a local writes its accumulator, and every later one
adds. Each of the 20 accumulators sits behind its own clock gate, enabled in the
cycles in which that local is written.

The tile holds two moment banks of 20 × 24 bits. A feed word writes bank ``mfd_bank``
at pair index given by a counter that advances on every ``mfd_valid`` and wraps at 10.
A window reads the bank equal to the tile's window parity, which is 0 after the
compute reset and toggles at every ``der_first``. Window 0 reads bank 0, window 1 bank
1, and so on.

Drain
=====

In a window with ``ctl_last``, a local is ready to drain once its last product is in.
With G = ceil(20 / LANES), which is 5 with four lanes and 7 with three, the g-th local
of lane l is j = G·l + g, and the locals finish in order of g. Group g is the g-th
local of every lane of every tile. Each tile offers its locals on ``drn_*`` in the
order (g, l), skipping j ≥ 20, with ``drn_local`` = j. Each tile's drain runs through a
register at its tile column along the spine, not over the tiles, to the merge at the
east end. The merge takes one word a cycle in the fixed order (g, t, l) and passes it
to the ``loc_*`` output registers. The stream order and the ``loc_tlast`` rule are
given in *Columnar-M2L interface*, Local stream.

The next list's first window starts at once. Cycle 20g is the first valid cycle in
which any local of group g is written. With four lanes local 5l + g is written first
at cycle 20g. With three lanes group g (g < 6) is written first at cycles 20g, 20g + 6
and 20g + 12 in lanes 0, 1 and 2, and group 6 at cycles 120 and 126. In a window with
``ctl_first``, the top therefore withholds valid cycle c = 20g, for g = 0 to G-1,
until the merge has taken every word of group g of the previous list end from every
tile. A word that the merge has taken no longer depends on the accumulator. When the
local stream is held off, the withheld cycles stop the windows, the queues fill and
``rec_ready`` falls.

Ring
====

The configuration ring is an 8-bit daisy chain on ``ring_clk``. It runs from the
``ring_in`` pins through an input register, the top's node (position 0), nodes n0 to
n3 (positions 1 to 4), nodes s0 to s3 (positions 5 to 8) and an output register to the
``ring_out`` pins, one register stage a node. A node decodes each frame as it passes,
replaces the read data and status bytes of frames addressed to it and passes every
other byte unchanged. The frame format, the timing rules and the register map are
given in *Columnar-M2L interface*, Configuration ring.

Each node has a ring half on ``ring_clk`` and a ``clk`` half. Registers in the
``ring_clk`` domain are accessed directly. Registers in the ``clk`` domain are reached
through a four-phase request and acknowledge handshake, with ``m2l_sync`` on both
lines, the address and write data held stable while the request is high and the read
data held stable while the acknowledge is high. The idle state of the handshake,
request and acknowledge low, is the reset state of both halves, so a reset of either
half while idle raises no request and repeats no transfer.

The ring half raises a read request in the cycle after byte 1 and a write request in
the cycle after byte 2, and only if its synchronized acknowledge is low. It puts the
read data into byte 4 and the taken bit into byte 5 only if the synchronized
acknowledge is high by then, and drops the request after byte 5 either way. While
``rst_n`` is asserted the ``clk`` half never acknowledges, so ``clk``-domain accesses
come back not taken. After its reset the ``clk`` half is not armed and takes no request
until it has seen the request low. A request that was raised while the ``clk`` half
was in reset has already been reported as not taken, and this rule keeps it from
acting later.

After a ring reset, the top's ring input passes no byte into the chain until it has
sampled ``ring_in_valid`` low, so a frame cut by the end of the reset never enters the
chain. After its reset, and after the sixth byte of an over-long frame, every node
ignores the bytes it receives, passing them unchanged, until it has seen valid low.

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

The raw resets are used asynchronously only at four port gates next to the pins.
``mom_tready``, ``rec_ready`` and ``loc_tvalid`` are ANDed with ``rst_n``, and
``ring_out_valid`` with ``ring_rst_n``. These pins fall with the reset pin and not two
or three edges later, and the path from each reset pin to its gates is bounded by a
``set_max_delay``. Because every level synchronizes for itself, two levels can leave
reset one edge apart. This is harmless, because nothing passes between the levels in
the first cycles after a release.

A reset of the compute domain alone does the following.

* ``mom_tready``, ``rec_ready`` and ``loc_tvalid`` fall at once.
* Every ``clk``-domain register returns to its reset value. The record queues are
  empty, both moment buffers are empty with buffer 0 filling, no list is open, the
  interaction number, window parity and counters are 0, and ``CTRL.HOLD`` is clear.
* Records, moments and locals in flight are lost. The SRAMs are not cleared, but you
  must write the offset table and a moment frame again before you use them.
* The ring keeps passing traffic. ``clk``-domain registers come back not taken while
  the ``clk`` half is in reset and never take effect later. ``ring_clk``-domain
  registers work as usual.

A reset of the ring domain alone does the following.

* ``ring_out_valid`` falls at once and stays low while ``ring_rst_n`` is asserted.
* The ring halves return to their reset values, frames in the chain are lost and the
  ``SCRATCH`` registers read 0.
* The ``clk``-domain registers keep their values, ``CTRL.HOLD`` included, and the
  compute logic runs on.

The first cycle in which each port can take a transfer after each reset is given in
*Columnar-M2L interface*, Resets.

Clock gating and scan
=====================

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``m2l_clock_gate`` wrapper. The
wrapper turns its clock on while its domain's synchronized reset is asserted, so that
gated registers take their synchronous reset, and drives the cell's SE pin from
``scan_en``.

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
     - Chain t holds one eighth of the top's ``clk`` flops and tile t's chain 0
   * - 8
     - ``ring_clk``
     - The top's ``ring_clk`` flops and every tile's chain 1

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.

Floorplan
=========

Tile floorplan
--------------

The tile is a 2:1 rectangle at 58% utilization, about 100 x 50 µm from the cell
estimate (see Sizes and margins), and the first synthesis sets its final size. The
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
#. the drain merge and the output registers.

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

``ring_clk`` has its own small tree to the ring registers of the top and the tiles.
The two clocks are asynchronous, and every path between them passes through
``m2l_sync`` or a handshake and is bounded by a ``set_max_delay`` in the constraints.

Power grid and IR drop
======================

The static IR drop is at most 3% per rail in all. Because the drops of the two levels
add, the budget is split into 1% inside the tile and 2% from the top's bump sites to
the tile pins and spine cells. Each SRAM counts as 3 mW. The top's analysis applies each
tile's own workload power, from the tile's run on the sustained workload, at that
tile's M6 supply pins. A top IR run in which any tile draws no current is a failed run,
because it would understate the drop in the straps and mesh that feed the tiles.

Sizes and margins
=================

Figures marked as estimates rest on the cell estimate or on the typical-only SRAM
model, and are replaced by measured figures as the runs come in.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Unit
     - Cells
     - Details
   * - Tile, four lanes
     - 26,000
     - Lanes 13,000, locals 2,600, moment banks 1,200, drain 1,400, inputs and
       schedule 600, ring 600, repair and scan the rest (estimate)
   * - Top logic
     - 17,000
     - Recurrence 8,000, seed 3,000, sequencer, feeder, broadcast, drain and ring
       3,500, repair and scan 2,500 (estimate)
   * - Engine
     - 225,000
     - Eight tiles and the top logic, plus nine SRAMs

The locked cell settings, 52,000 for the tile and 34,000 for the top, are ceilings at
twice each estimate, because synthesis settings alone move the count by half. The size
target is the placed count against 225,000.

Cycle budget
------------

At 1.0 GHz a stage has 1,000 ps, less 30 ps of setup uncertainty and a 5% derate,
which leaves about 900 ps at SS. A 24 x 24 multiplier takes two to three stages.

Tile outline
------------

At an average of about 0.112 µm² a cell (estimate), 26,000 cells take about
2,900 µm², which is 5,000 µm² at 58% utilization, or about 100 x 50 µm as a 2:1
rectangle. The band is 16.7 µm high, a third of 50 µm, and holds 260 M6 tracks at the
64 nm pitch. The broadcast needs 100 of them (96 data bits and four markers) and the
moment feed about 50, so the top uses about 150 of the 260. The lanes, about
1,450 µm², would fill the band's 1,667 µm² to 87%. In the spine-side half, 2,500 µm²,
they sit at 58%.

The long edge facing the spine carries about 234 pins (broadcast 100, feed 50, drain
71, ``tile_id`` 3, clocks and resets 4, scan 6) against about 2,080 M5 tracks at the
48 nm pitch.

Top outline
-----------

``fakeram_256x64`` is 16.72 x 42.0 µm with its pins on one 42 µm edge, and
``fakeregfile_128x64`` is 8.36 x 33.6 µm. Upright with a 2 µm halo, the tallest macro
needs 46 µm, which sets the spine height. The nine macros take about 100 µm of the
spine's length before halos. Four tiles of 100 µm and three channels of at most 12 µm
take at most 436 µm, and two tile rows and the spine take 146 µm, so with the edge
margins the top is about 450 x 160 µm. The west edge carries about 157 pins and the
east edge about 93.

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
     - about 540 ps
   * - Local stream, both directions
     - 500 ps
     - about 445 ps
   * - Ring, both directions
     - 4 ns
     - about 5.4 ns of 10 ns
   * - Other ports in ``func``
     - 400 ps
     - about 540 ps

The inside figure is the period less the external delay, the setup uncertainty and a
5% derate. Every port is registered next to its pin, so each of these paths is one pin,
its buffers and one register.

Throughput and drain
--------------------

A window is W = ceil(400 / LANES) valid cycles because every tile forms 400 products,
20 locals by 20 moments. The recurrence issues 84 elements in every 100 cycles and
reads 49 of the 200 words that its two banks can give. The feed takes 80 cycles of
every 100.

At a list end with four lanes, group g finishes at valid cycle 20g + 19 of the last
window, and the merge then needs 160 cycles for the 160 words. Let L be the latency
from the top's issue of a valid cycle to the merge taking a word that finished in it
(copy read, three broadcast registers, the multiplier and accumulator, the tile's
drain register and the column register), about 12 cycles (estimate). Group g's last
word is taken at about cycle 50 + 32g + L of the last window, while the next window
writes group g at cycle 100 + 20g. Groups 0 to 3 are in time for L below 14. Group 4's
last word is taken at about cycle 178 + L against 180, so at the full output rate the
top withholds cycle 80 of the next list's first window for about L - 1 cycles, about
11, at each list end. On lists of 189 interactions this adds about 0.06 cycles to the
window pitch, which puts it just above the goal of 100 (estimate). With three lanes
the windows are 134 cycles, and no cycle is withheld at the full output rate.
