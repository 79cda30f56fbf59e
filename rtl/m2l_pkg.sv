// Columnar-M2L package

package m2l_pkg;

  // Lanes per tile and window length
  localparam int LANES = 4;
  localparam int WINDOW = (400 + LANES - 1) / LANES;

  // Expansion sizes
  localparam int NUM_LOCALS = 20;
  localparam int NUM_MOMENTS = 20;
  localparam int NUM_DERIVATIVES = 84;
  localparam int NUM_TILES = 8;

  // Word widths
  localparam int ELEM_W = 24;
  localparam int ACC_W = 64;
  localparam int COORD_W = 16;

  // Derivative copies: three slots of 42 words
  localparam int COPY_SLOTS = 3;
  localparam int SLOT_WORDS = 42;

  // Moment frames
  localparam int FRAME_BOXES = 34;
  localparam int FRAME_WORDS = 255;

  // Interaction link record kinds
  localparam logic [1:0] REC_TABLE_WRITE = 2'b00;
  localparam logic [1:0] REC_INTERACTION = 2'b01;
  localparam logic [1:0] REC_FRAME_SWAP = 2'b10;

  // Ring frame
  localparam int RING_FRAME_BYTES = 6;
  localparam int RING_NODES = 9;

  // Multi-index of canonical element e (orders 0..6), packed {a, b, c} with 3 bits each
  function automatic logic [8:0] element_index(input int e);
    int n;
    int base;
    int pos;
    int a;
    int b;
    int c;
    n = 0;
    base = 0;
    while (base + (n + 1) * (n + 2) / 2 <= e) begin
      base = base + (n + 1) * (n + 2) / 2;
      n = n + 1;
    end
    pos = e - base;
    c = 0;
    while (pos > n - c) begin
      pos = pos - (n - c + 1);
      c = c + 1;
    end
    b = pos;
    a = n - b - c;
    return {3'(a), 3'(b), 3'(c)};
  endfunction

  // Canonical element of multi-index {a, b, c}
  function automatic int element_of(input int a, input int b, input int c);
    int n;
    int pos;
    n = a + b + c;
    pos = 0;
    for (int row = 0; row < c; row++) begin
      pos = pos + (n - row + 1);
    end
    return n * (n + 1) * (n + 2) / 6 + pos + b;
  endfunction

  // Element read for local j and moment i
  function automatic int contraction_element(input int local_index, input int moment_index);
    logic [8:0] kl;
    logic [8:0] km;
    kl = element_index(local_index);
    km = element_index(moment_index);
    return element_of(int'(kl[8:6]) + int'(km[8:6]), int'(kl[5:3]) + int'(km[5:3]), int'(kl[2:0]) + int'(km[2:0]));
  endfunction

endpackage
