// Derivative broadcast

module m2l_broadcast
  import m2l_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 next_valid,
  input  logic                                 next_first,
  input  logic                                 next_last,
  output logic                                 window_begun,
  output logic                                 window_done,

  input  logic                                 der_ready,
  input  logic                                 feed_done,
  input  logic [NUM_LOCALS/LANES-1:0]          group_drained,

  output logic                                 copy_rd_en,
  output logic [LANES*7-1:0]                   copy_rd_addr,
  input  logic [LANES*64-1:0]                  copy_rd_data,
  output logic                                 slot_free,

  output logic [NUM_TILES/2-1:0][LANES*ELEM_W-1:0] der_data,
  output logic [NUM_TILES/2-1:0]               der_valid,
  output logic [NUM_TILES/2-1:0]               der_first,
  output logic [NUM_TILES/2-1:0]               ctl_first,
  output logic [NUM_TILES/2-1:0]               ctl_last
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int GROUPS = NUM_LOCALS / LANES;
  localparam int GROUP_CYCLES = WINDOW / GROUPS;
  localparam int LAST_CYCLE = WINDOW - 1;
  localparam int READ_LATENCY = 3;

  // Copy word and half of the element that lane reads in a window cycle
  function automatic logic [6:0] read_entry(input int lane, input int cycle);
    int product;
    product = lane * WINDOW + cycle;
    if (product >= NUM_LOCALS * NUM_MOMENTS) begin
      return 7'd0;
    end
    return 7'(contraction_element(product / NUM_MOMENTS, product % NUM_MOMENTS));
  endfunction

  logic       active_q;
  logic [6:0] cycle_q;
  logic       first_q;
  logic       last_q;
  logic [1:0] slot_q;
  logic [1:0] next_slot_q;
  logic [1:0] der_count_q;
  logic [1:0] feed_count_q;

  logic [1:0]              issued_q;
  logic [1:0]              required_q;
  logic [GROUPS-1:0][1:0]  completed_q;
  logic [GROUPS-1:0]       group_start;
  logic [GROUPS-1:0]       group_open;
  logic                    group_open_new;

  logic       der_ok;
  logic       feed_ok;
  logic       free;
  logic       start;
  logic       withhold;
  logic       withhold_new;
  logic       issue;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_slot;
  logic       issue_final;

  logic [LANES-1:0][6:0] entry;

  logic                  issue_valid_q;
  logic                  issue_head_q;
  logic                  issue_final_q;
  logic                  issue_ctl_first_q;
  logic                  issue_ctl_last_q;
  logic [6:0]            issue_base_q;
  logic [LANES-1:0][6:0] issue_entry_q;

  logic [READ_LATENCY-1:0]            pipe_valid_q;
  logic [READ_LATENCY-1:0]            pipe_head_q;
  logic [READ_LATENCY-1:0]            pipe_ctl_first_q;
  logic [READ_LATENCY-1:0]            pipe_ctl_last_q;

  logic [LANES*ELEM_W-1:0] centre_data_q;
  logic                    centre_valid_q;
  logic                    centre_first_q;
  logic                    centre_ctl_first_q;
  logic                    centre_ctl_last_q;

  // Find the cycles that start a local in every lane
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_start[group] = cycle_q == 7'(group * GROUP_CYCLES);
    assign group_open[group] = completed_q[group] == required_q;
  end

  // A window that starts from idle takes the list end count before its own
  assign group_open_new = completed_q[0] == issued_q;

  // Withhold the first product cycle of a local until the previous list end has drained it
  assign withhold = first_q & |(group_start & ~group_open);
  assign withhold_new = next_first & ~group_open_new;

  // Start the next window
  // der_ready counts in the cycle it arrives, because in steady state the recurrence writes the
  // last element of a slot only two cycles before the back-to-back start needs it. The current
  // window may be issuing its last cycle, which is never withheld.
  assign der_ok = (der_count_q != 2'd0) | der_ready;
  assign feed_ok = feed_count_q != 2'd0;
  assign free = ~active_q | (cycle_q == 7'(LAST_CYCLE));
  assign start = next_valid & der_ok & feed_ok & free;

  // Issue one valid cycle
  always_comb begin
    if (active_q) begin
      issue = ~withhold;
      issue_first = first_q;
      issue_last = last_q;
      issue_slot = slot_q;
    end else begin
      issue = start & ~withhold_new;
      issue_first = next_first;
      issue_last = next_last;
      issue_slot = next_slot_q;
    end
  end

  assign issue_final = issue & (cycle_q == 7'(LAST_CYCLE));

  // Count window cycles
  // The count rests at 0 between windows, so the first cycle of a window needs no separate path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      cycle_q <= 7'd0;
    end else if (active_q) begin
      if (issue_final) begin
        active_q <= start;
        cycle_q <= 7'd0;
      end else if (issue) begin
        cycle_q <= cycle_q + 7'd1;
      end
    end else if (start) begin
      active_q <= 1'b1;
      cycle_q <= issue ? 7'd1 : 7'd0;
    end
  end

  // Take the window flags and the copy slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
      slot_q <= 2'd0;
      next_slot_q <= 2'd0;
      required_q <= 2'd0;
      issued_q <= 2'd0;
    end else if (start) begin
      first_q <= next_first;
      last_q <= next_last;
      slot_q <= next_slot_q;
      next_slot_q <= (next_slot_q == 2'(COPY_SLOTS - 1)) ? 2'd0 : next_slot_q + 2'd1;
      required_q <= issued_q;
      issued_q <= issued_q + {1'b0, next_last};
    end
  end

  // Count list end groups drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        completed_q[group] <= completed_q[group] + {1'b0, group_drained[group]};
      end
    end
  end

  // Count interactions whose derivatives and moments are in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      der_count_q <= 2'd0;
      feed_count_q <= 2'd0;
    end else begin
      der_count_q <= der_count_q + {1'b0, der_ready} - {1'b0, start};
      feed_count_q <= feed_count_q + {1'b0, feed_done} - {1'b0, start};
    end
  end

  // Report the first and the last valid cycle of a window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_begun <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_begun <= issue & (cycle_q == 7'd0);
      window_done <= issue_final;
    end
  end

  // Look up each lane's copy word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_table
    always_comb begin
      entry[lane] = 7'd0;
      for (int cycle = 0; cycle < WINDOW; cycle++) begin
        if (cycle_q == 7'(cycle)) begin
          entry[lane] = read_entry(lane, cycle);
        end
      end
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_final_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      issue_final_q <= issue_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_head_q <= 1'b0;
      issue_ctl_first_q <= 1'b0;
      issue_ctl_last_q <= 1'b0;
    end else begin
      issue_head_q <= cycle_q == 7'd0;
      issue_ctl_first_q <= issue_first;
      issue_ctl_last_q <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    case (issue_slot)
      2'd1: issue_base_q <= 7'(SLOT_WORDS);
      2'd2: issue_base_q <= 7'(2 * SLOT_WORDS);
      default: issue_base_q <= 7'd0;
    endcase
    issue_entry_q <= entry;
  end

  // Read the copies
  assign copy_rd_en = issue_valid_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    assign copy_rd_addr[lane*7 +: 7] = issue_base_q + {1'b0, issue_entry_q[lane][6:1]};
  end

  // Release the slot after its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= issue_valid_q & issue_final_q;
    end
  end

  // Follow the reads to their data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[READ_LATENCY-2:0], issue_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_head_q <= '0;
      pipe_ctl_first_q <= '0;
      pipe_ctl_last_q <= '0;
    end else begin
      pipe_head_q <= {pipe_head_q[READ_LATENCY-2:0], issue_head_q};
      pipe_ctl_first_q <= {pipe_ctl_first_q[READ_LATENCY-2:0], issue_ctl_first_q};
      pipe_ctl_last_q <= {pipe_ctl_last_q[READ_LATENCY-2:0], issue_ctl_last_q};
    end
  end

  // Pick each lane's half word into the spine centre register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [READ_LATENCY-1:0] odd_q;

    always_ff @(posedge clk) begin
      odd_q <= {odd_q[READ_LATENCY-2:0], issue_entry_q[lane][0]};
    end

    always_ff @(posedge clk) begin
      if (odd_q[READ_LATENCY-1]) begin
        centre_data_q[lane*ELEM_W +: ELEM_W] <= copy_rd_data[lane*64+ELEM_W +: ELEM_W];
      end else begin
        centre_data_q[lane*ELEM_W +: ELEM_W] <= copy_rd_data[lane*64 +: ELEM_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid_q <= 1'b0;
      centre_first_q <= 1'b0;
      centre_ctl_first_q <= 1'b0;
      centre_ctl_last_q <= 1'b0;
    end else begin
      centre_valid_q <= pipe_valid_q[READ_LATENCY-1];
      centre_first_q <= pipe_valid_q[READ_LATENCY-1] & pipe_head_q[READ_LATENCY-1];
      centre_ctl_first_q <= pipe_ctl_first_q[READ_LATENCY-1];
      centre_ctl_last_q <= pipe_ctl_last_q[READ_LATENCY-1];
    end
  end

  // Tile column registers
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      der_data[column] <= centre_data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        der_valid[column] <= 1'b0;
        der_first[column] <= 1'b0;
        ctl_first[column] <= 1'b0;
        ctl_last[column] <= 1'b0;
      end else begin
        der_valid[column] <= centre_valid_q;
        der_first[column] <= centre_first_q;
        ctl_first[column] <= centre_ctl_first_q;
        ctl_last[column] <= centre_ctl_last_q;
      end
    end
  end

endmodule
