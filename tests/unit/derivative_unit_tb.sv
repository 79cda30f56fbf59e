// Derivative unit testbench

module derivative_unit_tb;

  import m2l_pkg::*;

  localparam int OFFSETS = 16;
  localparam int PASSES = 3;
  localparam int TOTAL = OFFSETS * PASSES;
  localparam int ELEMENTS = 84;
  localparam int WINDOW_CYCLES = 100;
  localparam int SEQUENCER_DELAY = 2;
  localparam int READ_LATENCY = 3;
  localparam int CYCLE_LIMIT = 20000;
  localparam int STEADY_FIRST = 6;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #500 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit ports
  logic                      off_valid = 1'b0;
  logic                      off_ready;
  logic [15:0]               off_x = '0;
  logic [15:0]               off_y = '0;
  logic [15:0]               off_z = '0;
  logic                      slot_free = 1'b0;
  logic                      der_ready;
  logic                      copy_rd_en;
  logic [LANES*7-1:0]        copy_rd_addr;
  logic [LANES*64-1:0]       copy_rd_data;

  m2l_derivative_unit u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .off_valid    (off_valid),
    .off_ready    (off_ready),
    .off_x        (off_x),
    .off_y        (off_y),
    .off_z        (off_z),
    .slot_free    (slot_free),
    .der_ready    (der_ready),
    .copy_rd_en   (copy_rd_en),
    .copy_rd_addr (copy_rd_addr),
    .copy_rd_data (copy_rd_data)
  );

  // Expected values from the reference model
  logic [47:0] offsets [OFFSETS];
  logic [23:0] expected [OFFSETS * ELEMENTS];

  string offsets_file;
  string derivatives_file;

  initial begin
    if (!$value$plusargs("offsets=%s", offsets_file)) begin
      offsets_file = "tests/cases/derivative_offsets.hex";
    end
    if (!$value$plusargs("derivatives=%s", derivatives_file)) begin
      derivatives_file = "tests/cases/derivatives.hex";
    end
    $readmemh(offsets_file, offsets);
    $readmemh(derivatives_file, expected);
  end

  // Timing records
  int accept_cycle [TOTAL];
  int ready_cycle [TOTAL];
  int start_cycle [TOTAL];
  int window_start [TOTAL];
  int window_end [TOTAL];
  int issue_cycle [TOTAL][ELEMENTS];
  int write_cycle [TOTAL][ELEMENTS];
  int mismatches [TOTAL];
  int reads [TOTAL];
  bit seen [TOTAL][LANES][ELEMENTS];

  int accepted = 0;
  int ready_count = 0;
  int started = 0;
  int windows_done = 0;
  int issues_total = 0;
  int context_offset [2];
  int slot_offset [3];

  // Offer the offsets back to back
  always @(posedge clk) begin
    if (rst_n) begin
      if (off_valid && off_ready) begin
        accept_cycle[accepted] <= cycle;
        accepted <= accepted + 1;
      end
    end
  end

  always_comb begin
    off_valid = rst_n && accepted < TOTAL;
    off_x = offsets[accepted % OFFSETS][15:0];
    off_y = offsets[accepted % OFFSETS][31:16];
    off_z = offsets[accepted % OFFSETS][47:32];
  end

  // Follow starts, issues and writes inside the unit
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_recurrence.u_issue.start) begin
        start_cycle[started] <= cycle;
        context_offset[u_dut.u_recurrence.u_issue.next_start] <= started;
        slot_offset[started % 3] <= started;
        started <= started + 1;
      end
      if (u_dut.u_recurrence.u_issue.issuing) begin
        issue_cycle[context_offset[u_dut.u_recurrence.u_issue.chosen]]
                   [u_dut.u_recurrence.u_issue.element[u_dut.u_recurrence.u_issue.chosen]] <= cycle;
        issues_total <= issues_total + 1;
      end
      if (u_dut.u_recurrence.result_valid) begin
        write_cycle[slot_offset[u_dut.u_recurrence.result_slot]][u_dut.u_recurrence.result_element] <= cycle;
      end
      if (der_ready) begin
        ready_cycle[ready_count] <= cycle;
        ready_count <= ready_count + 1;
      end
    end
  end

  // Windows: each reads its slot for 100 cycles and then frees it
  int window = 0;
  int window_cycle = 0;
  bit in_window = 1'b0;
  bit early_free;

  initial early_free = $test$plusargs("early_free");

  always @(posedge clk) begin
    slot_free <= 1'b0;
    if (rst_n && early_free && cycle == 20) begin
      slot_free <= 1'b1;
    end
    if (rst_n) begin
      if (in_window && window_cycle == WINDOW_CYCLES - 1) begin
        in_window <= 1'b0;
        slot_free <= 1'b1;
        window_end[window] <= cycle + 1;
        window <= window + 1;
      end else if (in_window) begin
        window_cycle <= window_cycle + 1;
      end
      if ((!in_window || window_cycle == WINDOW_CYCLES - 1) && window + int'(in_window) < TOTAL) begin
        if (ready_count > window + int'(in_window)
            && cycle + 1 >= ready_cycle[window + int'(in_window)] + SEQUENCER_DELAY) begin
          in_window <= 1'b1;
          window_cycle <= 0;
          window_start[window + int'(in_window)] <= cycle + 1;
        end
      end
    end
  end

  // Copy l reads word (c + 11 l) mod 42 of the slot in window cycle c
  int read_window [READ_LATENCY + 1];
  int read_word [READ_LATENCY + 1][LANES];
  bit read_valid [READ_LATENCY + 1];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      copy_rd_addr[7 * l +: 7] = 7'(42 * (window % 3) + (window_cycle + 11 * l) % 42);
    end
  end

  always @(posedge clk) begin
    read_valid[0] <= rst_n && in_window;
    read_window[0] <= window;
    for (int l = 0; l < LANES; l++) begin
      read_word[0][l] <= (window_cycle + 11 * l) % 42;
    end
    for (int i = 1; i <= READ_LATENCY; i++) begin
      read_valid[i] <= read_valid[i - 1];
      read_window[i] <= read_window[i - 1];
      read_word[i] <= read_word[i - 1];
    end
  end

  always_comb begin
    copy_rd_en = in_window;
  end

  // Compare both elements of every word read back
  always @(posedge clk) begin
    if (read_valid[READ_LATENCY - 1]) begin
      automatic int k = read_window[READ_LATENCY - 1];
      for (int l = 0; l < LANES; l++) begin
        for (int half = 0; half < 2; half++) begin
          automatic int e = 2 * read_word[READ_LATENCY - 1][l] + half;
          automatic logic [23:0] got = copy_rd_data[64 * l + 24 * half +: 24];
          automatic logic [23:0] want = expected[(k % OFFSETS) * ELEMENTS + e];
          reads[k] = reads[k] + 1;
          seen[k][l][e] = 1'b1;
          if (got !== want) begin
            mismatches[k] = mismatches[k] + 1;
            if (mismatches[k] <= 3) begin
              $display("  interaction %0d copy %0d element %0d: got %06h, expected %06h", k, l, e, got, want);
            end
          end
        end
      end
    end
  end

  // Run and report
  int passed = 0;
  int failed = 0;

  initial begin
    for (int k = 0; k < TOTAL; k++) begin
      mismatches[k] = 0;
      reads[k] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    $display("derivative_unit_tb: %0d interactions from %0d offsets in %0s%0s", TOTAL, OFFSETS, offsets_file,
             early_free ? ", with a slot freed before any was held" : "");

    for (int k = 0; k < TOTAL; k++) begin
      while (windows_done <= k && cycle < CYCLE_LIMIT) begin
        @(posedge clk);
        windows_done = window;
      end
      repeat (READ_LATENCY + 1) @(posedge clk);
      report_interaction(k);
    end
    report_timing();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic report_interaction(input int k);
    int missing;
    missing = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (!seen[k][l][e]) begin
          missing++;
        end
      end
    end
    if (cycle >= CYCLE_LIMIT) begin
      $display("  interaction %0d: FAIL no window before cycle %0d", k, CYCLE_LIMIT);
      failed++;
    end else if (mismatches[k] == 0 && missing == 0) begin
      $display("  interaction %0d: %0d reads of %0d elements in %0d copies match (window at %0d)",
               k, reads[k], ELEMENTS, LANES, window_start[k]);
      passed++;
    end else begin
      $display("  interaction %0d: FAIL %0d mismatches, %0d elements unread", k, mismatches[k], missing);
      failed++;
    end
  endtask

  task automatic report_timing();
    int loop_min;
    int loop_max;
    int gap_min;
    int period_max;
    int period_sum;
    int issues;
    int span;
    int free_to_ready;
    int accept_to_ready;
    int accept_to_start;
    int first_to_write;
    loop_min = 1000;
    loop_max = 0;
    gap_min = 1000;
    for (int k = 0; k < TOTAL; k++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        loop_min = (write_cycle[k][e] - issue_cycle[k][e] + 1 < loop_min) ? write_cycle[k][e] - issue_cycle[k][e] + 1 : loop_min;
        loop_max = (write_cycle[k][e] - issue_cycle[k][e] + 1 > loop_max) ? write_cycle[k][e] - issue_cycle[k][e] + 1 : loop_max;
      end
      for (int n = 1; n <= 6; n++) begin
        automatic int first = n * (n + 1) * (n + 2) / 6;
        if (issue_cycle[k][first] - issue_cycle[k][first - 1] < gap_min) begin
          gap_min = issue_cycle[k][first] - issue_cycle[k][first - 1];
        end
      end
    end
    $display("loop: write presented %0d..%0d cycles after the operand reads, so a dependent read edge follows the operand read edge by %0d..%0d cycles",
             loop_min - 1, loop_max - 1, loop_min, loop_max);
    $display("loop: closest order issue gap %0d cycles (last element of order n-1 to first of order n)", gap_min);

    // Steady state from the STEADY_FIRST-th window on
    period_max = 0;
    period_sum = 0;
    for (int k = STEADY_FIRST; k < TOTAL; k++) begin
      period_sum += window_start[k] - window_start[k - 1];
      if (window_start[k] - window_start[k - 1] > period_max) begin
        period_max = window_start[k] - window_start[k - 1];
      end
    end
    $display("windows: every %0d cycles on average, at most %0d, after window %0d",
             period_sum / (TOTAL - STEADY_FIRST), period_max, STEADY_FIRST - 1);
    span = start_cycle[TOTAL - 4] - start_cycle[STEADY_FIRST];
    issues = 0;
    for (int k = 0; k < TOTAL; k++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (issue_cycle[k][e] >= start_cycle[STEADY_FIRST] && issue_cycle[k][e] < start_cycle[TOTAL - 4]) begin
          issues++;
        end
      end
    end
    $display("issue rate: %0d issues in %0d cycles, %0d.%02d per 100 cycles", issues, span,
             issues * 100 / span, (issues * 10000 / span) % 100);

    // Latencies of one interaction in steady state
    free_to_ready = ready_cycle[TOTAL - 4] - window_end[TOTAL - 7];
    accept_to_ready = ready_cycle[TOTAL - 4] - accept_cycle[TOTAL - 4];
    accept_to_start = start_cycle[TOTAL - 4] - accept_cycle[TOTAL - 4];
    first_to_write = write_cycle[TOTAL - 4][ELEMENTS - 1] - issue_cycle[TOTAL - 4][0] + 1;
    $display("interaction %0d: accepted at %0d, started %0d later, first issue to last write %0d cycles, der_ready %0d after accept and %0d after its slot was freed",
             TOTAL - 4, accept_cycle[TOTAL - 4], accept_to_start, first_to_write, accept_to_ready, free_to_ready);
    $display("interaction 0: der_ready %0d cycles after accept, first issue to last write %0d cycles",
             ready_cycle[0] - accept_cycle[0], write_cycle[0][ELEMENTS - 1] - issue_cycle[0][0] + 1);
  endtask

endmodule
