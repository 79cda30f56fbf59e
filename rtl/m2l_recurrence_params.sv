// Recurrence context parameters

module m2l_recurrence_params (
  input  logic        clk,
  input  logic        rst_n,

  // Seed writes
  input  logic        param_write,
  input  logic        param_context,
  input  logic [2:0]  param_select,
  input  logic [47:0] param_data,

  // Offset for the term factors
  input  logic        coord_context,
  output logic [15:0] coord_x,
  output logic [15:0] coord_y,
  output logic [15:0] coord_z,

  // Scale R_n of an order
  input  logic        scale_read,
  input  logic        scale_context,
  input  logic [2:0]  scale_order,
  output logic [23:0] scale,

  // Order 0 result
  input  logic        d0_context,
  output logic [23:0] d0
);

  localparam logic [2:0] PARAM_COORDS = 3'd0;
  localparam logic [2:0] PARAM_D0 = 3'd1;

  logic [47:0] coords [2];
  logic [23:0] d0_value [2];
  logic [23:0] scales [2][1:6];
  logic [7:0]  written [2];

  // Store the seed results
  always_ff @(posedge clk) begin
    if (param_write) begin
      case (param_select)
        PARAM_COORDS: coords[param_context] <= param_data;
        PARAM_D0: d0_value[param_context] <= param_data[23:0];
        default: scales[param_context][param_select - 3'd1] <= param_data[23:0];
      endcase
    end
  end

  // Read the parameters
  assign coord_x = coords[coord_context][15:0];
  assign coord_y = coords[coord_context][31:16];
  assign coord_z = coords[coord_context][47:32];
  assign scale = scales[scale_context][(scale_order == 3'd0) ? 3'd1 : scale_order];
  assign d0 = d0_value[d0_context];

  // Check that a scale is written before its order uses it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written[0] <= 8'd0;
      written[1] <= 8'd0;
    end else if (param_write) begin
      if (param_select == PARAM_COORDS) begin
        written[param_context] <= 8'd1;
      end else begin
        written[param_context][param_select] <= 1'b1;
      end
    end
  end

  `ifndef SYNTHESIS
  // Check only after the first reset, because the flops power up in any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && scale_read && scale_order != 3'd0) begin
      assert (written[scale_context][scale_order + 3'd1])
        else $error("scale R%0d read before the seed wrote it", scale_order);
    end
  end
  `endif

endmodule
