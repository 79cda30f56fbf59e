// Tile local accumulators

module m2l_local_bank
  import m2l_pkg::*;
  import m2l_tile_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [LANES-1:0][LANE_SLOTS-1:0] product_enable,
  input  logic [LANES-1:0][LANE_SLOTS-1:0] product_keep,
  input  logic [LANES-1:0]                 product_merge,
  input  logic [LANES-1:0]                 product_finish,
  input  logic [LANES-1:0][2*ELEM_W-1:0]   product,
  output logic [NUM_LOCALS-1:0][ACC_W-1:0] local_value,
  output logic [NUM_LOCALS-1:0]            local_update,
  output logic [NUM_LOCALS-1:0]            local_finish
);

  logic [ACC_W-1:0] slot_value [LANES][LANE_SLOTS];
  logic             slot_enable [LANES][LANE_SLOTS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ACC_W-1:0] base;
    logic [ACC_W-1:0] sum;

    // Add the product to the slot, or start the slot from zero
    always_comb begin
      base = '0;
      for (int slot = 0; slot < LANE_SLOTS; slot++) begin
        base = base | (slot_value[lane][slot] & {ACC_W{product_keep[lane][slot]}});
      end
    end

    // Merge the partial register of the lane above into a split local
    if (lane_has_partial(lane + 1)) begin : g_merge
      logic [ACC_W-1:0] merged;

      assign merged = product_merge[lane] ? slot_value[lane+1][0] : '0;
      assign sum = base + merged + {{(ACC_W - 2 * ELEM_W){product[lane][2*ELEM_W-1]}}, product[lane]};
    end else begin : g_plain
      assign sum = base + {{(ACC_W - 2 * ELEM_W){product[lane][2*ELEM_W-1]}}, product[lane]};
    end

    for (genvar slot = 0; slot < LANE_SLOTS; slot++) begin : g_slot
      if (slot_used(lane, slot)) begin : g_used
        logic             gclk;
        logic [ACC_W-1:0] acc_q;

        assign slot_enable[lane][slot] = product_enable[lane][slot];

        m2l_clock_gate u_gate (
          .clk     (clk),
          .enable  (slot_enable[lane][slot]),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
          acc_q <= sum;
        end

        assign slot_value[lane][slot] = acc_q;
      end else begin : g_unused
        assign slot_enable[lane][slot] = 1'b0;
        assign slot_value[lane][slot] = '0;
      end
    end
  end

  // Take each local from its owner lane
  for (genvar local_index = 0; local_index < NUM_LOCALS; local_index++) begin : g_local
    localparam int LANE = local_owner_lane(local_index);
    localparam int SLOT = local_slot(local_index, LANE);

    assign local_value[local_index] = slot_value[LANE][SLOT];
    assign local_update[local_index] = slot_enable[LANE][SLOT];
    assign local_finish[local_index] = product_finish[LANE] & product_enable[LANE][SLOT];
  end

endmodule
