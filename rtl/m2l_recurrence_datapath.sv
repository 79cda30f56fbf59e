// Recurrence arithmetic

module m2l_recurrence_datapath (
  input  logic               clk,
  input  logic               rst_n,

  // Operands and factors
  input  logic               term_valid,
  input  logic               term_context,
  input  logic [2:0]         term_order,
  input  logic [6:0]         term_element,
  input  logic [4:0]         term_position,
  input  logic [1:0]         term_slot,
  input  logic [3:0]         term_stamp,
  input  logic signed [23:0] term_x1,
  input  logic signed [23:0] term_x2,
  input  logic signed [23:0] term_x3,
  input  logic signed [23:0] term_y1,
  input  logic signed [23:0] term_y2,
  input  logic signed [23:0] term_y3,
  input  logic signed [22:0] factor_x,
  input  logic signed [22:0] factor_y,
  input  logic signed [22:0] factor_z,
  input  logic signed [8:0]  weight_a,
  input  logic signed [8:0]  weight_b,
  input  logic signed [8:0]  weight_c,

  // Context parameters
  output logic               scale_read,
  output logic               scale_context,
  output logic [2:0]         scale_order,
  input  logic [23:0]        scale,
  output logic               d0_context,
  input  logic [23:0]        d0,

  // Result
  output logic               result_valid,
  output logic [6:0]         result_element,
  output logic [1:0]         result_slot,
  output logic [23:0]        result_value,

  // Workspace write
  output logic               even_write,
  output logic               odd_write,
  output logic [6:0]         work_address,
  output logic [63:0]        work_data,
  output logic [63:0]        work_mask
);

  localparam int LOOP = 10;
  localparam int STAGES = 5;

  // Carry the tag along the arithmetic stages
  logic       tag_valid [STAGES];
  logic       tag_context [STAGES];
  logic [2:0] tag_order [STAGES];
  logic [6:0] tag_element [STAGES];
  logic [4:0] tag_position [STAGES];
  logic [1:0] tag_slot [STAGES];
  logic [3:0] tag_stamp [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= term_valid;
      for (int i = 1; i < STAGES; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_context[0] <= term_context;
    tag_order[0] <= term_order;
    tag_element[0] <= term_element;
    tag_position[0] <= term_position;
    tag_slot[0] <= term_slot;
    tag_stamp[0] <= term_stamp;
    for (int i = 1; i < STAGES; i++) begin
      tag_context[i] <= tag_context[i - 1];
      tag_order[i] <= tag_order[i - 1];
      tag_element[i] <= tag_element[i - 1];
      tag_position[i] <= tag_position[i - 1];
      tag_slot[i] <= tag_slot[i - 1];
      tag_stamp[i] <= tag_stamp[i - 1];
    end
  end

  // Multiply the terms, order n-1 in two halves of D
  logic signed [35:0] low_x;
  logic signed [35:0] low_y;
  logic signed [35:0] low_z;
  logic signed [34:0] high_x;
  logic signed [34:0] high_y;
  logic signed [34:0] high_z;
  logic signed [32:0] pair_a;
  logic signed [32:0] pair_b;
  logic signed [32:0] pair_c;

  always_ff @(posedge clk) begin
    low_x <= factor_x * $signed({1'b0, term_x1[11:0]});
    low_y <= factor_y * $signed({1'b0, term_x2[11:0]});
    low_z <= factor_z * $signed({1'b0, term_x3[11:0]});
    high_x <= factor_x * $signed(term_x1[23:12]);
    high_y <= factor_y * $signed(term_x2[23:12]);
    high_z <= factor_z * $signed(term_x3[23:12]);
    pair_a <= weight_a * term_y1;
    pair_b <= weight_b * term_y2;
    pair_c <= weight_c * term_y3;
  end

  // Sum the terms into -T = -((2n-1) S1 + (n-1) S2 2^11), exact in 46 bits
  logic signed [45:0] total;
  logic signed [45:0] total_next;
  logic [23:0]        scale_value;

  assign total_next = ((high_x + high_y + high_z) <<< 12) + low_x + low_y + low_z
                      + ((pair_a + pair_b + pair_c) <<< 11);
  assign scale_read = tag_valid[0];
  assign scale_context = tag_context[0];
  assign scale_order = tag_order[0];

  always_ff @(posedge clk) begin
    total <= total_next;
    scale_value <= scale;
  end

  // Scale by R_n in three bytes, adding 2^37 to the lowest to round half up
  logic signed [55:0] scaled_0;
  logic signed [53:0] scaled_1;
  logic signed [45:0] scaled_2;

  always_ff @(posedge clk) begin
    scaled_0 <= total * $signed({1'b0, scale_value[7:0]}) + 56'sd137438953472;
    scaled_1 <= total * $signed({1'b0, scale_value[15:8]});
    scaled_2 <= total * $signed({1'b0, scale_value[23:16]});
  end

  // Sum the bytes modulo 2^62
  logic [61:0] rounded_sum;

  always_ff @(posedge clk) begin
    rounded_sum <= 62'(scaled_0) + {scaled_1, 8'd0} + {scaled_2, 16'd0};
  end

  // Turn an exact half to even by clearing the lowest result bit, and take order 0 from the seed
  logic        tie;
  logic [23:0] value;

  assign tie = rounded_sum[37:0] == 38'd0;
  assign d0_context = tag_context[3];

  always_ff @(posedge clk) begin
    value <= (tag_order[3] == 3'd0) ? d0 : {rounded_sum[61:39], rounded_sum[38] & ~tie};
  end

  // Present the result
  logic [4:0] word;

  assign result_valid = tag_valid[4];
  assign result_element = tag_element[4];
  assign result_slot = tag_slot[4];
  assign result_value = value;

  always_comb begin
    case (tag_order[4])
      3'd2: word = 5'd1 + 5'(tag_position[4][4:1]);
      3'd3: word = 5'd2 + 5'(tag_position[4][4:1]);
      3'd4: word = 5'd4 + 5'(tag_position[4][4:1]);
      3'd5: word = 5'd7 + 5'(tag_position[4][4:1]);
      default: word = 5'(tag_position[4][4:1]);
    endcase
  end

  // Order 6 is never read back, so it goes to the copies only
  assign even_write = tag_valid[4] & ~tag_order[4][0] & (tag_order[4] != 3'd6);
  assign odd_write = tag_valid[4] & tag_order[4][0];
  assign work_address = {1'b0, tag_context[4], word};
  assign work_data = {16'd0, result_value, result_value};
  assign work_mask = tag_position[4][0] ? {16'd0, 24'hffffff, 24'd0} : {40'd0, 24'hffffff};

  // Check that the write is presented LOOP - 1 cycles after the element's reads, so that a
  // dependent element can read it LOOP cycles after its own operands were read.
  logic [3:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= 4'd0;
    end else begin
      stamp <= stamp + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && tag_valid[4]) begin
      assert (4'(stamp - tag_stamp[4]) == 4'(LOOP - 1))
        else $error("element %0d written %0d cycles after its reads", tag_element[4], 4'(stamp - tag_stamp[4]));
    end
  end

endmodule
