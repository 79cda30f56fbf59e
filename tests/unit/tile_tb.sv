// Tile unit testbench

module tile_tb;

  import m2l_pkg::*;

  localparam int W = WINDOW;
  localparam logic [2:0] TILE = 3'd5;
  localparam logic [3:0] POSITION = 4'd6;

  typedef int moments_t [NUM_MOMENTS];
  typedef int derivatives_t [NUM_DERIVATIVES];
  typedef longint locals_t [NUM_LOCALS];

  // Clocks, asynchronous to each other
  // The testbench drives and samples on falling edges, away from the tile's rising edges.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #500 clk = ~clk;

  initial begin
    #2300;
    forever #5000 ring_clk = ~ring_clk;
  end

  // Tile ports
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic [LANES*ELEM_W-1:0] der_data = '0;
  logic                    der_valid = 1'b0;
  logic                    der_first = 1'b0;
  logic                    ctl_first = 1'b0;
  logic                    ctl_last = 1'b0;
  logic [2*ELEM_W-1:0]     mfd_data = '0;
  logic                    mfd_valid = 1'b0;
  logic                    mfd_bank = 1'b0;
  logic [ACC_W-1:0]        drn_data;
  logic [4:0]              drn_local;
  logic                    drn_valid;
  logic                    drn_ready = 1'b1;
  logic [7:0]              ring_in_data = 8'd0;
  logic                    ring_in_valid = 1'b0;
  logic [7:0]              ring_out_data;
  logic                    ring_out_valid;
  logic [1:0]              scan_out;

  m2l_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data),
    .der_valid      (der_valid),
    .der_first      (der_first),
    .ctl_first      (ctl_first),
    .ctl_last       (ctl_last),
    .mfd_data       (mfd_data),
    .mfd_valid      (mfd_valid),
    .mfd_bank       (mfd_bank),
    .drn_data       (drn_data),
    .drn_local      (drn_local),
    .drn_valid      (drn_valid),
    .drn_ready      (drn_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tile_id        (TILE),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endfunction

  // Random operands
  function automatic int random_element();
    return int'($urandom_range(0, (1 << ELEM_W) - 1)) - (1 << (ELEM_W - 1));
  endfunction

  function automatic moments_t random_moments();
    moments_t m;
    foreach (m[i]) begin
      m[i] = random_element();
    end
    return m;
  endfunction

  function automatic derivatives_t random_derivatives();
    derivatives_t d;
    foreach (d[e]) begin
      d[e] = random_element();
    end
    return d;
  endfunction

  // Derivative element of every product
  int element [NUM_LOCALS * NUM_MOMENTS];

  task automatic build_elements();
    for (int p = 0; p < NUM_LOCALS * NUM_MOMENTS; p++) begin
      element[p] = contraction_element(p / NUM_MOMENTS, p % NUM_MOMENTS);
    end
  endtask

  // Expected contraction of one window
  function automatic locals_t contract(input moments_t m, input derivatives_t d);
    locals_t sum;
    foreach (sum[j]) begin
      sum[j] = 0;
      for (int i = 0; i < NUM_MOMENTS; i++) begin
        sum[j] += longint'(m[i]) * longint'(d[element[NUM_MOMENTS * j + i]]);
      end
    end
    return sum;
  endfunction

  // Expected drain order: by rank among the locals finishing in the same lane, then by lane
  int order [NUM_LOCALS];

  task automatic build_order();
    int finish_cycle [NUM_LOCALS];
    int finish_lane [NUM_LOCALS];
    int rank [NUM_LOCALS];
    int position;
    for (int j = 0; j < NUM_LOCALS; j++) begin
      finish_cycle[j] = -1;
      for (int i = 0; i < NUM_MOMENTS; i++) begin
        int p;
        p = NUM_MOMENTS * j + i;
        if (p % W > finish_cycle[j]) begin
          finish_cycle[j] = p % W;
          finish_lane[j] = p / W;
        end
      end
    end
    for (int j = 0; j < NUM_LOCALS; j++) begin
      rank[j] = 0;
      for (int k = 0; k < NUM_LOCALS; k++) begin
        if (finish_lane[k] == finish_lane[j] && finish_cycle[k] < finish_cycle[j]) begin
          rank[j]++;
        end
      end
    end
    position = 0;
    for (int r = 0; r < NUM_LOCALS; r++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < NUM_LOCALS; j++) begin
          if (rank[j] == r && finish_lane[j] == lane) begin
            order[position] = j;
            position++;
          end
        end
      end
    end
  endtask

  // Drain monitor
  int          got_local [$];
  longint      got_value [$];
  int          owed [NUM_LOCALS];
  int          drained_words = 0;
  int          hold_errors = 0;
  bit          ready_random = 1'b0;
  bit          ready_hold = 1'b0;
  bit          held_valid = 1'b0;
  logic [68:0] held_word;

  always @(negedge clk) begin
    // Choose ready for the coming edge
    if (ready_hold) begin
      drn_ready = 1'b0;
    end else if (ready_random) begin
      drn_ready = ($urandom_range(0, 2) != 0);
    end else begin
      drn_ready = 1'b1;
    end

    // Check that a refused word is held
    if (rst_n && held_valid && (!drn_valid || {drn_local, drn_data} != held_word)) begin
      hold_errors++;
    end
    held_valid = rst_n && drn_valid && !drn_ready;
    held_word = {drn_local, drn_data};

    // Record the word taken at the coming edge
    if (drn_valid && drn_ready) begin
      got_local.push_back(int'(drn_local));
      got_value.push_back(longint'(drn_data));
      owed[drn_local]--;
      drained_words++;
    end
  end

  // Expected words in drain order
  int     want_local [$];
  longint want_value [$];

  task automatic expect_list(input locals_t sum);
    for (int s = 0; s < NUM_LOCALS; s++) begin
      want_local.push_back(order[s]);
      want_value.push_back(sum[order[s]]);
    end
  endtask

  task automatic compare_drain(input string name, input int timeout);
    int waited;
    int wrong;
    waited = 0;
    while (got_local.size() < want_local.size() && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    check(got_local.size() >= want_local.size(),
          $sformatf("%s: %0d words drained, %0d expected", name, got_local.size(), want_local.size()));
    wrong = 0;
    for (int k = 0; k < want_local.size() && k < got_local.size(); k++) begin
      if (got_local[k] != want_local[k] || got_value[k] != want_value[k]) begin
        if (wrong < 4) begin
          $display("    word %0d: local %0d value %016h, expected local %0d value %016h",
                   k, got_local[k], got_value[k], want_local[k], want_value[k]);
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d drained words wrong", name, wrong));
    check(hold_errors == 0, $sformatf("%s: drain word changed while not ready", name));
    $display("  %s: %0d words compared", name, want_local.size());
    repeat (want_local.size()) begin
      if (got_local.size() > 0) begin
        void'(got_local.pop_front());
        void'(got_value.pop_front());
      end
    end
    want_local.delete();
    want_value.delete();
  endtask

  // Moment feed, ten words
  task automatic feed(input int bank, input moments_t m, input int gap_every);
    for (int k = 0; k < NUM_MOMENTS / 2; k++) begin
      if (gap_every > 0 && k % gap_every == gap_every - 1) begin
        mfd_valid <= 1'b0;
        mfd_bank <= ~mfd_bank;
        mfd_data <= {$urandom, $urandom};
        @(negedge clk);
      end
      mfd_valid <= 1'b1;
      mfd_bank <= 1'(bank);
      mfd_data <= {m[2*k+1][ELEM_W-1:0], m[2*k][ELEM_W-1:0]};
      @(negedge clk);
    end
    mfd_valid <= 1'b0;
    mfd_data <= {$urandom, $urandom};
  endtask

  // Window driver with the top's withhold rule
  int window_count = 0;
  int withheld_cycles = 0;
  bit ignore_withhold = 1'b0;

  // Hold back the cycle that carries the first product of a local still owed to the drain,
  // because that product restarts the local's accumulator
  function automatic bit write_blocked(input int cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      int p;
      p = lane * W + cycle;
      if (p < NUM_LOCALS * NUM_MOMENTS && p % NUM_MOMENTS == 0 && owed[p / NUM_MOMENTS] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_window(input bit first, input bit last, input derivatives_t d, input int gap_every);
    for (int cycle = 0; cycle < W; cycle++) begin
      while (first && !ignore_withhold && write_blocked(cycle)) begin
        der_valid <= 1'b0;
        der_first <= 1'b0;
        withheld_cycles++;
        @(negedge clk);
      end
      if (gap_every > 0 && cycle % gap_every == gap_every - 1) begin
        der_valid <= 1'b0;
        der_first <= 1'b1;
        der_data <= {LANES{$urandom}};
        @(negedge clk);
      end
      der_valid <= 1'b1;
      der_first <= (cycle == 0);
      ctl_first <= (cycle == 0) ? first : 1'($urandom);
      ctl_last <= (cycle == 0) ? last : 1'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        int p;
        p = lane * W + cycle;
        if (p < NUM_LOCALS * NUM_MOMENTS) begin
          der_data[lane*ELEM_W +: ELEM_W] <= d[element[p]][ELEM_W-1:0];
        end else begin
          der_data[lane*ELEM_W +: ELEM_W] <= ELEM_W'($urandom);
        end
      end
      @(negedge clk);
    end
    der_valid <= 1'b0;
    der_first <= 1'b0;
    window_count++;
    if (last) begin
      foreach (owed[j]) begin
        owed[j]++;
      end
    end
  endtask

  // Ring monitor and frames
  logic [7:0] ring_seen [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_send(input logic [7:0] bytes [$]);
    @(negedge ring_clk);
    foreach (bytes[k]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[k];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'd0;
  endtask

  task automatic ring_access(input bit write, input logic [3:0] position, input logic [7:0] address,
                             input logic [7:0] wdata, output logic [7:0] rdata, output bit taken);
    logic [7:0] frame [$];
    bit         intact;
    frame = '{{write, 3'b000, position}, address, write ? wdata : 8'h00, 8'h5A, 8'h00, 8'h00};
    ring_seen.delete();
    ring_send(frame);
    repeat (3) @(negedge ring_clk);
    rdata = 8'hEE;
    taken = 1'b0;
    intact = ring_seen.size() == 6;
    if (intact) begin
      for (int k = 0; k < 4; k++) begin
        intact &= ring_seen[k] == frame[k];
      end
      intact &= ring_seen[5][7:1] == 7'd0;
      rdata = ring_seen[4];
      taken = ring_seen[5][0];
    end
    if (!intact) begin
      $display("    sent %p, seen %p", frame, ring_seen);
    end
    check(intact, $sformatf("ring frame %02h %02h came back damaged", frame[0], frame[1]));
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [7:0] value, input bit want_taken,
                                 input string name);
    logic [7:0] rdata;
    bit         taken;
    ring_access(1'b0, POSITION, address, 8'h00, rdata, taken);
    check(taken == want_taken, $sformatf("%s: taken %0d, expected %0d", name, taken, want_taken));
    check(rdata == value, $sformatf("%s: read %02h, expected %02h", name, rdata, value));
  endtask

  task automatic ring_write_check(input logic [7:0] address, input logic [7:0] value, input bit want_taken,
                                  input string name);
    logic [7:0] rdata;
    bit         taken;
    ring_access(1'b1, POSITION, address, value, rdata, taken);
    check(taken == want_taken, $sformatf("%s: taken %0d, expected %0d", name, taken, want_taken));
    check(rdata == 8'h00, $sformatf("%s: write returned data %02h", name, rdata));
  endtask

  // Reset tasks
  task automatic clear_expectations();
    window_count = 0;
    drained_words = 0;
    foreach (owed[j]) begin
      owed[j] = 0;
    end
    got_local.delete();
    got_value.delete();
    want_local.delete();
    want_value.delete();
  endtask

  // Test sequence
  moments_t     m0;
  moments_t     m1;
  moments_t     m2;
  moments_t     m3;
  moments_t     m4;
  derivatives_t d0;
  derivatives_t d1;
  derivatives_t d2;
  derivatives_t d3;
  derivatives_t d4;
  locals_t      sum;
  locals_t      part;
  logic [7:0]   rdata;
  bit           taken;
  int           ack_seen;

  initial begin
    void'($urandom(32'h4d324c));
    build_order();
    build_elements();
    foreach (owed[j]) begin
      owed[j] = 0;
    end
    $display("tile_tb: LANES %0d, window %0d cycles", LANES, W);

    // Drain order
    $display("drain order");
    if (LANES == 4) begin
      for (int s = 0; s < NUM_LOCALS; s++) begin
        check(order[s] == 5 * (s % 4) + s / 4, $sformatf("order position %0d is local %0d", s, order[s]));
      end
    end

    // Reset both domains
    repeat (4) @(negedge ring_clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    @(negedge ring_clk);
    @(negedge clk);

    // List of three windows
    $display("list of three windows, feeds during the previous window");
    m0 = random_moments();
    m1 = random_moments();
    m2 = random_moments();
    d0 = random_derivatives();
    d1 = random_derivatives();
    d2 = random_derivatives();
    feed(0, m0, 0);
    repeat (3) @(negedge clk);
    fork
      begin
        drive_window(1'b1, 1'b0, d0, 0);
      end
      begin
        repeat (10) @(negedge clk);
        feed(1, m1, 3);
      end
      // Start window 2's feed in the last valid cycle of window 0, the earliest cycle that the
      // tile allows for a bank still being read
      begin
        repeat (W - 1) @(negedge clk);
        feed(0, m2, 0);
      end
    join
    drive_window(1'b0, 1'b0, d1, 0);
    m3 = random_moments();
    d3 = random_derivatives();
    fork
      begin
        drive_window(1'b0, 1'b1, d2, 0);
      end
      begin
        repeat (50) @(negedge clk);
        feed(1, m3, 0);
      end
    join
    sum = contract(m0, d0);
    part = contract(m1, d1);
    foreach (sum[j]) begin
      sum[j] += part[j];
    end
    part = contract(m2, d2);
    foreach (sum[j]) begin
      sum[j] += part[j];
    end
    expect_list(sum);

    // List of one window, straight after
    $display("list of one window, back to back");
    m4 = random_moments();
    d4 = random_derivatives();
    fork
      begin
        drive_window(1'b1, 1'b1, d3, 0);
      end
      begin
        repeat (20) @(negedge clk);
        feed(0, m4, 2);
      end
    join
    compare_drain("three-window list", 200);
    expect_list(contract(m3, d3));
    compare_drain("one-window list", 200);
    check(withheld_cycles == 0, $sformatf("%0d cycles withheld at full drain rate", withheld_cycles));

    // Backpressure and idle cycles
    $display("drain held off, next list withheld");
    m0 = random_moments();
    d0 = random_derivatives();
    ready_random = 1'b1;
    fork
      begin
        drive_window(1'b1, 1'b0, d4, 7);
      end
      begin
        repeat (30) @(negedge clk);
        feed(1, m0, 0);
      end
    join
    sum = contract(m4, d4);
    ready_hold = 1'b1;
    m1 = random_moments();
    fork
      begin
        drive_window(1'b0, 1'b1, d0, 11);
      end
      begin
        repeat (30) @(negedge clk);
        feed(0, m1, 0);
      end
    join
    part = contract(m0, d0);
    foreach (sum[j]) begin
      sum[j] += part[j];
    end
    expect_list(sum);
    d1 = random_derivatives();
    fork
      begin
        drive_window(1'b1, 1'b1, d1, 0);
      end
      begin
        repeat (150) @(negedge clk);
        ready_hold = 1'b0;
      end
    join
    expect_list(contract(m1, d1));
    compare_drain("lists with backpressure", 600);
    ready_random = 1'b0;
    check(withheld_cycles > 0, "the withhold rule was never exercised");
    $display("  %0d cycles withheld", withheld_cycles);

    // Largest products
    $display("largest products");
    foreach (m0[i]) begin
      m0[i] = -(1 << (ELEM_W - 1));
      m1[i] = -(1 << (ELEM_W - 1));
    end
    foreach (d0[e]) begin
      d0[e] = -(1 << (ELEM_W - 1));
      d1[e] = (1 << (ELEM_W - 1)) - 1;
    end
    feed(window_count % 2, m0, 0);
    fork
      begin
        drive_window(1'b1, 1'b0, d0, 0);
      end
      begin
        feed((window_count + 1) % 2, m1, 0);
      end
    join
    drive_window(1'b0, 1'b1, d1, 0);
    sum = contract(m0, d0);
    part = contract(m1, d1);
    foreach (sum[j]) begin
      sum[j] += part[j];
    end
    expect_list(sum);
    compare_drain("largest products", 200);

    // Ring registers
    $display("ring registers");
    ring_read_check(8'h00, {5'd0, TILE}, 1'b1, "read ID");
    ring_write_check(8'h01, 8'hA5, 1'b1, "write SCRATCH");
    ring_read_check(8'h01, 8'hA5, 1'b1, "read SCRATCH");
    ring_read_check(8'h02, 8'(window_count), 1'b1, "read WINDOWS low");
    ring_read_check(8'h03, 8'(window_count >> 8), 1'b1, "read WINDOWS high");
    ring_read_check(8'h04, 8'(drained_words), 1'b1, "read DRAINS low");
    ring_read_check(8'h05, 8'(drained_words >> 8), 1'b1, "read DRAINS high");
    ring_read_check(8'h10, 8'h00, 1'b0, "read unmapped");
    ring_write_check(8'h00, 8'h33, 1'b0, "write ID");
    ring_write_check(8'h02, 8'h33, 1'b0, "write WINDOWS");
    ring_access(1'b1, 4'd3, 8'h01, 8'h77, rdata, taken);
    check(!taken && rdata == 8'h00, "frame for another node was changed");
    ring_read_check(8'h01, 8'hA5, 1'b1, "SCRATCH after a frame for another node");

    // Over-long frame
    $display("over-long frame");
    ring_seen.delete();
    ring_send('{{1'b1, 3'b000, POSITION}, 8'h01, 8'h11, 8'h00, 8'h00, 8'h00,
                {1'b1, 3'b000, POSITION}, 8'h01, 8'h22, 8'h00, 8'h00, 8'h00});
    repeat (3) @(negedge ring_clk);
    check(ring_seen.size() == 12 && ring_seen[5] == 8'h01 && ring_seen[11] == 8'h00,
          "over-long frame: first six bytes taken, the rest passed unchanged");
    ring_read_check(8'h01, 8'h11, 1'b1, "SCRATCH after over-long frame");

    // Compute reset alone
    $display("rst_n alone");
    @(negedge clk);
    rst_n <= 1'b0;
    ready_hold = 1'b1;
    repeat (3) @(negedge clk);
    check(drn_valid == 1'b0, "drn_valid high during rst_n");
    ring_read_check(8'h02, 8'h00, 1'b0, "read WINDOWS during rst_n");
    ring_read_check(8'h00, {5'd0, TILE}, 1'b1, "read ID during rst_n");
    ring_read_check(8'h01, 8'h11, 1'b1, "SCRATCH kept through rst_n");

    // Release rst_n while a request is high
    ack_seen = 0;
    ring_seen.delete();
    fork
      begin
        ring_send('{{1'b0, 3'b000, POSITION}, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00});
      end
      begin
        repeat (3) @(negedge ring_clk);
        rst_n <= 1'b1;
        repeat (60) begin
          @(negedge clk);
          ack_seen += int'(dut.ack);
        end
      end
    join
    repeat (3) @(negedge ring_clk);
    check(ring_seen.size() == 6 && ring_seen[5] == 8'h00, "request open at rst_n release was taken");
    check(ack_seen == 0, "clk side acked a request that was open at rst_n release");
    clear_expectations();
    ready_hold = 1'b0;
    ring_read_check(8'h02, 8'h00, 1'b1, "read WINDOWS after rst_n");

    // Reset in mid-traffic
    $display("rst_n in mid-traffic");
    ready_hold = 1'b1;
    feed(0, m2, 0);
    drive_window(1'b1, 1'b1, d2, 0);
    repeat (5) @(negedge clk);
    check(drn_valid == 1'b1, "drain word waiting before the reset");
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    #1;
    check(drn_valid == 1'b0, "drn_valid still high three edges into rst_n");
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    ready_hold = 1'b0;
    clear_expectations();
    repeat (4) @(negedge clk);
    check(drn_valid == 1'b0, "drain word left after rst_n");
    feed(0, m3, 0);
    drive_window(1'b1, 1'b1, d3, 0);
    expect_list(contract(m3, d3));
    compare_drain("list after rst_n", 200);
    ring_read_check(8'h02, 8'h01, 1'b1, "WINDOWS after mid-traffic reset");
    ring_read_check(8'h04, 8'd20, 1'b1, "DRAINS after mid-traffic reset");

    // Ring reset alone
    $display("ring_rst_n alone");
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_in_valid <= 1'b1;
    ring_in_data <= 8'h42;
    #1;
    check(ring_out_valid == 1'b0, "ring_out_valid high after ring_rst_n fell");
    repeat (4) @(negedge ring_clk);
    check(ring_out_valid == 1'b0, "ring_out_valid high during ring_rst_n");
    ring_in_valid <= 1'b0;
    ring_rst_n <= 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_read_check(8'h01, 8'h00, 1'b1, "SCRATCH after ring_rst_n, frame at the 4th edge");
    ring_read_check(8'h02, 8'h01, 1'b1, "WINDOWS kept through ring_rst_n");

    // Frame one edge too early
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge ring_clk);
    ring_write_check(8'h01, 8'h66, 1'b0, "write at the 3rd edge after ring_rst_n");
    ring_read_check(8'h01, 8'h00, 1'b1, "SCRATCH after the early write");

    // Accumulator overwrite check
    if ($test$plusargs("overwrite")) begin
      $display("overwrite of an undrained local (the tile assertion must stop the run)");
      ready_hold = 1'b1;
      ignore_withhold = 1'b1;
      feed(window_count % 2, m0, 0);
      drive_window(1'b1, 1'b1, d0, 0);
      feed(window_count % 2, m1, 0);
      drive_window(1'b1, 1'b1, d1, 0);
      repeat (10) @(negedge clk);
      check(1'b0, "overwrite of an undrained local was not caught");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
