// Reciprocal distance seed

module m2l_seed (
  input  logic        clk,
  input  logic        rst_n,

  // Offsets
  input  logic        off_valid,
  output logic        off_ready,
  input  logic [15:0] off_x,
  input  logic [15:0] off_y,
  input  logic [15:0] off_z,

  // Context parameters
  input  logic [1:0]  context_free,
  output logic        param_write,
  output logic        param_context,
  output logic [2:0]  param_select,
  output logic [47:0] param_data
);

  // Parameter slots of a context
  localparam logic [2:0] PARAM_COORDS = 3'd0;
  localparam logic [2:0] PARAM_D0 = 3'd1;

  // Program steps with special behaviour
  localparam logic [5:0] STEP_NORMALIZE = 6'd6;
  localparam logic [5:0] STEP_GRANT = 6'd30;
  localparam logic [5:0] STEP_LAST = 6'd46;

  // Multiplier operand A
  localparam logic [2:0] A_X = 3'd0;
  localparam logic [2:0] A_Y = 3'd1;
  localparam logic [2:0] A_Z = 3'd2;
  localparam logic [2:0] A_MANT_LOW = 3'd3;
  localparam logic [2:0] A_MANT_HIGH = 3'd4;
  localparam logic [2:0] A_WIDE_0 = 3'd5;
  localparam logic [2:0] A_WIDE_1 = 3'd6;
  localparam logic [2:0] A_WIDE_2 = 3'd7;

  // Multiplier operand B
  localparam logic [3:0] B_SAME = 4'd0;
  localparam logic [3:0] B_Y0 = 4'd1;
  localparam logic [3:0] B_MANT_LOW = 4'd2;
  localparam logic [3:0] B_MANT_HIGH = 4'd3;
  localparam logic [3:0] B_SIXTY_FOUR = 4'd4;
  localparam logic [3:0] B_SCALE_1 = 4'd5;
  localparam logic [3:0] B_SCALE_2 = 4'd6;
  localparam logic [3:0] B_SCALE_3 = 4'd7;
  localparam logic [3:0] B_SCALE_4 = 4'd8;
  localparam logic [3:0] B_SCALE_5 = 4'd9;
  localparam logic [3:0] B_SCALE_6 = 4'd10;

  // Product alignment in the accumulator
  localparam logic [2:0] SHIFT_0 = 3'd0;
  localparam logic [2:0] SHIFT_1 = 3'd1;
  localparam logic [2:0] SHIFT_17 = 3'd2;
  localparam logic [2:0] SHIFT_18 = 3'd3;
  localparam logic [2:0] SHIFT_34 = 3'd4;

  logic        busy;
  logic [5:0]  step;
  logic        load_context;
  logic        granted;

  logic [15:0] coord_x;
  logic [15:0] coord_y;
  logic [15:0] coord_z;
  logic [31:0] mant;
  logic [47:0] wide;
  logic [15:0] y0;
  logic [15:0] table_value;
  logic [3:0]  shifts;

  logic        op_issue;
  logic [2:0]  op_a;
  logic [3:0]  op_b;
  logic        op_clear;
  logic [2:0]  op_shift;
  logic [16:0] operand_a_next;
  logic [16:0] operand_b_next;
  logic [16:0] operand_a;
  logic [18:0] recode_b;
  logic [8:0][2:0] digit_b;
  logic        stage1_valid;
  logic        stage1_clear;
  logic [2:0]  stage1_shift;
  logic        stage2_valid;
  logic        stage2_clear;
  logic [2:0]  stage2_shift;
  logic [33:0] product;
  logic [63:0] aligned;
  logic [63:0] accumulator;

  logic        round_write;
  logic [2:0]  round_select;
  logic [4:0]  round_shift;
  logic [50:0] round_input;
  logic [50:0] round_shifted;
  logic [50:0] round_half;
  logic [50:0] round_below;
  logic        round_up;
  logic [23:0] rounded;
  logic        write_next;
  logic [2:0]  select_next;
  logic [47:0] data_next;
  logic [6:0]  table_index;

  assign off_ready = ~busy;
  assign granted = context_free[load_context];

  // Decode the program. A product issues in one step and reaches the accumulator two steps
  // later, so a step that reads the accumulator comes three steps after the last product it needs.
  always_comb begin
    op_issue = 1'b0;
    op_a = A_X;
    op_b = B_SAME;
    op_clear = 1'b0;
    op_shift = SHIFT_0;
    round_write = 1'b0;
    round_select = PARAM_D0;
    case (step)
      6'd0: begin
        op_issue = 1'b1;
        op_a = A_X;
        op_clear = 1'b1;
      end
      6'd1: begin
        op_issue = 1'b1;
        op_a = A_Y;
      end
      6'd2: begin
        op_issue = 1'b1;
        op_a = A_Z;
      end
      6'd8: begin
        op_issue = 1'b1;
        op_a = A_MANT_LOW;
        op_b = B_Y0;
        op_clear = 1'b1;
      end
      6'd9: begin
        op_issue = 1'b1;
        op_a = A_MANT_HIGH;
        op_b = B_Y0;
        op_shift = SHIFT_17;
      end
      6'd13: begin
        op_issue = 1'b1;
        op_a = A_WIDE_0;
        op_b = B_Y0;
        op_clear = 1'b1;
      end
      6'd14: begin
        op_issue = 1'b1;
        op_a = A_WIDE_1;
        op_b = B_Y0;
        op_shift = SHIFT_17;
      end
      6'd15: begin
        op_issue = 1'b1;
        op_a = A_WIDE_2;
        op_b = B_Y0;
        op_shift = SHIFT_34;
      end
      6'd19: begin
        op_issue = 1'b1;
        op_a = A_MANT_LOW;
        op_b = B_Y0;
        op_clear = 1'b1;
      end
      6'd20: begin
        op_issue = 1'b1;
        op_a = A_MANT_HIGH;
        op_b = B_Y0;
        op_shift = SHIFT_17;
      end
      6'd24: begin
        op_issue = 1'b1;
        op_a = A_MANT_LOW;
        op_b = B_MANT_LOW;
        op_clear = 1'b1;
      end
      6'd25: begin
        op_issue = 1'b1;
        op_a = A_MANT_LOW;
        op_b = B_MANT_HIGH;
        op_shift = SHIFT_18;
      end
      6'd26: begin
        op_issue = 1'b1;
        op_a = A_MANT_HIGH;
        op_b = B_MANT_HIGH;
        op_shift = SHIFT_34;
      end
      STEP_GRANT: begin
        op_issue = granted;
        op_a = A_MANT_LOW;
        op_b = B_SIXTY_FOUR;
        op_clear = 1'b1;
      end
      6'd31: begin
        op_issue = 1'b1;
        op_a = A_MANT_HIGH;
        op_b = B_SIXTY_FOUR;
        op_shift = SHIFT_17;
      end
      6'd32, 6'd34, 6'd36, 6'd38, 6'd40, 6'd42: begin
        op_issue = 1'b1;
        op_a = A_WIDE_0;
        op_b = B_SCALE_1 + 4'((step - 6'd32) >> 1);
        op_clear = 1'b1;
        op_shift = SHIFT_1;
      end
      6'd33, 6'd35, 6'd37, 6'd39, 6'd41, 6'd43: begin
        op_issue = 1'b1;
        op_a = A_WIDE_1;
        op_b = B_SCALE_1 + 4'((step - 6'd33) >> 1);
        op_shift = SHIFT_18;
      end
      default: begin
      end
    endcase

    // Round D0 at step 34 and R1..R6 every second step after it
    if (step >= 6'd34 && !step[0]) begin
      round_write = 1'b1;
      round_select = 3'((step - 6'd34) >> 1) + PARAM_D0;
    end
  end

  // Select the multiplier operands
  always_comb begin
    case (op_a)
      A_X: operand_a_next = 17'(off_magnitude(coord_x));
      A_Y: operand_a_next = 17'(off_magnitude(coord_y));
      A_Z: operand_a_next = 17'(off_magnitude(coord_z));
      A_MANT_LOW: operand_a_next = mant[16:0];
      A_MANT_HIGH: operand_a_next = 17'(mant[31:17]);
      A_WIDE_0: operand_a_next = wide[16:0];
      A_WIDE_1: operand_a_next = wide[33:17];
      default: operand_a_next = 17'(wide[47:34]);
    endcase
    case (op_b)
      B_SAME: operand_b_next = operand_a_next;
      B_Y0: operand_b_next = 17'(y0);
      B_MANT_LOW: operand_b_next = mant[16:0];
      B_MANT_HIGH: operand_b_next = 17'(mant[31:17]);
      B_SIXTY_FOUR: operand_b_next = 17'd64;
      B_SCALE_1: operand_b_next = 17'd65536;
      B_SCALE_2: operand_b_next = 17'd32768;
      B_SCALE_3: operand_b_next = 17'd21845;
      B_SCALE_4: operand_b_next = 17'd16384;
      B_SCALE_5: operand_b_next = 17'd13107;
      default: operand_b_next = 17'd10923;
    endcase
  end

  function automatic logic [15:0] off_magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Step through the program
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      load_context <= 1'b0;
    end else if (!busy) begin
      if (off_valid) begin
        busy <= 1'b1;
        step <= 6'd0;
      end
    end else if (step == STEP_NORMALIZE) begin
      if (mant[31:30] != 2'b00 || shifts == 4'd15) begin
        step <= step + 6'd1;
      end
    end else if (step == STEP_GRANT) begin
      // Hold y1 and W until the next context is free, then compute D0 and R1..R6 straight into it
      if (granted) begin
        step <= step + 6'd1;
      end
    end else if (step == STEP_LAST) begin
      busy <= 1'b0;
      load_context <= ~load_context;
    end else begin
      step <= step + 6'd1;
    end
  end

  // Capture the offset
  always_ff @(posedge clk) begin
    if (off_valid && off_ready) begin
      coord_x <= off_x;
      coord_y <= off_y;
      coord_z <= off_z;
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

  // Issue one product a cycle. Operand B is stored as its nine Booth digits, so that the
  // recoding is done in this stage and not in the multiply.
  assign recode_b = {1'b0, operand_b_next, 1'b0};

  always_ff @(posedge clk) begin
    if (busy && op_issue) begin
      operand_a <= operand_a_next;
      for (int j = 0; j < 9; j++) begin
        digit_b[j] <= booth_digit(recode_b[2 * j +: 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= busy & op_issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_clear <= op_clear;
    stage1_shift <= op_shift;
    stage2_clear <= stage1_clear;
    stage2_shift <= stage1_shift;
  end

  // Form digit times A as a 19-bit row with its sign bit inverted. The row then counts 2^18
  // too much, and a negative digit still lacks the 1 of its two's complement.
  function automatic logic [18:0] product_row(input logic [2:0] digit, input logic [16:0] operand);
    logic [18:0] multiple;
    logic [18:0] row;
    multiple = ({19{digit[1]}} & {2'b00, operand}) | ({19{digit[0]}} & {1'b0, operand, 1'b0});
    row = multiple ^ {19{digit[2]}};
    return {~row[18], row[17:0]};
  endfunction

  // Remove the excess of the nine inverted sign bits, modulo 2^36
  function automatic logic [35:0] product_bias();
    logic [35:0] bias;
    bias = '0;
    for (int j = 0; j < 9; j++) begin
      bias = bias - (36'(1) << (18 + 2 * j));
    end
    return bias;
  endfunction

  localparam logic [35:0] PRODUCT_BIAS = product_bias();

  // Compress rows three into two, keeping their sum modulo 2^36
  function automatic logic [9:0][35:0] compress_rows(input logic [9:0][35:0] rows);
    logic [9:0][35:0] next;
    next = '0;
    for (int i = 0; i < 3; i++) begin
      next[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      next[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2])
                         | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    next[6] = rows[9];
    return next;
  endfunction

  // Form the Booth rows of A x B. Each negative digit's 1 goes into a free low column of the
  // next row, and the last one into the bias row.
  logic [9:0][35:0] product_rows;
  logic [9:0][35:0] product_pair;

  always_comb begin
    logic [35:0] one;
    one = '0;
    for (int j = 0; j < 9; j++) begin
      product_rows[j] = (36'(product_row(digit_b[j], operand_a)) << (2 * j)) | one;
      one = 36'(digit_b[j][2]) << (2 * j);
    end
    product_rows[9] = PRODUCT_BIAS | one;
  end

  // Multiply: compress the ten rows to two in five levels and add them
  assign product_pair = compress_rows(compress_rows(compress_rows(compress_rows(compress_rows(product_rows)))));

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      product <= 34'(product_pair[0] + product_pair[1]);
    end
  end

  // Accumulate the aligned product
  always_comb begin
    case (stage2_shift)
      SHIFT_0: aligned = 64'(product);
      SHIFT_1: aligned = 64'(product) << 1;
      SHIFT_17: aligned = 64'(product) << 17;
      SHIFT_18: aligned = 64'(product) << 18;
      default: aligned = 64'(product) << 34;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      accumulator <= (stage2_clear ? 64'd0 : accumulator) + aligned;
    end
  end

  // Load the working registers
  assign table_index = mant[31] ? {1'b1, mant[30:25]} : {1'b0, mant[29:24]};

  m2l_seed_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        6'd5: begin
          mant <= accumulator[31:0];
          shifts <= 4'd0;
        end
        STEP_NORMALIZE: begin
          if (mant[31:30] == 2'b00 && shifts != 4'd15) begin
            mant <= mant << 2;
            shifts <= shifts + 4'd1;
          end
        end
        6'd7: y0 <= table_value;
        6'd12: wide <= accumulator[47:0];
        6'd18: mant <= 32'(33'h0c000_0000 - 33'(accumulator[63:32]));
        6'd23: mant <= 32'(accumulator[47:18]);
        6'd29: wide <= 48'(accumulator[59:26]);
        default: begin
        end
      endcase
    end
  end

  // Round half to even, D0 by q/2 and the scales by q (q = 30 - 2 shifts)
  assign round_shift = (step == 6'd34) ? 5'(4'd15 - shifts) : 5'd30 - 5'({shifts, 1'b0});
  assign round_input = accumulator[50:0];
  assign round_shifted = round_input >> round_shift;
  assign round_half = (round_shift == 5'd0) ? 51'd0 : 51'd1 << (round_shift - 5'd1);
  assign round_below = round_half - 51'd1;
  assign round_up = |(round_input & round_half) & (|(round_input & round_below) | round_shifted[0]);
  assign rounded = round_shifted[23:0] + 24'(round_up);

  // Write the context parameters. The write leaves through a register, because the rounding
  // and the recurrence's parameter registers lie far apart.
  always_comb begin
    write_next = 1'b0;
    select_next = PARAM_COORDS;
    data_next = {coord_z, coord_y, coord_x};
    if (busy && step == STEP_GRANT && granted) begin
      write_next = 1'b1;
    end else if (busy && round_write) begin
      write_next = 1'b1;
      select_next = round_select;
      data_next = 48'(rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_write <= 1'b0;
    end else begin
      param_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    param_context <= load_context;
    param_select <= select_next;
    param_data <= data_next;
  end

endmodule
