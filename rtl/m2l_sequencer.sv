// Interaction sequencer

module m2l_sequencer
  import m2l_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [63:0]          rec_data,
  input  logic                 rec_beat,
  input  logic                 rec_ready,
  input  logic                 hold,
  output logic                 rec_open,

  output logic                 off_valid,
  input  logic                 off_ready,
  output logic [COORD_W-1:0]   off_x,
  output logic [COORD_W-1:0]   off_y,
  output logic [COORD_W-1:0]   off_z,

  output logic                 feed_valid,
  output logic [47:0]          feed_slots,
  input  logic                 feed_take,
  input  logic                 feed_idle,
  input  logic                 fill_full,
  output logic                 frame_swap,

  output logic                 next_valid,
  output logic                 next_first,
  output logic                 next_last,
  input  logic                 window_begun,
  input  logic                 window_done,

  output logic                 list_open,
  output logic                 busy
);

  localparam int RECORD_DEPTH = 4;
  localparam int OFFSET_DEPTH = 2;
  localparam int FEED_DEPTH = 2;
  localparam int WINDOW_DEPTH = 3;
  localparam int RECORD_W = 59;
  localparam int READ_LATENCY = 3;
  localparam int SWAP_W = 2;

  logic [RECORD_DEPTH-1:0][RECORD_W-1:0] record_entry;
  logic [1:0]                            record_write_q;
  logic [1:0]                            record_read_q;
  logic [2:0]                            record_count_q;
  logic [RECORD_W-1:0]                   record_in;
  logic [RECORD_W-1:0]                   record_head;
  logic                                  record_pop;

  logic [1:0]  kind;
  logic        end_of_list;
  logic [7:0]  index;
  logic [47:0] payload;
  logic        is_table;
  logic        is_interaction;
  logic        is_swap;
  logic        is_reserved;
  logic        interaction_room;
  logic        swap_ready;
  logic        execute;
  logic        run_table;
  logic        run_interaction;
  logic        run_swap;

  logic                    list_closed_q;
  logic [READ_LATENCY-1:0] read_pipe_q;
  logic [1:0]              in_flight;
  logic [63:0]             table_rdata;

  logic [OFFSET_DEPTH-1:0][47:0] offset_entry;
  logic                          offset_write_q;
  logic                          offset_read_q;
  logic [47:0]                   offset_head;
  logic [1:0]                    offset_count_q;
  logic                          offset_push;
  logic                          offset_pop;

  logic [FEED_DEPTH-1:0][47:0] feed_entry;
  logic                        feed_write_q;
  logic                        feed_read_q;
  logic [1:0]                  feed_count_q;

  logic [FEED_DEPTH-1:0][SWAP_W-1:0] feed_swaps_q;
  logic [SWAP_W-1:0]                 head_swaps;
  logic [SWAP_W-1:0]                 trail_swaps_q;
  logic [SWAP_W-1:0]                 trail_left;
  logic                              swap_due;
  logic                              swap_go;

  logic [WINDOW_DEPTH-1:0][1:0] window_q;
  logic [1:0]                   window_count_q;

  logic [4:0] outstanding_q;
  logic       accepted_interaction;

  // Open the link only if the queue keeps room for the records already on their way
  assign rec_open = ~hold & ({1'b0, record_count_q} + {3'b0, rec_beat} + {3'b0, rec_ready} + 4'd1 <= 4'(RECORD_DEPTH));

  // Record queue, one gated register per entry
  assign record_in = {rec_data[63:61], rec_data[55:0]};

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic                gclk;
    logic [RECORD_W-1:0] value_q;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .enable  (rec_beat & (record_write_q == 2'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= record_in;
    end

    assign record_entry[i] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_q <= 2'd0;
      record_read_q <= 2'd0;
      record_count_q <= 3'd0;
    end else begin
      record_write_q <= record_write_q + {1'b0, rec_beat};
      record_read_q <= record_read_q + {1'b0, record_pop};
      record_count_q <= record_count_q + {2'b0, rec_beat} - {2'b0, record_pop};
    end
  end

  assign record_head = record_entry[record_read_q];

  // Decode the oldest record
  assign kind = record_head[58:57];
  assign end_of_list = record_head[56];
  assign index = record_head[55:48];
  assign payload = record_head[47:0];

  assign is_table = kind == REC_TABLE_WRITE;
  assign is_interaction = kind == REC_INTERACTION;
  assign is_swap = kind == REC_FRAME_SWAP;
  assign is_reserved = kind == 2'b11;

  // Check room for an interaction in every queue
  assign in_flight = 2'(read_pipe_q[0]) + 2'(read_pipe_q[1]) + 2'(read_pipe_q[2]);
  assign interaction_room = ({1'b0, offset_count_q} + {1'b0, in_flight} < 3'(OFFSET_DEPTH))
                          & (feed_count_q < 2'(FEED_DEPTH))
                          & (window_count_q < 2'(WINDOW_DEPTH));

  // Queue a swap behind the interactions before it
  // Only the feed must wait for a swap, so the record queue moves on and later interactions
  // start their table reads and offsets at once.
  assign swap_ready = trail_swaps_q != '1;

  assign execute = (record_count_q != 3'd0)
                 & (is_table | is_reserved | (is_interaction & interaction_room) | (is_swap & swap_ready));
  assign record_pop = execute;
  assign run_table = execute & is_table;
  assign run_interaction = execute & is_interaction;
  assign run_swap = execute & is_swap;

  // Offset table
  m2l_ram_256x64 u_offset_ram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (run_table | run_interaction),
    .write (run_table),
    .addr  (index),
    .wdata ({16'd0, payload}),
    .rdata (table_rdata)
  );

  // Follow table reads to their data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[READ_LATENCY-2:0], run_interaction};
    end
  end

  assign offset_push = read_pipe_q[READ_LATENCY-1];

  // Mark the first interaction of a list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_closed_q <= 1'b1;
    end else if (run_interaction) begin
      list_closed_q <= end_of_list;
    end
  end

  // Swap the frame buffers once the fill buffer is full and every earlier interaction is fed
  assign head_swaps = feed_swaps_q[feed_read_q];
  assign swap_due = (feed_count_q != 2'd0) ? (head_swaps != '0) : (trail_swaps_q != '0);
  assign swap_go = swap_due & fill_full & feed_idle & ~frame_swap;
  assign trail_left = trail_swaps_q - SWAP_W'(swap_go & (feed_count_q == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_swap <= 1'b0;
    end else begin
      frame_swap <= swap_go;
    end
  end

  // Count the swaps due before each queued interaction and after the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trail_swaps_q <= '0;
      feed_swaps_q <= '0;
    end else begin
      if (run_interaction) begin
        trail_swaps_q <= '0;
      end else begin
        trail_swaps_q <= trail_left + SWAP_W'(run_swap);
      end
      for (int i = 0; i < FEED_DEPTH; i++) begin
        if (run_interaction && feed_write_q == 1'(i)) begin
          feed_swaps_q[i] <= trail_left;
        end else if (swap_go && feed_count_q != 2'd0 && feed_read_q == 1'(i)) begin
          feed_swaps_q[i] <= feed_swaps_q[i] - 1'b1;
        end
      end
    end
  end

  // Offset queue
  assign offset_pop = off_valid & off_ready;

  for (genvar i = 0; i < OFFSET_DEPTH; i++) begin : g_offset
    logic        gclk;
    logic [47:0] value_q;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .enable  (offset_push & (offset_write_q == 1'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= table_rdata[47:0];
    end

    assign offset_entry[i] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_write_q <= 1'b0;
      offset_read_q <= 1'b0;
      offset_count_q <= 2'd0;
    end else begin
      offset_write_q <= offset_write_q ^ offset_push;
      offset_read_q <= offset_read_q ^ offset_pop;
      offset_count_q <= offset_count_q + {1'b0, offset_push} - {1'b0, offset_pop};
    end
  end

  assign off_valid = offset_count_q != 2'd0;
  assign offset_head = offset_entry[offset_read_q];
  assign off_x = offset_head[15:0];
  assign off_y = offset_head[31:16];
  assign off_z = offset_head[47:32];

  // Feed queue
  for (genvar i = 0; i < FEED_DEPTH; i++) begin : g_feed
    logic        gclk;
    logic [47:0] value_q;

    m2l_clock_gate u_gate (
      .clk     (clk),
      .enable  (run_interaction & (feed_write_q == 1'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= payload;
    end

    assign feed_entry[i] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_write_q <= 1'b0;
      feed_read_q <= 1'b0;
      feed_count_q <= 2'd0;
    end else begin
      feed_write_q <= feed_write_q ^ run_interaction;
      feed_read_q <= feed_read_q ^ feed_take;
      feed_count_q <= feed_count_q + {1'b0, run_interaction} - {1'b0, feed_take};
    end
  end

  // Hold an entry back until the swaps before it are done
  assign feed_valid = (feed_count_q != 2'd0) & (head_swaps == '0) & ~frame_swap;
  assign feed_slots = feed_entry[feed_read_q];

  // Window queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= '0;
    end else begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        if (window_begun) begin
          if (run_interaction && 2'(i + 1) == window_count_q) begin
            window_q[i] <= {list_closed_q, end_of_list};
          end else if (i < WINDOW_DEPTH - 1) begin
            window_q[i] <= window_q[i+1];
          end
        end else if (run_interaction && 2'(i) == window_count_q) begin
          window_q[i] <= {list_closed_q, end_of_list};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count_q <= 2'd0;
    end else begin
      window_count_q <= window_count_q + {1'b0, run_interaction} - {1'b0, window_begun};
    end
  end

  assign next_valid = window_count_q != 2'd0;
  assign next_first = window_q[0][1];
  assign next_last = window_q[0][0];

  // Status seen from the link
  assign accepted_interaction = rec_beat & (rec_data[63:62] == REC_INTERACTION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_open <= 1'b0;
      outstanding_q <= 5'd0;
    end else begin
      if (accepted_interaction) begin
        list_open <= ~rec_data[61];
      end
      outstanding_q <= outstanding_q + {4'b0, accepted_interaction} - {4'b0, window_done};
    end
  end

  assign busy = outstanding_q != 5'd0;

endmodule
