======================
Columnar-M2L interface
======================

``m2l_top`` takes moment frames on a 64-bit AXI4-Stream and interaction records on a
64-bit valid/ready link, and returns the locals of eight target boxes on a second
AXI4-Stream at the end of each interaction list. Configuration and status ride an
8-bit register ring on its own clock. Every port is registered next to its pin, except
``loc_tready``, which drives the load enable of the local stream's output registers, and
``mom_tready``, ``rec_ready`` and ``loc_tvalid``, which are each a register ANDed with the
raw ``rst_n`` (see Resets). The inputs sit on the west edge and the outputs on the east
edge.

In normal use you write the offset table with table-write records, send a moment
frame and a frame swap, and then send the interactions of a list. Each interaction
names an offset and, for each of the eight tiles, a box of the current frame. The
interaction that ends a list makes every tile send its 20 locals, 160 words in all.
While the engine works on one frame you can send the next, and a further swap makes
it current.

The arithmetic behind the values, the binary points and the folding of signs and
factorials into the moments and locals are given in *Columnar-M2L specification*,
Number formats.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Compute clock, 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Compute reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     -
     - Ring reset, active low, driven from the ring master's ``ring_clk`` domain
   * - ``mom_tdata``
     - in
     - 64
     - ``clk``
     - 450 ps
     - Moment stream data
   * - ``mom_tvalid``
     - in
     - 1
     - ``clk``
     - 450 ps
     - Moment word valid
   * - ``mom_tready``
     - out
     - 1
     - ``clk``
     - 450 ps
     - Moment word taken at this edge if valid
   * - ``mom_tlast``
     - in
     - 1
     - ``clk``
     - 450 ps
     - Last word of a frame
   * - ``rec_data``
     - in
     - 64
     - ``clk``
     - 400 ps
     - Interaction link record
   * - ``rec_valid``
     - in
     - 1
     - ``clk``
     - 400 ps
     - Record valid
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     - 400 ps
     - Record taken at this edge if valid
   * - ``loc_tdata``
     - out
     - 64
     - ``clk``
     - 500 ps
     - Local accumulator
   * - ``loc_tvalid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - Local word valid
   * - ``loc_tready``
     - in
     - 1
     - ``clk``
     - 500 ps
     - Local word taken at this edge if valid
   * - ``loc_tlast``
     - out
     - 1
     - ``clk``
     - 500 ps
     - Last word of a tile at a list end
   * - ``loc_tid``
     - out
     - 3
     - ``clk``
     - 500 ps
     - Tile index
   * - ``loc_tuser``
     - out
     - 5
     - ``clk``
     - 500 ps
     - Local index
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 4 ns
     - Ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 4 ns
     - Ring byte in valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 4 ns
     - Ring byte out
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 4 ns
     - Ring byte out valid
   * - ``scan_en``
     - in
     - 1
     - none
     - 400 ps
     - Scan shift enable, 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - none
     - 400 ps
     - 0 in functional use. 1 drives the internal resets straight from the pins
       for scan capture.
   * - ``scan_in``
     - in
     - 9
     - per chain
     - 400 ps
     - Scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - per chain
     - 400 ps
     - Scan chain outputs, as ``scan_in``

The budget is the external delay at the pin in ``func``, the same for both directions
of an interface. In ``shift`` every port has 4 ns. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output sees 5 fF.

Moment stream
=============

The moment stream follows AXI4-Stream with ``tdata``, ``tvalid``, ``tready`` and
``tlast`` only. A word transfers at a rising ``clk`` edge at which ``rst_n``,
``mom_tvalid`` and ``mom_tready`` are high. While ``mom_tvalid`` is high and
``mom_tready`` low, the source must hold ``mom_tdata`` and ``mom_tlast``. The words up
to and including the one with ``mom_tlast`` make a frame.

Frame packing
-------------

A frame holds up to 34 boxes of 20 moments each, packed at 480 bits a box. Moment i
(0 to 19) of box b (0 to 33) occupies frame bits [480b + 24i + 23 : 480b + 24i], and
frame bit f is bit f mod 64 of word floor(f / 64). A full frame is 255 words. Even
boxes start on a word boundary and odd boxes at bit 32 of a word. Moment index i
follows the canonical order of multi-indices (a, b, c).

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Order
     - Indices
     - Multi-indices in index order
   * - 0
     - 0
     - (0,0,0)
   * - 1
     - 1 to 3
     - (1,0,0) (0,1,0) (0,0,1)
   * - 2
     - 4 to 9
     - (2,0,0) (1,1,0) (0,2,0) (1,0,1) (0,1,1) (0,0,2)
   * - 3
     - 10 to 19
     - (3,0,0) (2,1,0) (1,2,0) (0,3,0) (2,0,1) (1,1,1) (0,2,1) (1,0,2) (0,1,2) (0,0,3)

