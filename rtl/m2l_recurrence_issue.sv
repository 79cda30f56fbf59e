// Recurrence issue

module m2l_recurrence_issue (
  input  logic        clk,
  input  logic        rst_n,

  // Seed
  input  logic        param_write,
  input  logic        param_context,
  input  logic [2:0]  param_select,
  output logic [1:0]  context_free,

  // Copy slots
  input  logic        slot_available,
  output logic        start,

  // Workspace reads
  output logic        even_read,
  output logic [6:0]  even_address,
  output logic        odd_read,
  output logic [6:0]  odd_address,

  // Issued element, one cycle after its reads
  output logic        issue_valid,
  output logic        issue_context,
  output logic [2:0]  issue_order,
  output logic [2:0]  issue_a,
  output logic [2:0]  issue_b,
  output logic [2:0]  issue_c,
  output logic [6:0]  issue_element,
  output logic [4:0]  issue_position,
  output logic [1:0]  issue_slot,
  output logic [9:0]  issue_streams,
  output logic [3:0]  issue_stamp
);

  localparam int LOOP = 10;

  // The next offset starts once the older one has issued this many elements. With a 10-cycle
  // loop the younger offset then reaches the same point exactly one window later.
  localparam logic [6:0] START_AFTER = 7'd54;

  logic [1:0] claim;
  logic [1:0] prime;
  logic [1:0] context_start;
  logic [1:0] context_issue;
  logic [1:0] primed;
  logic [1:0] active;
  logic [1:0] ready;
  logic [6:0] element [2];
  logic [2:0] order [2];
  logic [2:0] index_a [2];
  logic [2:0] index_b [2];
  logic [2:0] index_c [2];
  logic [4:0] position [2];
  logic [1:0] slot [2];
  logic [9:0] streams [2];
  logic [1:0] x_read;
  logic [6:0] x_address [2];
  logic [1:0] y_read;
  logic [6:0] y_address [2];

  logic       young;
  logic       next_start;
  logic [1:0] next_slot;
  logic       issuing;
  logic       chosen;
  logic       older_done;
  logic [3:0] stamp;

  // Seed claims a context with the offset and primes it with D0
  assign claim[0] = param_write & ~param_context & (param_select == 3'd0);
  assign claim[1] = param_write & param_context & (param_select == 3'd0);
  assign prime[0] = param_write & ~param_context & (param_select == 3'd1);
  assign prime[1] = param_write & param_context & (param_select == 3'd1);

  // Hold two offsets
  for (genvar i = 0; i < 2; i++) begin : g_context
    m2l_recurrence_context #(
      .CONTEXT (1'(i))
    ) u_context (
      .clk        (clk),
      .rst_n      (rst_n),
      .claim      (claim[i]),
      .prime      (prime[i]),
      .start      (context_start[i]),
      .start_slot (next_slot),
      .free       (context_free[i]),
      .primed     (primed[i]),
      .active     (active[i]),
      .element    (element[i]),
      .issue      (context_issue[i]),
      .ready      (ready[i]),
      .order      (order[i]),
      .index_a    (index_a[i]),
      .index_b    (index_b[i]),
      .index_c    (index_c[i]),
      .position   (position[i]),
      .slot       (slot[i]),
      .x1_use     (streams[i][0]),
      .x1_read    (streams[i][1]),
      .x3_use     (streams[i][2]),
      .x3_now     (streams[i][3]),
      .x3_odd     (streams[i][4]),
      .x3_load    (streams[i][5]),
      .y1_use     (streams[i][6]),
      .y1_read    (streams[i][7]),
      .y3_use     (streams[i][8]),
      .y3_read    (streams[i][9]),
      .x_read     (x_read[i]),
      .x_address  (x_address[i]),
      .y_read     (y_read[i]),
      .y_address  (y_address[i])
    );
  end

  // Start offsets in order, each when its slot is free and the older one is far enough
  assign older_done = ~active[~next_start] || element[~next_start] >= START_AFTER;
  assign start = primed[next_start] & ~active[next_start] & slot_available & older_done;
  assign context_start[0] = start & ~next_start;
  assign context_start[1] = start & next_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young <= 1'b0;
      next_start <= 1'b0;
      next_slot <= 2'd0;
    end else if (start) begin
      young <= next_start;
      next_start <= ~next_start;
      next_slot <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
    end
  end

  // Issue the younger offset first
  assign issuing = ready[young] | ready[~young];
  assign chosen = ready[young] ? young : ~young;
  assign context_issue[0] = issuing & ~chosen;
  assign context_issue[1] = issuing & chosen;

  // Order n-1 is in the even bank when n is odd
  always_comb begin
    if (order[chosen][0]) begin
      even_read = issuing & x_read[chosen];
      even_address = x_address[chosen];
      odd_read = issuing & y_read[chosen];
      odd_address = y_address[chosen];
    end else begin
      even_read = issuing & y_read[chosen];
      even_address = y_address[chosen];
      odd_read = issuing & x_read[chosen];
      odd_address = x_address[chosen];
    end
  end

  // Register the element tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    issue_context <= chosen;
    issue_order <= order[chosen];
    issue_a <= index_a[chosen];
    issue_b <= index_b[chosen];
    issue_c <= index_c[chosen];
    issue_element <= element[chosen];
    issue_position <= position[chosen];
    issue_slot <= slot[chosen];
    issue_streams <= streams[chosen];
    issue_stamp <= stamp;
  end

  // Count cycles for the loop check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= 4'd0;
    end else begin
      stamp <= stamp + 4'd1;
    end
  end

  // Check the dependency rule: no element of orders n-1 and n-2 of the same offset issued in
  // the last LOOP - 1 cycles, so every operand word was presented for write before this read.
  logic       history_valid [LOOP - 1];
  logic       history_context [LOOP - 1];
  logic [2:0] history_order [LOOP - 1];

  always_ff @(posedge clk) begin
    for (int i = LOOP - 2; i > 0; i--) begin
      history_valid[i] <= history_valid[i - 1];
      history_context[i] <= history_context[i - 1];
      history_order[i] <= history_order[i - 1];
    end
    history_valid[0] <= rst_n & issuing;
    history_context[0] <= chosen;
    history_order[0] <= order[chosen];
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
    if (rst_n && reset_seen && issuing) begin
      for (int i = 0; i < LOOP - 1; i++) begin
        assert (!(history_valid[i] && history_context[i] == chosen
                  && history_order[i] < order[chosen]
                  && order[chosen] - history_order[i] <= 3'd2))
          else $error("order %0d issued %0d cycles after an element it depends on", order[chosen], i + 1);
      end
    end
  end
  `endif

endmodule
