// Tile local drain

module m2l_tile_drain
  import m2l_pkg::*;
  import m2l_tile_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_LOCALS-1:0][ACC_W-1:0] local_value,
  input  logic [NUM_LOCALS-1:0]            local_update,
  input  logic [NUM_LOCALS-1:0]            local_finish,
  output logic [ACC_W-1:0]                 drn_data,
  output logic [4:0]                       drn_local,
  output logic                             drn_valid,
  input  logic                             drn_ready,
  output logic                             local_drained
);

  logic [NUM_LOCALS-1:0]            pending_q;
  logic [4:0]                       position_q;
  logic [NUM_LOCALS-1:0][ACC_W-1:0] ordered_value;
  logic [NUM_LOCALS-1:0][4:0]       ordered_local;
  logic [NUM_LOCALS-1:0]            ordered_pending;
  logic [NUM_LOCALS-1:0]            ordered_select;
  logic [NUM_LOCALS-1:0]            cleared;
  logic                             load;

  // Arrange the locals in drain order
  for (genvar position = 0; position < NUM_LOCALS; position++) begin : g_order
    localparam int LOCAL = drain_local(position);

    assign ordered_value[position] = local_value[LOCAL];
    assign ordered_local[position] = 5'(LOCAL);
    assign ordered_pending[position] = pending_q[LOCAL];
    assign ordered_select[position] = position_q == 5'(position);
    assign cleared[LOCAL] = load & ordered_select[position];
  end

  // Load the next local when the output is free
  // drn_ready is the one tile input used ahead of a register, because a valid/ready sender
  // must know in the same cycle whether its word was taken.
  assign load = ordered_pending[position_q] & (~drn_valid | drn_ready);

  always_ff @(posedge clk) begin
    if (load) begin
      drn_data <= ordered_value[position_q];
      drn_local <= ordered_local[position_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      position_q <= 5'd0;
    end else if (load) begin
      drn_valid <= 1'b1;
      if (position_q == 5'(NUM_LOCALS - 1)) begin
        position_q <= 5'd0;
      end else begin
        position_q <= position_q + 5'd1;
      end
    end else if (drn_ready) begin
      drn_valid <= 1'b0;
    end
  end

  // Track finished locals not yet loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~cleared) | local_finish;
    end
  end

  assign local_drained = drn_valid & drn_ready;

  // Check that no local is written again before it has been drained
  // The top withholds valid cycles to keep this true, so a failure points at the top's drain rule.
  `ifndef SYNTHESIS
  // Check only after the first reset, because the flops power up in any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((local_update & pending_q & ~cleared) == '0);
    end
  end
  `endif

endmodule