The locals use the same index order.

Buffers and swaps
-----------------

The engine has two frame buffers. The fill buffer takes the moment stream, and the read
buffer serves the interactions. ``mom_tready`` falls at the edge that takes the word
with ``mom_tlast``, because the fill buffer is then full, and stays low until a
frame swap takes effect. At every other time ``mom_tready`` is high while
the fill buffer is not full. After a swap it is high again at the second ``clk`` edge
after the edge at which the swap takes effect. Words beyond the 255th of a frame are taken and dropped. A shorter frame leaves the rest of the buffer as it was. After ``rst_n`` both
buffers are empty and buffer 0 is the fill buffer. An interaction before the first swap
reads undefined moments.

Interaction link
================

A record transfers at a rising ``clk`` edge at which ``rst_n``, ``rec_valid`` and
``rec_ready`` are high. While ``rec_valid`` is high and ``rec_ready`` low, the source
must hold ``rec_data``. Records act strictly in link order.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``rec_data[63:62]``
     - Record
     - Fields
   * - 00
     - Offset-table write
     - [55:48] table index, [47:32] z, [31:16] y, [15:0] x, each signed Q4.12 in box
       units, the target box centre minus the source box centre
   * - 01
     - Interaction
     - [61] end of list, [55:48] table index, [6t + 5 : 6t] slot of tile t for
       t = 0 to 7
   * - 10
     - Frame swap
     - None
   * - 11
     - Reserved
     - Taken and ignored

Every other bit is reserved. Send it as 0. The engine ignores it.

Tile t is 0 to 3 for the north tiles n0 to n3 and 4 to 7 for the south tiles s0 to
s3. A slot of 0 to 33 names box b of the read frame. A slot of 34 to 63 means "none",
and the tile then runs the interaction with 20 zero moments and drains like the
others. Use 63 for "none".

Lists
-----

A list is the run of interactions up to and including one with the end-of-list bit.
The flag applies to every tile. The first interaction of a list writes each tile's
locals and every later one adds to them. When the last one is done, every tile sends
its 20 locals on the local stream. A list is exact up to the accumulator bound in
*Columnar-M2L specification*, Accumulator bound. An interaction that names a table
entry not written since the last ``rst_n`` gets undefined derivatives.

A frame swap takes effect when the fill buffer is full and every interaction before
the swap has been fed its moments, and it then exchanges the buffers. Moment words keep
flowing while it waits, and later records go on. Interactions after the swap read the
new frame, and only their moments wait for it. A swap may sit between two
interactions of one list. Up to three swaps in a row can wait, and a fourth holds
the records behind it.

Local stream
============

The local stream follows AXI4-Stream. A word transfers at a rising ``clk`` edge at
which ``rst_n``, ``loc_tvalid`` and ``loc_tready`` are high. While ``loc_tvalid`` is
high and ``loc_tready`` low, the engine holds every ``loc_*`` output. Each word carries
one local of one tile.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Width
     - Content
   * - ``loc_tdata``
     - 64
     - Accumulator of local j, two's complement with 43 - l fraction bits for a local
       of order l
   * - ``loc_tid``
     - 3
     - Tile t, 0 to 3 for n0 to n3, 4 to 7 for s0 to s3
   * - ``loc_tuser``
     - 5
     - Local index j, 0 to 19
   * - ``loc_tlast``
     - 1
     - 1 on each tile's last word of the list end

Each list end sends 160 words, in the order of three nested loops with the group g
(0 to 4) outermost, then the tile t, then the lane l (0 to 3) innermost. The word for
(g, t, l) carries local j = 5l + g of tile t. A list end therefore starts with tile 0's
locals 0, 5, 10 and 15, then tile 1's locals 0, 5, 10 and 15, and ends with tile 7's
locals 4, 9, 14 and 19. ``loc_tlast`` is 1 on local 19 of every tile.

Performance
===========

With the inputs ready and the local stream always ready, the engine takes one
interaction every 100 cycles in lists of two or more, and each interaction serves all
eight tiles. A list of one interaction takes 160 cycles, the length of its list end.
The swaps of a list cost no time if each frame is complete before the interactions
ahead of its swap have been fed.

