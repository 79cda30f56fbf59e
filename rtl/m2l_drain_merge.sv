// Local drain merge

module m2l_drain_merge
  import m2l_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [NUM_TILES-1:0][ACC_W-1:0] drn_data,
  input  logic [NUM_TILES-1:0][4:0]       drn_local,
  input  logic [NUM_TILES-1:0]            drn_valid,
  output logic [NUM_TILES-1:0]            drn_ready,

  output logic [ACC_W-1:0]                loc_data,
  output logic                            loc_valid,
  output logic                            loc_last,
  output logic [2:0]                      loc_tile,
  output logic [4:0]                      loc_local,
  input  logic                            loc_taken,

  output logic [NUM_LOCALS/LANES-1:0]     group_drained
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int GROUPS = NUM_LOCALS / LANES;
  localparam int STAGE_COLUMNS = 2;
  localparam int STAGES = COLUMNS / STAGE_COLUMNS;
  localparam int SOURCES = 2 * STAGE_COLUMNS;

  // Words each tile can hand over ahead of the merge order
  // Tiles late in the order hold a whole group, so that at the full output rate their last group
  // has left the tile before the next list's first window needs it. Tile 4 needs less because
  // the first stage's skid entry holds two of its words.
  function automatic int tile_depth(input int tile);
    case (tile)
      3, 5, 6, 7: return 4;
      default: return 2;
    endcase
  endfunction

  logic [NUM_TILES-1:0]             head_valid;
  logic [NUM_TILES-1:0][ACC_W-1:0]  head_data;
  logic [NUM_TILES-1:0]             pop;
  logic [GROUPS-1:0][NUM_TILES-1:0] group_set;
  logic [GROUPS-1:0][NUM_TILES-1:0] group_flags_q;
  logic [GROUPS-1:0][NUM_TILES-1:0] group_flags;
  logic [GROUPS-1:0]                group_complete;

  logic [STAGES:0]            stage_valid;
  logic [STAGES:0][ACC_W-1:0] stage_data;
  logic [STAGES:0]            stage_ready;

  logic [1:0]       out_lane_q;
  logic [2:0]       out_tile_q;
  logic [2:0]       out_group_q;
  logic [4:0]       out_local;
  logic [8:0]       out_tag;
  logic             out_accept;
  logic             out_load;
  logic             out_skid_valid_q;
  logic [ACC_W-1:0] out_skid_q;
  logic [8:0]       out_skid_tag_q;
  logic [8:0]       out_tag_q;

  // Tile buffers at the tile columns
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    localparam int DEPTH = tile_depth(tile);
    localparam int POINTER_W = (DEPTH > 2) ? 2 : 1;

    logic [DEPTH-1:0][ACC_W-1:0] entry;
    logic [POINTER_W-1:0]        write_q;
    logic [POINTER_W-1:0]        read_q;
    logic [2:0]                  count_q;
    logic [2:0]                  count_next;
    logic                        push;
    logic [1:0]                  lane_q;
    logic [2:0]                  group_q;

    assign push = drn_valid[tile] & drn_ready[tile];
    assign count_next = count_q + {2'b0, push} - {2'b0, pop[tile]};

    // Write each entry on its own gated clock
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             gclk;
      logic [ACC_W-1:0] value_q;

      m2l_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & (write_q == POINTER_W'(i))),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value_q <= drn_data[tile];
      end

      assign entry[i] = value_q;
    end

    // Offer room to the tile from a register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= '0;
        read_q <= '0;
        count_q <= 3'd0;
        drn_ready[tile] <= 1'b0;
      end else begin
        if (push) begin
          write_q <= (write_q == POINTER_W'(DEPTH - 1)) ? '0 : write_q + 1'b1;
        end
        if (pop[tile]) begin
          read_q <= (read_q == POINTER_W'(DEPTH - 1)) ? '0 : read_q + 1'b1;
        end
        count_q <= count_next;
        drn_ready[tile] <= count_next < 3'(DEPTH);
      end
    end

    assign head_valid[tile] = count_q != 3'd0;
    assign head_data[tile] = entry[read_q];

    // Count the words taken from the tile by group and lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_q <= 2'd0;
        group_q <= 3'd0;
      end else if (push) begin
        lane_q <= lane_q + 2'd1;
        if (lane_q == 2'(LANES - 1)) begin
          group_q <= (group_q == 3'(GROUPS - 1)) ? 3'd0 : group_q + 3'd1;
        end
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_set[group][tile] = push & (lane_q == 2'(LANES - 1)) & (group_q == 3'(group));
    end

    // Check that the tile drains in group and lane order
    `ifndef SYNTHESIS
    // Check only after the first reset, because the flops power up in any state
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && push) begin
        assert (drn_local[tile] == 5'(GROUPS) * {3'd0, lane_q} + {2'd0, group_q});
      end
    end
    `endif
  end

  // Report a group once every tile has handed over its words
  // Group g of the next list end cannot reach a tile buffer before this report, because the
  // broadcast withholds the cycles that would produce it.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_flags[group] = group_flags_q[group] | group_set[group];
      group_complete[group] = &group_flags[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_flags_q <= '0;
      group_drained <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_flags_q[group] <= group_complete[group] ? '0 : group_flags[group];
      end
      group_drained <= group_complete;
    end
  end

  // Merge stages along the spine, west to east
  // Stage s serves two tile columns. Per group it passes the north words of the columns to its
  // west, takes its own north tiles, passes the south words from the west and takes its own
  // south tiles.
  assign stage_valid[0] = 1'b0;
  assign stage_data[0] = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int PASS = LANES * STAGE_COLUMNS * stage;
    localparam int FIRST_COLUMN = STAGE_COLUMNS * stage;

    logic                         south_q;
    logic [1:0]                   part_q;
    logic [3:0]                   count_q;
    logic                         passing;
    logic [SOURCES-1:0]           source;
    logic                         in_valid;
    logic [ACC_W-1:0]             in_data;
    logic                         accept;
    logic                         part_end;
    logic                         main_valid_q;
    logic                         skid_valid_q;
    logic [ACC_W-1:0]             main_q;
    logic [ACC_W-1:0]             skid_q;
    logic                         out_taken;
    logic                         main_load;
    logic                         skid_load;
    logic                         main_clk;
    logic                         skid_clk;

    // Part 0 passes words from the west, part k takes the k-th own tile of the half
    assign passing = part_q == 2'd0;

    for (genvar column = 0; column < STAGE_COLUMNS; column++) begin : g_source
      assign source[column] = ~south_q & (part_q == 2'(column + 1));
      assign source[column+STAGE_COLUMNS] = south_q & (part_q == 2'(column + 1));
    end

    always_comb begin
      in_valid = passing & stage_valid[stage];
      in_data = passing ? stage_data[stage] : '0;
      for (int column = 0; column < STAGE_COLUMNS; column++) begin
        if (source[column]) begin
          in_valid = head_valid[FIRST_COLUMN+column];
          in_data = head_data[FIRST_COLUMN+column];
        end
        if (source[column+STAGE_COLUMNS]) begin
          in_valid = head_valid[FIRST_COLUMN+column+COLUMNS];
          in_data = head_data[FIRST_COLUMN+column+COLUMNS];
        end
      end
    end

    assign accept = in_valid & ~skid_valid_q;
    assign stage_ready[stage] = ~skid_valid_q & passing;

    for (genvar column = 0; column < STAGE_COLUMNS; column++) begin : g_pop
      assign pop[FIRST_COLUMN+column] = accept & source[column];
      assign pop[FIRST_COLUMN+column+COLUMNS] = accept & source[column+STAGE_COLUMNS];
    end

    // Step through the parts of each half
    // The first stage has nothing to pass, so it starts each half at its first own tile.
    assign part_end = passing ? (count_q == 4'(PASS - 1)) : (count_q == 4'(LANES - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        south_q <= 1'b0;
        part_q <= (PASS == 0) ? 2'd1 : 2'd0;
        count_q <= 4'd0;
      end else if (accept) begin
        if (part_end) begin
          count_q <= 4'd0;
          if (part_q == 2'(STAGE_COLUMNS)) begin
            south_q <= ~south_q;
            part_q <= (PASS == 0) ? 2'd1 : 2'd0;
          end else begin
            part_q <= part_q + 2'd1;
          end
        end else begin
          count_q <= count_q + 4'd1;
        end
      end
    end

    // Stage register with a skid entry, so that ready travels one stage a cycle
    assign out_taken = main_valid_q & stage_ready[stage+1];
    assign main_load = (out_taken | ~main_valid_q) & (skid_valid_q | accept);
    assign skid_load = accept & main_valid_q & ~out_taken;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
      end else if (out_taken || !main_valid_q) begin
        main_valid_q <= skid_valid_q | accept;
        skid_valid_q <= 1'b0;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
      end
    end

    m2l_clock_gate u_main_gate (
      .clk     (clk),
      .enable  (main_load),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (main_clk)
    );

    m2l_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_q <= skid_valid_q ? skid_q : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= in_data;
    end

    assign stage_valid[stage+1] = main_valid_q;
    assign stage_data[stage+1] = main_q;
  end

  // Name each word from its place in the merge order
  assign out_local = 5'(GROUPS) * {3'd0, out_lane_q} + {2'd0, out_group_q};
  assign out_tag = {(out_group_q == 3'(GROUPS - 1)) & (out_lane_q == 2'(LANES - 1)), out_tile_q, out_local};
  assign out_accept = stage_valid[STAGES] & ~out_skid_valid_q;
  assign stage_ready[STAGES] = ~out_skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_lane_q <= 2'd0;
      out_tile_q <= 3'd0;
      out_group_q <= 3'd0;
    end else if (out_accept) begin
      out_lane_q <= out_lane_q + 2'd1;
      if (out_lane_q == 2'(LANES - 1)) begin
        out_tile_q <= out_tile_q + 3'd1;
        if (out_tile_q == 3'(NUM_TILES - 1)) begin
          out_group_q <= (out_group_q == 3'(GROUPS - 1)) ? 3'd0 : out_group_q + 3'd1;
        end
      end
    end
  end

  // Output registers at the east end
  // loc_tready reaches these enables without a register, because a valid/ready sender must know
  // in the same cycle whether its word was taken. They run on the free clock, as port registers.
  assign out_load = loc_taken | ~loc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_valid <= 1'b0;
      out_skid_valid_q <= 1'b0;
      out_tag_q <= '0;
    end else if (out_load) begin
      loc_valid <= out_skid_valid_q | out_accept;
      out_skid_valid_q <= 1'b0;
      out_tag_q <= out_skid_valid_q ? out_skid_tag_q : out_tag;
    end else if (out_accept) begin
      out_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      loc_data <= out_skid_valid_q ? out_skid_q : stage_data[STAGES];
    end
    if (out_accept && loc_valid && !loc_taken) begin
      out_skid_q <= stage_data[STAGES];
      out_skid_tag_q <= out_tag;
    end
  end

  assign loc_last = out_tag_q[8];
  assign loc_tile = out_tag_q[7:5];
  assign loc_local = out_tag_q[4:0];

endmodule
