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
  input  logic signed [7:0]  half_weight_a,
  input  logic signed [7:0]  half_weight_b,
  input  logic signed [7:0]  half_weight_c,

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

  // Recode three multiplier bits {2j+1, 2j, 2j-1} into a radix-4 Booth digit {negative, one, two}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic one;
    logic two;
    negative = bits[2] & ~(bits[1] & bits[0]);
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {negative, one, two};
  endfunction

  // Form digit times a 24-bit operand as a 25-bit row with its sign bit inverted. The row
  // then counts 2^24 too much, and a negative digit still lacks the 1 of its two's complement.
  function automatic logic [24:0] term_row(input logic [2:0] digit, input logic [23:0] operand);
    logic [24:0] multiple;
    logic [24:0] row;
    multiple = ({25{digit[1]}} & {operand[23], operand}) | ({25{digit[0]}} & {operand, 1'b0});
    row = multiple ^ {25{digit[2]}};
    return {~row[24], row[23:0]};
  endfunction

  // Same for a 46-bit operand
  function automatic logic [46:0] scale_row(input logic [2:0] digit, input logic [45:0] operand);
    logic [46:0] multiple;
    logic [46:0] row;
    multiple = ({47{digit[1]}} & {operand[45], operand}) | ({47{digit[0]}} & {operand, 1'b0});
    row = multiple ^ {47{digit[2]}};
    return {~row[46], row[45:0]};
  endfunction

  // Remove the excess of the inverted sign bits, 12 rows of each term product and 4 of each
  // pair product, modulo 2^46
  function automatic logic [45:0] term_bias();
    logic [45:0] bias;
    bias = '0;
    for (int j = 0; j < 12; j++) begin
      bias = bias - 46'(3) * (46'(1) << (24 + 2 * j));
    end
    for (int j = 0; j < 4; j++) begin
      bias = bias - 46'(3) * (46'(1) << (36 + 2 * j));
    end
    return bias;
  endfunction

  // Remove the excess of the 13 scale rows and add 2^37 to round, modulo 2^62
  function automatic logic [61:0] scale_bias();
    logic [61:0] bias;
    bias = 62'(1) << 37;
    for (int j = 0; j < 13; j++) begin
      bias = bias - (62'(1) << (46 + 2 * j));
    end
    return bias;
  endfunction

  localparam logic [45:0] TERM_BIAS = term_bias();
  localparam logic [61:0] SCALE_BIAS = scale_bias();

  // Compress rows three into two, keeping their sum modulo 2^46
  function automatic logic [50:0][45:0] compress_terms(input logic [50:0][45:0] rows);
    logic [50:0][45:0] next;
    next = '0;
    for (int i = 0; i < 17; i++) begin
      next[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      next[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                         | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    return next;
  endfunction

  // Compress rows three into two, keeping their sum modulo 2^62
  function automatic logic [14:0][61:0] compress_scale(input logic [14:0][61:0] rows);
    logic [14:0][61:0] next;
    next = '0;
    for (int i = 0; i < 5; i++) begin
      next[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      next[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                         | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    return next;
  endfunction

  // Form the Booth rows of -T = (2n-1) S1 + (n-1) S2 2^11 with the folded factors and weights.
  // Each negative digit's 1 goes into a free low column of the next row of its product, and
  // the last ones into the bias row and two spare rows.
  logic [24:0]        recode_x;
  logic [24:0]        recode_y;
  logic [24:0]        recode_z;
  logic [8:0]         recode_a;
  logic [8:0]         recode_b;
  logic [8:0]         recode_c;
  logic [50:0][45:0]  term_rows;

  assign recode_x = {factor_x[22], factor_x, 1'b0};
  assign recode_y = {factor_y[22], factor_y, 1'b0};
  assign recode_z = {factor_z[22], factor_z, 1'b0};
  assign recode_a = {half_weight_a, 1'b0};
  assign recode_b = {half_weight_b, 1'b0};
  assign recode_c = {half_weight_c, 1'b0};

  always_comb begin
    logic [2:0]  digit_x;
    logic [2:0]  digit_y;
    logic [2:0]  digit_z;
    logic [2:0]  digit_a;
    logic [2:0]  digit_b;
    logic [2:0]  digit_c;
    logic [45:0] one_x;
    logic [45:0] one_y;
    logic [45:0] one_z;
    logic [45:0] one_a;
    logic [45:0] one_b;
    logic [45:0] one_c;
    one_x = '0;
    one_y = '0;
    one_z = '0;
    one_a = '0;
    one_b = '0;
    one_c = '0;
    for (int j = 0; j < 12; j++) begin
      digit_x = booth_digit(recode_x[2 * j +: 3]);
      digit_y = booth_digit(recode_y[2 * j +: 3]);
      digit_z = booth_digit(recode_z[2 * j +: 3]);
      term_rows[j] = (46'(term_row(digit_x, term_x1)) << (2 * j)) | one_x;
      term_rows[12 + j] = (46'(term_row(digit_y, term_x2)) << (2 * j)) | one_y;
      term_rows[24 + j] = (46'(term_row(digit_z, term_x3)) << (2 * j)) | one_z;
      one_x = 46'(digit_x[2]) << (2 * j);
      one_y = 46'(digit_y[2]) << (2 * j);
      one_z = 46'(digit_z[2]) << (2 * j);
    end
    for (int j = 0; j < 4; j++) begin
      digit_a = booth_digit(recode_a[2 * j +: 3]);
      digit_b = booth_digit(recode_b[2 * j +: 3]);
      digit_c = booth_digit(recode_c[2 * j +: 3]);
      term_rows[36 + j] = (46'(term_row(digit_a, term_y1)) << (12 + 2 * j)) | one_a;
      term_rows[40 + j] = (46'(term_row(digit_b, term_y2)) << (12 + 2 * j)) | one_b;
      term_rows[44 + j] = (46'(term_row(digit_c, term_y3)) << (12 + 2 * j)) | one_c;
      one_a = 46'(digit_a[2]) << (12 + 2 * j);
      one_b = 46'(digit_b[2]) << (12 + 2 * j);
      one_c = 46'(digit_c[2]) << (12 + 2 * j);
    end
    term_rows[48] = TERM_BIAS | one_x | one_a;
    term_rows[49] = one_y | one_b;
    term_rows[50] = one_z | one_c;
  end

  // Compress the 51 rows to 8 in five levels
  logic [50:0][45:0] term_partial;
  logic [7:0][45:0]  partial;

  assign term_partial = compress_terms(compress_terms(compress_terms(compress_terms(compress_terms(term_rows)))));

  always_ff @(posedge clk) begin
    partial <= term_partial[7:0];
  end

  // Compress the last 8 rows to 2 and add them into -T, exact in 46 bits
  logic [50:0][45:0] partial_rows;
  logic [50:0][45:0] term_pair;
  logic signed [45:0] total;
  logic [23:0]        scale_value;

  always_comb begin
    partial_rows = '0;
    partial_rows[7:0] = partial;
  end

  assign term_pair = compress_terms(compress_terms(compress_terms(compress_terms(partial_rows))));
  assign scale_read = tag_valid[0];
  assign scale_context = tag_context[0];
  assign scale_order = tag_order[0];

  always_ff @(posedge clk) begin
    total <= term_pair[0] + term_pair[1];
    scale_value <= scale;
  end

  // Form the Booth rows of -T times R_n, with the bias and 2^37 to round half up
  logic [26:0]       recode_scale;
  logic [14:0][61:0] scale_rows;

  assign recode_scale = {2'b00, scale_value, 1'b0};

  always_comb begin
    logic [2:0]  digit;
    logic [61:0] one;
    one = '0;
    scale_rows = '0;
    for (int j = 0; j < 13; j++) begin
      digit = booth_digit(recode_scale[2 * j +: 3]);
      scale_rows[j] = (62'(scale_row(digit, total)) << (2 * j)) | one;
      one = 62'(digit[2]) << (2 * j);
    end
    scale_rows[13] = SCALE_BIAS | one;
  end

  // Compress the 14 rows to 4 in four levels
  logic [14:0][61:0] scale_partial;
  logic [3:0][61:0]  scaled;

  assign scale_partial = compress_scale(compress_scale(compress_scale(compress_scale(scale_rows))));

  always_ff @(posedge clk) begin
    scaled <= scale_partial[3:0];
  end

  // Compress the last 4 rows to 2 and add the low 38 bits. A tie is a low sum of exactly zero,
  // found without the carries: every column must then pass on the carry that the one below
  // it produces.
  logic [14:0][61:0] scaled_rows;
  logic [14:0][61:0] scale_pair;
  logic [61:0]       upper_sum;
  logic [61:0]       upper_carry;
  logic [38:0]       low_sum;
  logic [37:0]       zero_column;
  logic [23:0]       high_sum;
  logic [23:0]       high_carry;
  logic              low_carry;
  logic              tie;

  always_comb begin
    scaled_rows = '0;
    scaled_rows[3:0] = scaled;
  end

  assign scale_pair = compress_scale(compress_scale(scaled_rows));
  assign upper_sum = scale_pair[0];
  assign upper_carry = scale_pair[1];
  assign low_sum = {1'b0, upper_sum[37:0]} + {1'b0, upper_carry[37:0]};
  assign zero_column = (upper_sum[37:0] ^ upper_carry[37:0]) ^ {upper_sum[36:0] | upper_carry[36:0], 1'b0};

  always_ff @(posedge clk) begin
    high_sum <= upper_sum[61:38];
    high_carry <= upper_carry[61:38];
    low_carry <= low_sum[38];
    tie <= zero_column == 38'd0;
  end

  // Add the high bits, turn an exact half to even by clearing the lowest result bit, and take
  // order 0 from the seed
  logic [23:0] rounded;
  logic [23:0] value;

  assign rounded = high_sum + high_carry + 24'(low_carry);
  assign d0_context = tag_context[3];

  always_ff @(posedge clk) begin
    value <= (tag_order[3] == 3'd0) ? d0 : {rounded[23:1], rounded[0] & ~tie};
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

  `ifndef SYNTHESIS
  // Check only after the first reset, because the flops power up in any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && tag_valid[4]) begin
      assert (4'(stamp - tag_stamp[4]) == 4'(LOOP - 1))
        else $error("element %0d written %0d cycles after its reads", tag_element[4], 4'(stamp - tag_stamp[4]));
    end
  end
  `endif

endmodule