The testbench's workload run sends three lists of 189 interactions. Each list carries
36 full frames, one for each row of offsets with equal y and z (six offsets, or three
where the row crosses the near field), and swaps each in ahead of its row, so a swap
comes every three or six interactions. Each frame streams in while
the one before it is read. The run reports the figure ``interaction_cycles``, the
distance in cycles between the first local words of the first and the last list end,
divided by the interactions of every list after the first, so list ends count. Its goal
is at most 100.

Configuration ring
==================

Frames
------

The ring carries frames of exactly six bytes, with ``ring_in_valid`` high on six
consecutive ``ring_clk`` edges. Frames must be separated by at least one edge with
``ring_in_valid`` low.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Byte
     - Content as sent
     - Change by the addressed node
   * - 0
     - Header: [7] write, [6:4] reserved, sent as 0, [3:0] node position
     - None
   * - 1
     - Register address
     - None
   * - 2
     - Write data, 0 on a read
     - None
   * - 3
     - Reserved, any value
     - None
   * - 4
     - Read data, sent as 0
     - Replaced by the register's value on a read that is taken
   * - 5
     - Status, sent as 0
     - Bit 0 set when the access takes effect (taken)

Every node passes every byte unchanged except bytes 4 and 5 of a frame addressed to
it. A byte sampled from ``ring_in`` at one ``ring_clk`` edge is on ``ring_out`` for
sampling 11 edges later, after the input register, one stage in each of the nine nodes
and the output register. A frame therefore comes back 11 ``ring_clk`` cycles after it
went in, in six consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Position
     - Node
   * - 0
     - Top
   * - 1 to 4
     - Tiles n0 to n3
   * - 5 to 8
     - Tiles s0 to s3
   * - 9 to 15
     - None. The frame passes not taken.

A read or write of an unmapped address, and a write to a read-only register, has no
effect and comes back not taken, with byte 4 as sent.

A frame longer than six bytes acts on its first six bytes. Every node ignores the
bytes after the sixth until it has seen ``ring_in_valid`` low, and passes them
unchanged. Two frames sent with no idle cycle between them therefore form one
over-long frame, and the second one is ignored. A frame shorter than six bytes may or
may not take effect at the node it addresses, and has no effect at any other node. A
write takes effect only if its byte 2 was sent, and then writes byte 2.

Accesses to the compute domain
------------------------------

Registers in the ``clk`` domain are reached through a handshake between the node's two
halves. With ``clk`` running at 1 GHz, an access to a ``clk``-domain register is taken
when ``rst_n`` is high from at least two ``ring_clk`` cycles before the frame's byte 0
enters ``ring_in`` until its byte 5 leaves ``ring_out``. It comes back not taken, and
never takes effect, when ``rst_n`` is low over that whole span. When ``rst_n`` changes
during that span, the access may come back taken or not taken, with one exception. An
access whose request is still raised at ``clk`` edge 1 after the release of ``rst_n`` is
never performed and comes back not taken. The
node at position p raises a read request at the ``ring_clk`` edge that samples byte p + 2
of the frame on ``ring_in``, and a write request at the edge that samples byte p + 3. If
``rst_n`` falls within 5 ns after that edge, the access comes back not taken. A write
that comes back not taken never takes effect later, and a register written just before
a compute reset holds its reset value afterwards.

Register map
============

Every register is eight bits wide. A multi-byte counter is read one byte a frame, so
its bytes can come from different counts while it is counting.

.. list-table:: Top node, position 0
   :header-rows: 1
   :widths: 12 18 10 8 10 42

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - ring
     - RO
     - 0x4D
     - Constant 0x4D
   * - 0x01
     - ``SCRATCH``
     - ring
     - RW
     - 0x00
     - Free for the host
   * - 0x02
     - ``CTRL``
     - clk
     - RW
     - 0x00
     - Bit 0 is ``HOLD``. ``rec_ready`` is low, and the link takes no record, from
       the time the frame that sets ``HOLD`` leaves ``ring_out`` until ``HOLD`` is
       cleared. A record already taken runs to completion, with its window and any
       drain. Bits 7 to 1 read 0.
   * - 0x03
     - ``STATUS``
     - clk
     - RO
     - 0x00
     - Bit 0 the fill buffer is full. Bit 1 a list is open (an interaction has been
       taken since the last end of list). Bit 2 busy (an interaction has been taken
       and its window has not finished). Bits 7 to 3 read 0.
   * - 0x04 to 0x07
     - ``INTERACTIONS``
     - clk
     - RO
     - 0
     - Windows finished since ``rst_n``, 32 bits, bits 7:0 at 0x04 and bits 31:24 at
       0x07, wrapping

