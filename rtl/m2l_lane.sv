// Tile MAC lane multiplier

module m2l_lane
  import m2l_pkg::*;
  import m2l_tile_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ELEM_W-1:0]     moment,
  input  logic [ELEM_W-1:0]     derivative,
  input  logic                  valid,
  input  logic [SLOT_W-1:0]     slot,
  input  logic                  write,
  input  logic                  merge,
  input  logic                  finish,
  output logic [2*ELEM_W-1:0]   product,
  output logic [LANE_SLOTS-1:0] product_enable,
  output logic [LANE_SLOTS-1:0] product_keep,
  output logic                  product_merge,
  output logic                  product_finish
);

  localparam int HALF = ELEM_W / 2;

  logic [ELEM_W-1:0]        moment_q;
  logic [ELEM_W-1:0]        derivative_q;
  logic                     valid_q;
  logic [SLOT_W-1:0]        slot_q;
  logic                     write_q;
  logic                     merge_q;
  logic                     finish_q;

  logic [HALF-1:0]          moment_low;
  logic signed [HALF:0]     moment_low_signed;
  logic signed [HALF-1:0]   moment_high;
  logic [HALF-1:0]          derivative_low;
  logic signed [HALF:0]     derivative_low_signed;
  logic signed [HALF-1:0]   derivative_high;

  logic [ELEM_W-1:0]        low_low_q;
  logic signed [ELEM_W-1:0] low_high_q;
  logic signed [ELEM_W-1:0] high_low_q;
  logic signed [ELEM_W-1:0] high_high_q;
  logic                     partial_valid_q;
  logic [SLOT_W-1:0]        partial_slot_q;
  logic                     partial_write_q;
  logic                     partial_merge_q;
  logic                     partial_finish_q;

  logic [2*ELEM_W-1:0]      sum;

  // Operand registers
  always_ff @(posedge clk) begin
    moment_q <= moment;
    derivative_q <= derivative;
    slot_q <= slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      merge_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      valid_q <= valid;
      write_q <= write;
      merge_q <= merge;
      finish_q <= finish;
    end
  end

  // Split operands into 12-bit halves
  // The low halves are unsigned, so each gets a zero sign bit before the signed multiply.
  assign moment_low = moment_q[HALF-1:0];
  assign moment_low_signed = {1'b0, moment_low};
  assign moment_high = moment_q[ELEM_W-1:HALF];
  assign derivative_low = derivative_q[HALF-1:0];
  assign derivative_low_signed = {1'b0, derivative_low};
  assign derivative_high = derivative_q[ELEM_W-1:HALF];

  // Partial products
  always_ff @(posedge clk) begin
    low_low_q <= moment_low * derivative_low;
    low_high_q <= moment_low_signed * derivative_high;
    high_low_q <= moment_high * derivative_low_signed;
    high_high_q <= moment_high * derivative_high;
    partial_slot_q <= slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_write_q <= 1'b0;
      partial_merge_q <= 1'b0;
      partial_finish_q <= 1'b0;
    end else begin
      partial_valid_q <= valid_q;
      partial_write_q <= write_q;
      partial_merge_q <= merge_q;
      partial_finish_q <= finish_q;
    end
  end

  // Sum the partial products
  assign sum = {high_high_q, {ELEM_W{1'b0}}}
             + {{HALF{low_high_q[ELEM_W-1]}}, low_high_q, {HALF{1'b0}}}
             + {{HALF{high_low_q[ELEM_W-1]}}, high_low_q, {HALF{1'b0}}}
             + {{ELEM_W{1'b0}}, low_low_q};

  always_ff @(posedge clk) begin
    product <= sum;
  end

  // Decode the slot one stage early
  // The accumulate stage then starts from one-hot selects, each loading only 64 bits. Slots
  // that no lane uses stay at 0, so that no register is left without a load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_enable <= '0;
      product_keep <= '0;
      product_merge <= 1'b0;
      product_finish <= 1'b0;
    end else begin
      product_enable <= '0;
      product_keep <= '0;
      for (int index = 0; index < used_slots(); index++) begin
        product_enable[index] <= partial_valid_q & (partial_slot_q == SLOT_W'(index));
        product_keep[index] <= partial_valid_q & ~partial_write_q & (partial_slot_q == SLOT_W'(index));
      end
      product_merge <= partial_valid_q & partial_merge_q;
      product_finish <= partial_valid_q & partial_finish_q;
    end
  end

endmodule
