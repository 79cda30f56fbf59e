// Moment feeder

module m2l_moment_feeder
  import m2l_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 mom_beat,
  input  logic [63:0]                          mom_data,
  input  logic                                 mom_last,
  output logic                                 mom_open,
  output logic                                 fill_full,

  input  logic                                 feed_valid,
  input  logic [47:0]                          feed_slots,
  output logic                                 feed_take,
  output logic                                 feed_idle,
  input  logic                                 frame_swap,
  input  logic                                 window_begun,
  output logic                                 feed_done,

  output logic [NUM_TILES/2-1:0][2*ELEM_W-1:0] mfd_data,
  output logic [NUM_TILES-1:0]                 mfd_valid,
  output logic [NUM_TILES/2-1:0]               mfd_bank
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int TILE_CYCLES = NUM_MOMENTS / 2;
  localparam int READ_LATENCY = 3;
  localparam int OUTPUT_DELAY = 5;

  logic       fill_sel_q;
  logic [7:0] fill_addr_q;
  logic       fill_write;

  logic        allowed_q;
  logic        parity_q;
  logic        bank_q;
  logic        reading_q;
  logic [2:0]  read_tile_q;
  logic [3:0]  read_phase_q;
  logic [47:0] slots_q;
  logic        slots_clk;
  logic [5:0]  slot_next;
  logic [9:0]  slot_times_15;
  logic        load_slot;
  logic [7:0]  base_q;
  logic        odd_q;
  logic        none_q;
  logic        read_step;
  logic [2:0]  read_word;
  logic        read_req;
  logic [7:0]  read_addr;

  logic [READ_LATENCY-1:0] tag_valid_q;
  logic [READ_LATENCY-1:0] tag_first_q;
  logic [READ_LATENCY-1:0] tag_second_q;
  logic [63:0]             rdata0;
  logic [63:0]             rdata1;
  logic [63:0]             read_data;
  logic                    hold_clk;
  logic                    window_clk;
  logic [63:0]             hold_q;
  logic [63:0]             low_q;
  logic [63:0]             high_q;

  logic        out_start;
  logic        out_active_q;
  logic [3:0]  out_step_q;
  logic [1:0]  out_shift_q;
  logic [2:0]  out_tile_q;
  logic        out_odd_q;
  logic        out_none_q;
  logic [2:0]  out_offset;
  logic [47:0] out_word;
  logic        out_last;

  logic [2*ELEM_W-1:0]  out_data_q;
  logic [NUM_TILES-1:0] out_valid_q;
  logic                 out_bank_q;

  // Fill buffer write side
  // Words past the 255th of a frame are accepted and dropped.
  assign fill_write = mom_beat & (fill_addr_q != 8'hFF);
  assign mom_open = ~fill_full & ~(mom_beat & mom_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sel_q <= 1'b0;
      fill_full <= 1'b0;
      fill_addr_q <= 8'd0;
    end else begin
      if (frame_swap) begin
        fill_sel_q <= ~fill_sel_q;
        fill_full <= 1'b0;
      end
      if (mom_beat) begin
        if (mom_last) begin
          fill_full <= 1'b1;
          fill_addr_q <= 8'd0;
        end else if (fill_addr_q != 8'hFF) begin
          fill_addr_q <= fill_addr_q + 8'd1;
        end
      end
    end
  end

  // Let a feed start once the window before it has begun
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_q <= 1'b1;
    end else begin
      allowed_q <= window_begun | (allowed_q & ~feed_take);
    end
  end

  assign feed_take = feed_valid & allowed_q & ~reading_q & ~out_active_q;
  assign feed_idle = ~reading_q & ~out_active_q;

  // Step through the tiles, ten cycles each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_tile_q <= 3'd0;
      read_phase_q <= 4'd0;
      parity_q <= 1'b0;
      bank_q <= 1'b0;
    end else if (feed_take) begin
      reading_q <= 1'b1;
      read_tile_q <= 3'd0;
      read_phase_q <= 4'd0;
      parity_q <= ~parity_q;
      bank_q <= parity_q;
    end else if (reading_q) begin
      if (read_phase_q == 4'(TILE_CYCLES - 1)) begin
        read_phase_q <= 4'd0;
        read_tile_q <= read_tile_q + 3'd1;
        reading_q <= read_tile_q != 3'(NUM_TILES - 1);
      end else begin
        read_phase_q <= read_phase_q + 4'd1;
      end
    end
  end

  // Keep the slots of the interaction being fed
  m2l_clock_gate u_slots_gate (
    .clk     (clk),
    .enable  (feed_take),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    slots_q <= feed_slots;
  end

  // Decode the next tile's box
  // Box b starts at bit 480b, which is word 7.5b: bit 0 of word 15b/2 for even b and bit 32 for odd b.
  assign load_slot = feed_take | (reading_q & (read_phase_q == 4'(TILE_CYCLES - 1)));

  always_comb begin
    slot_next = feed_slots[5:0];
    if (!feed_take) begin
      for (int tile = 1; tile < NUM_TILES; tile++) begin
        if (read_tile_q == 3'(tile - 1)) begin
          slot_next = slots_q[6*tile +: 6];
        end
      end
    end
  end

  assign slot_times_15 = {slot_next, 4'd0} - {4'd0, slot_next};

  always_ff @(posedge clk) begin
    if (load_slot) begin
      base_q <= slot_times_15[8:1];
      odd_q <= slot_next[0];
      none_q <= slot_next >= 6'(FRAME_BOXES);
    end
  end

  // Read eight words of each box in phases 0, 1, 3, 4, 5, 7, 8 and 9
  // The gaps pace the reads to the 48-bit words going out, so that the two-word window below
  // always holds the bits of the next output word.
  always_comb begin
    read_step = 1'b1;
    read_word = 3'd0;
    case (read_phase_q)
      4'd0: read_word = 3'd0;
      4'd1: read_word = 3'd1;
      4'd3: read_word = 3'd2;
      4'd4: read_word = 3'd3;
      4'd5: read_word = 3'd4;
      4'd7: read_word = 3'd5;
      4'd8: read_word = 3'd6;
      4'd9: read_word = 3'd7;
      default: read_step = 1'b0;
    endcase
  end

  assign read_req = reading_q & read_step & ~none_q;
  assign read_addr = base_q + {5'd0, read_word};

  // Moment buffers
  m2l_ram_256x64 u_moment_ram0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (fill_sel_q ? read_req : fill_write),
    .write (~fill_sel_q),
    .addr  (fill_sel_q ? read_addr : fill_addr_q),
    .wdata (mom_data),
    .rdata (rdata0)
  );

  m2l_ram_256x64 u_moment_ram1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (fill_sel_q ? fill_write : read_req),
    .write (fill_sel_q),
    .addr  (fill_sel_q ? fill_addr_q : read_addr),
    .wdata (mom_data),
    .rdata (rdata1)
  );

  assign read_data = fill_sel_q ? rdata0 : rdata1;

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_first_q <= '0;
      tag_second_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[READ_LATENCY-2:0], read_req};
      tag_first_q <= {tag_first_q[READ_LATENCY-2:0], read_word == 3'd0};
      tag_second_q <= {tag_second_q[READ_LATENCY-2:0], read_word == 3'd1};
    end
  end

  // Shift words into a two-word window
  // The first word of a box waits in its own register because the previous box still reads
  // both window words in that cycle.
  m2l_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (tag_valid_q[READ_LATENCY-1] & tag_first_q[READ_LATENCY-1]),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  m2l_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (tag_valid_q[READ_LATENCY-1] & ~tag_first_q[READ_LATENCY-1]),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= read_data;
  end

  always_ff @(posedge window_clk) begin
    low_q <= tag_second_q[READ_LATENCY-1] ? hold_q : high_q;
    high_q <= read_data;
  end

  // Send a tile its ten words five cycles after its first read
  assign out_start = reading_q & (read_phase_q == 4'(OUTPUT_DELAY - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active_q <= 1'b0;
      out_step_q <= 4'd0;
      out_shift_q <= 2'd0;
      out_tile_q <= 3'd0;
      out_odd_q <= 1'b0;
      out_none_q <= 1'b0;
    end else if (out_start) begin
      out_active_q <= 1'b1;
      out_step_q <= 4'd0;
      out_shift_q <= 2'd0;
      out_tile_q <= read_tile_q;
      out_odd_q <= odd_q;
      out_none_q <= none_q;
    end else if (out_active_q) begin
      out_active_q <= out_step_q != 4'(TILE_CYCLES - 1);
      out_step_q <= out_step_q + 4'd1;
      out_shift_q <= out_shift_q - 2'd1;
    end
  end

  // Pick 48 bits of the window
  // Word k starts 48k bits into the box, so the start within the window steps back 16 bits a word,
  // plus 32 bits for an odd box.
  assign out_offset = {1'b0, out_shift_q} + {1'b0, out_odd_q, 1'b0};

  always_comb begin
    case (out_offset)
      3'd0: out_word = low_q[47:0];
      3'd1: out_word = low_q[63:16];
      3'd2: out_word = {high_q[15:0], low_q[63:32]};
      3'd3: out_word = {high_q[31:0], low_q[63:48]};
      3'd4: out_word = high_q[47:0];
      default: out_word = high_q[63:16];
    endcase
  end

  assign out_last = out_active_q & (out_tile_q == 3'(NUM_TILES - 1)) & (out_step_q == 4'(TILE_CYCLES - 1));

  // Feeder output register
  always_ff @(posedge clk) begin
    out_data_q <= out_none_q ? '0 : out_word;
    out_bank_q <= bank_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      feed_done <= 1'b0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        out_valid_q[tile] <= out_active_q & (out_tile_q == 3'(tile));
      end
      feed_done <= out_last;
    end
  end

  // Tile column registers
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      mfd_data[column] <= out_data_q;
      mfd_bank[column] <= out_bank_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mfd_valid[column] <= 1'b0;
        mfd_valid[column+COLUMNS] <= 1'b0;
      end else begin
        mfd_valid[column] <= out_valid_q[column];
        mfd_valid[column+COLUMNS] <= out_valid_q[column+COLUMNS];
      end
    end
  end

endmodule
