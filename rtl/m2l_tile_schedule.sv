// Tile window schedule

module m2l_tile_schedule
  import m2l_pkg::*;
  import m2l_tile_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         der_valid,
  input  logic                         der_first,
  input  logic                         ctl_first,
  input  logic                         ctl_last,
  output logic                         window_start,
  output logic                         read_bank,
  output logic [LANES-1:0]             product_valid,
  output logic [LANES-1:0][4:0]        moment_index,
  output logic [LANES-1:0][SLOT_W-1:0] product_slot,
  output logic [LANES-1:0]             product_write,
  output logic [LANES-1:0]             product_merge,
  output logic [LANES-1:0]             product_finish
);

  logic [7:0] cycle_q;
  logic [7:0] cycle_now;
  logic       window_bank_q;
  logic       next_bank_q;
  logic       list_first_q;
  logic       list_last_q;
  logic       list_first_now;
  logic       list_last_now;

  logic [LANES-1:0][4:0]        index_now;
  logic [LANES-1:0][SLOT_W-1:0] slot_now;

  // Take the window markers
  assign window_start = der_valid & der_first;
  assign cycle_now = window_start ? 8'd0 : cycle_q;
  assign read_bank = window_start ? next_bank_q : window_bank_q;
  assign list_first_now = window_start ? ctl_first : list_first_q;
  assign list_last_now = window_start ? ctl_last : list_last_q;

  // Count valid cycles
  // The count rests at WINDOW outside a window, so that stray valid cycles form no product.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= 8'(WINDOW);
    end else if (der_valid) begin
      if (cycle_now == 8'(WINDOW)) begin
        cycle_q <= 8'(WINDOW);
      end else begin
        cycle_q <= cycle_now + 8'd1;
      end
    end
  end

  // Swap banks and hold the list flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_bank_q <= 1'b0;
      next_bank_q <= 1'b0;
      list_first_q <= 1'b0;
      list_last_q <= 1'b0;
    end else if (window_start) begin
      window_bank_q <= next_bank_q;
      next_bank_q <= ~next_bank_q;
      list_first_q <= ctl_first;
      list_last_q <= ctl_last;
    end
  end

  // Per-lane moment index and slot
  // A lane that starts on the same moment as lane 0 uses lane 0's counters.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int START = lane_start_moment(lane);
    localparam int COUNT = lane_products(lane);

    logic slot_end;
    logic owner;

    if (lane > 0 && START == lane_start_moment(0)) begin : g_shared
      assign index_now[lane] = index_now[0];
      assign slot_now[lane] = slot_now[0];
    end else begin : g_own
      logic [4:0]        index_q;
      logic [SLOT_W-1:0] slot_q;

      assign index_now[lane] = window_start ? 5'(START) : index_q;
      assign slot_now[lane] = window_start ? '0 : slot_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          index_q <= 5'd0;
          slot_q <= '0;
        end else if (der_valid) begin
          if (index_now[lane] == 5'(NUM_MOMENTS - 1)) begin
            index_q <= 5'd0;
            slot_q <= slot_now[lane] + 1'b1;
          end else begin
            index_q <= index_now[lane] + 5'd1;
            slot_q <= slot_now[lane];
          end
        end
      end
    end

    // Mark the first and last product of a slot
    // Slot 0 of a lane that starts inside a local is a partial register for the early share of
    // a split local. It restarts in every window, and the lane below merges it into the local
    // together with its own first product of that local.
    assign slot_end = (index_now[lane] == 5'(NUM_MOMENTS - 1)) | (cycle_now == 8'(COUNT - 1));
    assign owner = (START == 0) | (slot_now[lane] != '0);

    assign product_valid[lane] = der_valid & (cycle_now < 8'(COUNT));
    assign moment_index[lane] = index_now[lane];
    assign product_slot[lane] = slot_now[lane];
    assign product_write[lane] = owner ? list_first_now & (window_start | (index_now[lane] == 5'd0)) : window_start;
    assign product_finish[lane] = list_last_now & owner & slot_end;

    if (lane_has_partial(lane + 1)) begin : g_merge
      assign product_merge[lane] = (slot_now[lane] == SLOT_W'(lane_last_slot(lane))) & (index_now[lane] == 5'd0);
    end else begin : g_no_merge
      assign product_merge[lane] = 1'b0;
    end
  end

endmodule