.. list-table:: Tile nodes, positions 1 to 8
   :header-rows: 1
   :widths: 12 18 10 8 10 42

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - ring
     - RO
     - tile
     - Tile index t in bits 2:0, which is the position less 1. Bits 7 to 3 read 0.
   * - 0x01
     - ``SCRATCH``
     - ring
     - RW
     - 0x00
     - Free for the host
   * - 0x02, 0x03
     - ``WINDOWS``
     - clk
     - RO
     - 0
     - Windows run by the tile since ``rst_n``, 16 bits, bits 7:0 at 0x02, wrapping. A
       window counts when its first valid cycle reaches the tile.
   * - 0x04, 0x05
     - ``DRAINS``
     - clk
     - RO
     - 0
     - Locals drained by the tile since ``rst_n``, 16 bits, bits 7:0 at 0x04,
       wrapping. A list end adds 20. A local counts as it leaves the tile for the top's
       column buffer, which can be before it appears on ``loc_*``.

Every other address is unmapped. The ring-domain registers are reset by
``ring_rst_n`` and the ``clk``-domain registers by ``rst_n``.

Resets
======

Edge n after a release is the n-th rising edge of the port's clock at which its reset
pin is high. You can assert a reset at any time. Release it clear of the clock's
rising edge, because a release within the set-up window of an edge may count from the
next edge.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Port
     - While the reset pin is low
     - After the release
   * - ``mom_tready``
     - Low, falling with ``rst_n``
     - Low at edges 1 to 3 and high at edge 4, so the first moment word can transfer
       at edge 4
   * - ``rec_ready``
     - Low, falling with ``rst_n``
     - Low at edges 1 to 3 and high at edge 4, so the first record can transfer at
       edge 4 (``HOLD`` is clear after ``rst_n``)
   * - ``loc_tvalid``
     - Low, falling with ``rst_n``
     - Low until the first list end after the release
   * - ``mom_tvalid``, ``mom_tdata``, ``mom_tlast``, ``rec_valid``, ``rec_data``,
       ``loc_tready``
     - Ignored
     - Sampled at every edge. A transfer needs the ready or valid above.
   * - ``ring_out_valid``
     - Low, falling with ``ring_rst_n``
     - Low until a frame that entered after the release comes out
   * - ``ring_in_valid``, ``ring_in_data``
     - Ignored
     - A frame may start at edge 4 if ``ring_in_valid`` is low at edge 3. If a cut
       frame is still running at edge 3, the next frame may start at the edge after
       the first edge at which ``ring_in_valid`` is low

A frame whose byte 0 enters ``ring_in`` before edge 4, or that is in progress when
``ring_rst_n`` rises, has no effect at any node. A frame that is in progress when
``ring_rst_n`` falls is lost, but a write to a ``clk``-domain register in it may take
effect if its request had already crossed. The bytes of such frames may be dropped, and
any of them that reach ``ring_out`` are unchanged.

A compute reset leaves the ring running and the ring-domain registers as they are. A
ring reset leaves the compute ports, the ``clk``-domain registers and ``HOLD`` as they
are. A compute reset loses every record, moment word and local in flight. The SRAMs
are not cleared: the offset table and both moment buffers keep their contents, and
after the release buffer 0 is the fill buffer again. A frame shorter than 255 words
written after the release therefore leaves the rest of buffer 0 as it was before the
reset. Each reset pin must stay low for at least two rising edges of its clock. At
power-up, keep ``rst_n`` low until ``ring_rst_n`` has been low at three rising edges of
``ring_clk``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An offset-table write to an entry that an interaction in flight uses
     - The interaction uses the entry as it was when the interaction was accepted,
       because records act in link order. Interactions accepted after the write use
       the new value.
   * - The drain of a list end against the next list
     - The next list's first window withholds its valid cycles until the locals that
       they would overwrite have left every tile. No local is lost, whatever
       ``loc_tready`` does, and a held-off local stream stops the engine and then the
       link.
   * - A write and a read of the same register in consecutive frames
     - The read returns the value written, in either domain, with the one idle cycle
       between the frames.
