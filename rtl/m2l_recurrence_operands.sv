// Recurrence operand gather

module m2l_recurrence_operands (
  input  logic               clk,
  input  logic               rst_n,

  // Issued element
  input  logic               issue_valid,
  input  logic               issue_context,
  input  logic [2:0]         issue_order,
  input  logic [2:0]         issue_a,
  input  logic [2:0]         issue_b,
  input  logic [2:0]         issue_c,
  input  logic [6:0]         issue_element,
  input  logic [4:0]         issue_position,
  input  logic [1:0]         issue_slot,
  input  logic [9:0]         issue_streams,
  input  logic [3:0]         issue_stamp,

  // Workspace words, three cycles after the reads
  input  logic [63:0]        even_data,
  input  logic [63:0]        odd_data,

  // Offset of the gathering context
  output logic               coord_context,
  input  logic [15:0]        coord_x,
  input  logic [15:0]        coord_y,
  input  logic [15:0]        coord_z,

  // Operands and factors
  output logic               term_valid,
  output logic               term_context,
  output logic [2:0]         term_order,
  output logic [6:0]         term_element,
  output logic [4:0]         term_position,
  output logic [1:0]         term_slot,
  output logic [3:0]         term_stamp,
  output logic signed [23:0] term_x1,
  output logic signed [23:0] term_x2,
  output logic signed [23:0] term_x3,
  output logic signed [23:0] term_y1,
  output logic signed [23:0] term_y2,
  output logic signed [23:0] term_y3,
  output logic signed [22:0] factor_x,
  output logic signed [22:0] factor_y,
  output logic signed [22:0] factor_z,
  output logic signed [7:0]  half_weight_a,
  output logic signed [7:0]  half_weight_b,
  output logic signed [7:0]  half_weight_c
);

  // Delay the tag while the workspace reads
  logic       delay_valid;
  logic       delay_context;
  logic [2:0] delay_order;
  logic [2:0] delay_b;
  logic [6:0] delay_element;
  logic [4:0] delay_position;
  logic [1:0] delay_slot;
  logic [9:0] delay_streams;
  logic [3:0] delay_stamp;

  logic       gather_valid;
  logic       gather_context;
  logic [2:0] gather_order;
  logic [2:0] gather_b;
  logic [6:0] gather_element;
  logic [4:0] gather_position;
  logic [1:0] gather_slot;
  logic [9:0] gather_streams;
  logic [3:0] gather_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      delay_valid <= issue_valid;
      gather_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_context <= issue_context;
    delay_order <= issue_order;
    delay_b <= issue_b;
    delay_element <= issue_element;
    delay_position <= issue_position;
    delay_slot <= issue_slot;
    delay_streams <= issue_streams;
    delay_stamp <= issue_stamp;
    gather_context <= delay_context;
    gather_order <= delay_order;
    gather_b <= delay_b;
    gather_element <= delay_element;
    gather_position <= delay_position;
    gather_slot <= delay_slot;
    gather_streams <= delay_streams;
    gather_stamp <= delay_stamp;
  end

  // Stream controls
  logic x1_use;
  logic x1_read;
  logic x3_use;
  logic x3_now;
  logic x3_odd;
  logic x3_load;
  logic y1_use;
  logic y1_read;
  logic y3_use;
  logic y3_read;

  assign x1_use = gather_streams[0];
  assign x1_read = gather_streams[1];
  assign x3_use = gather_streams[2];
  assign x3_now = gather_streams[3];
  assign x3_odd = gather_streams[4];
  assign x3_load = gather_streams[5];
  assign y1_use = gather_streams[6];
  assign y1_read = gather_streams[7];
  assign y3_use = gather_streams[8];
  assign y3_read = gather_streams[9];

  // Order n-1 words come from the even bank when n is odd
  logic [47:0] x_word;
  logic [47:0] y_word;

  assign x_word = gather_order[0] ? even_data[47:0] : odd_data[47:0];
  assign y_word = gather_order[0] ? odd_data[47:0] : even_data[47:0];

  // Per-context stream registers
  logic [23:0] x1_hold [2];
  logic [23:0] x_last [2];
  logic [47:0] x3_word [2];
  logic [23:0] y1_hold [2];
  logic [23:0] y3_hold [2];
  logic [23:0] y_recent [2];
  logic [23:0] y_older [2];

  logic [23:0] x1;
  logic [23:0] x2;
  logic [23:0] x3;
  logic [23:0] y1;
  logic [23:0] y2;
  logic [23:0] y3;

  // Pick the six operands, zero when unused
  always_comb begin
    x1 = 24'd0;
    x2 = 24'd0;
    x3 = 24'd0;
    y1 = 24'd0;
    y2 = 24'd0;
    y3 = 24'd0;
    if (x1_use) begin
      x1 = x1_read ? x_word[23:0] : x1_hold[gather_context];
    end
    if (gather_b >= 3'd1) begin
      x2 = x_last[gather_context];
    end
    if (x3_use) begin
      if (x3_now) begin
        x3 = x_word[23:0];
      end else begin
        x3 = x3_odd ? x3_word[gather_context][47:24] : x3_word[gather_context][23:0];
      end
    end
    if (y1_use) begin
      y1 = y1_read ? y_word[23:0] : y1_hold[gather_context];
    end
    if (gather_b >= 3'd2) begin
      y2 = y_older[gather_context];
    end
    if (y3_use) begin
      y3 = y3_read ? y_word[23:0] : y3_hold[gather_context];
    end
  end

  // Keep the rest of each word and the recent operands of the context
  always_ff @(posedge clk) begin
    if (gather_valid) begin
      if (x1_read) begin
        x1_hold[gather_context] <= x_word[47:24];
      end
      if (x3_load) begin
        x3_word[gather_context] <= x_word;
      end
      if (y1_read) begin
        y1_hold[gather_context] <= y_word[47:24];
      end
      if (y3_read) begin
        y3_hold[gather_context] <= y_word[47:24];
      end
      x_last[gather_context] <= x1;
      y_recent[gather_context] <= y1;
      y_older[gather_context] <= y_recent[gather_context];
    end
  end

  // Fold the order weights into the term factors while the workspace reads. The order n-1
  // factors become -(2n-1) k x and the order n-2 weights -(n-1) k(k-1), so the sum of the
  // terms is -T and no multiply by a weight is left in the loop. The order n-2 weights are
  // always even and leave here halved.
  function automatic logic signed [7:0] first_weight(input logic [2:0] order, input logic [2:0] k);
    int weight;
    weight = -(2 * int'(order) - 1) * int'(k);
    return 8'(weight);
  endfunction

  function automatic logic signed [7:0] second_weight(input logic [2:0] order, input logic [2:0] k);
    logic [3:0] half_pairs;
    case (k)
      3'd2: half_pairs = 4'd1;
      3'd3: half_pairs = 4'd3;
      3'd4: half_pairs = 4'd6;
      3'd5: half_pairs = 4'd10;
      3'd6: half_pairs = 4'd15;
      default: half_pairs = 4'd0;
    endcase
    return (order == 3'd0) ? 8'sd0 : 8'(-(int'(order) - 1) * int'(half_pairs));
  endfunction

  logic signed [7:0]  delay_weight_x;
  logic signed [7:0]  delay_weight_y;
  logic signed [7:0]  delay_weight_z;
  logic signed [7:0]  delay_pair_a;
  logic signed [7:0]  delay_pair_b;
  logic signed [7:0]  delay_pair_c;
  logic signed [15:0] delay_x;
  logic signed [15:0] delay_y;
  logic signed [15:0] delay_z;
  logic signed [22:0] factor_x_next;
  logic signed [22:0] factor_y_next;
  logic signed [22:0] factor_z_next;
  logic signed [22:0] gather_factor_x;
  logic signed [22:0] gather_factor_y;
  logic signed [22:0] gather_factor_z;
  logic signed [7:0]  gather_pair_a;
  logic signed [7:0]  gather_pair_b;
  logic signed [7:0]  gather_pair_c;

  assign coord_context = issue_context;

  always_ff @(posedge clk) begin
    delay_weight_x <= first_weight(issue_order, issue_a);
    delay_weight_y <= first_weight(issue_order, issue_b);
    delay_weight_z <= first_weight(issue_order, issue_c);
    delay_pair_a <= second_weight(issue_order, issue_a);
    delay_pair_b <= second_weight(issue_order, issue_b);
    delay_pair_c <= second_weight(issue_order, issue_c);
    delay_x <= coord_x;
    delay_y <= coord_y;
    delay_z <= coord_z;
  end

  assign factor_x_next = delay_weight_x * delay_x;
  assign factor_y_next = delay_weight_y * delay_y;
  assign factor_z_next = delay_weight_z * delay_z;

  always_ff @(posedge clk) begin
    gather_factor_x <= factor_x_next;
    gather_factor_y <= factor_y_next;
    gather_factor_z <= factor_z_next;
    gather_pair_a <= delay_pair_a;
    gather_pair_b <= delay_pair_b;
    gather_pair_c <= delay_pair_c;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_context <= gather_context;
    term_order <= gather_order;
    term_element <= gather_element;
    term_position <= gather_position;
    term_slot <= gather_slot;
    term_stamp <= gather_stamp;
    term_x1 <= x1;
    term_x2 <= x2;
    term_x3 <= x3;
    term_y1 <= y1;
    term_y2 <= y2;
    term_y3 <= y3;
    factor_x <= gather_factor_x;
    factor_y <= gather_factor_y;
    factor_z <= gather_factor_z;
    half_weight_a <= gather_pair_a;
    half_weight_b <= gather_pair_b;
    half_weight_c <= gather_pair_c;
  end

endmodule
