// Recurrence context

module m2l_recurrence_context #(
  parameter logic CONTEXT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,

  // Seed and start
  input  logic       claim,
  input  logic       prime,
  input  logic       start,
  input  logic [1:0] start_slot,
  output logic       free,
  output logic       primed,
  output logic       active,
  output logic [6:0] element,

  // Issue
  input  logic       issue,
  output logic       ready,
  output logic [2:0] order,
  output logic [2:0] index_a,
  output logic [2:0] index_b,
  output logic [2:0] index_c,
  output logic [4:0] position,
  output logic [1:0] slot,
  output logic       x1_use,
  output logic       x1_read,
  output logic       x3_use,
  output logic       x3_now,
  output logic       x3_odd,
  output logic       x3_load,
  output logic       y1_use,
  output logic       y1_read,
  output logic       y3_use,
  output logic       y3_read,
  output logic       x_read,
  output logic [6:0] x_address,
  output logic       y_read,
  output logic [6:0] y_address
);

  // Whole orders wait for the loop. The first element of order n issues 10 cycles after the
  // last element of order n-1, when the last result can be read back from its workspace.
  localparam int LOOP = 10;
  localparam logic [3:0] ORDER_WAIT = 4'(LOOP - 1);
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [6:0] LAST_ELEMENT = 7'd83;

  logic       claimed;
  logic [4:0] x1_position;
  logic [4:0] x3_position;
  logic [3:0] y1_position;
  logic [3:0] y3_position;
  logic       prefetched;
  logic [3:0] wait_count;
  logic [2:0] drain;

  logic       row_end;
  logic       last_of_order;
  logic [2:0] next_b;
  logic [2:0] next_c;
  logic [4:0] next_x1;
  logic [4:0] next_x3;
  logic       next_x1_read;
  logic       next_x3_needs_word;
  logic       prefetch;
  logic [3:0] x_word;
  logic [2:0] y_word;
  logic [4:0] x_base;
  logic [4:0] y_base;

  // Word offset of an order inside the context's half of its workspace
  function automatic logic [4:0] order_base(input logic [2:0] stored_order);
    case (stored_order)
      3'd2: return 5'd1;
      3'd3: return 5'd2;
      3'd4: return 5'd4;
      3'd5: return 5'd7;
      default: return 5'd0;
    endcase
  endfunction

  // Decode the current element
  assign index_a = order - index_b - index_c;
  assign row_end = (index_b + index_c) == order;
  assign last_of_order = row_end && index_c == order;

  // Operand streams of order n-1 (X) and n-2 (Y)
  assign x1_use = ~row_end;
  assign x1_read = x1_use & ~x1_position[0];
  assign x3_use = index_c != 3'd0;
  assign x3_now = x3_use & ~x3_position[0] & ~prefetched;
  assign x3_odd = x3_position[0];
  assign y1_use = index_a >= 3'd2;
  assign y1_read = y1_use & ~y1_position[0];
  assign y3_use = index_c >= 3'd2;
  assign y3_read = y3_use & ~y3_position[0];

  // Find the next element in canonical order
  assign next_b = row_end ? 3'd0 : index_b + 3'd1;
  assign next_c = row_end ? index_c + 3'd1 : index_c;
  assign next_x1 = x1_position + 5'(x1_use);
  assign next_x3 = x3_position + 5'(x3_use);
  assign next_x1_read = ((next_b + next_c) != order) & ~next_x1[0];
  assign next_x3_needs_word = (next_c != 3'd0) & ~next_x3[0];

  // X1 and X3 share the order n-1 bank. When both would cross a word in the next step, X3
  // reads its word one step early, in a step where X1 leaves the bank free.
  assign prefetch = ~last_of_order & next_x1_read & next_x3_needs_word;
  assign x3_load = x3_now | prefetch;

  // Address the word reads
  assign x_word = x1_read ? x1_position[4:1] : (prefetch ? next_x3[4:1] : x3_position[4:1]);
  assign y_word = y1_read ? y1_position[3:1] : y3_position[3:1];
  assign x_base = order_base(order - 3'd1);
  assign y_base = order_base(order - 3'd2);
  assign x_read = x1_read | x3_now | prefetch;
  assign x_address = {1'b0, CONTEXT, x_base + 5'(x_word)};
  assign y_read = y1_read | y3_read;
  assign y_address = {1'b0, CONTEXT, y_base + 5'(y_word)};

  assign ready = active && wait_count == 4'd0;
  assign free = ~active & ~claimed & (drain == 3'd0);

  // Track the context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      claimed <= 1'b0;
      primed <= 1'b0;
      wait_count <= 4'd0;
      drain <= 3'd0;
    end else begin
      if (claim) begin
        claimed <= 1'b1;
      end
      if (prime) begin
        primed <= 1'b1;
      end
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
      if (start) begin
        active <= 1'b1;
        claimed <= 1'b0;
        primed <= 1'b0;
        wait_count <= 4'd0;
      end else if (issue) begin
        if (last_of_order) begin
          wait_count <= ORDER_WAIT;
        end
        if (element == LAST_ELEMENT) begin
          active <= 1'b0;
          drain <= DRAIN;
        end
      end
    end
  end

  // Step through the elements
  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      element <= 7'd0;
      order <= 3'd0;
      index_b <= 3'd0;
      index_c <= 3'd0;
      position <= 5'd0;
      x1_position <= 5'd0;
      x3_position <= 5'd0;
      y1_position <= 4'd0;
      y3_position <= 4'd0;
      prefetched <= 1'b0;
    end else if (issue) begin
      element <= element + 7'd1;
      if (last_of_order) begin
        order <= order + 3'd1;
        index_b <= 3'd0;
        index_c <= 3'd0;
        position <= 5'd0;
        x1_position <= 5'd0;
        x3_position <= 5'd0;
        y1_position <= 4'd0;
        y3_position <= 4'd0;
        prefetched <= 1'b0;
      end else begin
        index_b <= next_b;
        index_c <= next_c;
        position <= position + 5'd1;
        x1_position <= next_x1;
        x3_position <= next_x3;
        y1_position <= y1_position + 4'(y1_use);
        y3_position <= y3_position + 4'(y3_use);
        prefetched <= prefetch;
      end
    end
  end

  // Check one word read per bank and step
  `ifndef SYNTHESIS
  // Check only after the first reset, because the flops power up in any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && issue) begin
      assert (!(x1_read && (x3_now || prefetch)))
        else $error("X1 and X3 read the order n-1 bank in one step");
      assert (!(y1_read && y3_read))
        else $error("Y1 and Y3 read the order n-2 bank in one step");
      assert (!prefetched || (x3_use && !x3_position[0]))
        else $error("X3 word read early but not used");
    end
  end
  `endif

endmodule
