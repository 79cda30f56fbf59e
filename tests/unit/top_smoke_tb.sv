// Top smoke test

module top_smoke_tb;

  localparam int MAX_RECORDS = 1024;
  localparam int MAX_MOMENTS = 1024;
  localparam int MAX_LOCALS = 2048;
  localparam int CYCLE_LIMIT = 200000;
  localparam logic [7:0] TOP_ID = 8'h4D;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [63:0] mom_tdata = '0;
  logic        mom_tvalid = 1'b0;
  logic        mom_tlast = 1'b0;
  wire         mom_tready;
  logic [63:0] rec_data = '0;
  logic        rec_valid = 1'b0;
  wire         rec_ready;
  wire [63:0]  loc_tdata;
  wire         loc_tvalid;
  logic        loc_tready = 1'b1;
  wire         loc_tlast;
  wire [2:0]   loc_tid;
  wire [4:0]   loc_tuser;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire [8:0]   scan_out;

  m2l_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mom_tdata      (mom_tdata),
    .mom_tvalid     (mom_tvalid),
    .mom_tready     (mom_tready),
    .mom_tlast      (mom_tlast),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .loc_tdata      (loc_tdata),
    .loc_tvalid     (loc_tvalid),
    .loc_tready     (loc_tready),
    .loc_tlast      (loc_tlast),
    .loc_tid        (loc_tid),
    .loc_tuser      (loc_tuser),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Case files
  string folder;
  logic [31:0] meta [3];
  logic [63:0] records [MAX_RECORDS];
  logic [64:0] moments [MAX_MOMENTS];
  logic [72:0] expected [MAX_LOCALS];
  int num_records;
  int num_moments;
  int num_locals;
  int errors = 0;

  task automatic load_case();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "single";
    if (!$value$plusargs("case_dir=%s", folder)) folder = {"tests/cases/", name};
    $readmemh({folder, "/meta.hex"}, meta);
    num_records = int'(meta[0]);
    num_moments = int'(meta[1]);
    num_locals = int'(meta[2]);
    if (num_records > MAX_RECORDS || num_moments > MAX_MOMENTS || num_locals > MAX_LOCALS) begin
      $display("SMOKE FAIL case %s is too large for this test", folder);
      $finish;
    end
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/moments.hex"}, moments);
    $readmemh({folder, "/expected.hex"}, expected);
    $display("[%0d] case %s: %0d records, %0d moment words, %0d local words", cycle, folder, num_records,
             num_moments, num_locals);
  endtask

  // Send the records
  int records_sent = 0;

  always @(negedge clk) begin
    if (rst_n && records_sent < num_records) begin
      rec_valid <= 1'b1;
      rec_data <= records[records_sent];
    end else begin
      rec_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      records_sent <= records_sent + 1;
      if (records_sent + 1 == num_records) begin
        $display("[%0d] all %0d records taken", cycle, num_records);
      end
    end
  end

  // Send the moment words
  int moments_sent = 0;

  always @(negedge clk) begin
    if (rst_n && moments_sent < num_moments) begin
      mom_tvalid <= 1'b1;
      mom_tdata <= moments[moments_sent][63:0];
      mom_tlast <= moments[moments_sent][64];
    end else begin
      mom_tvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (mom_tvalid && mom_tready) begin
      moments_sent <= moments_sent + 1;
    end
  end

  // Compare every local word in order
  int locals_seen = 0;

  always @(posedge clk) begin
    if (loc_tvalid && loc_tready) begin
      if ({loc_tlast, loc_tid, loc_tuser, loc_tdata} !== expected[locals_seen]) begin
        errors++;
        if (errors <= 10) begin
          $display("[%0d] local word %0d: tlast %0d tid %0d tuser %0d data %h, expected %h", cycle, locals_seen,
                   loc_tlast, loc_tid, loc_tuser, loc_tdata, expected[locals_seen]);
        end
      end
      locals_seen <= locals_seen + 1;
      if ((locals_seen + 1) % 160 == 0) begin
        $display("[%0d] list end %0d checked", cycle, (locals_seen + 1) / 160);
      end
    end
  end

  // Ring access through the top node
  logic [47:0] ring_reply;

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [7:0] wdata);
    logic [47:0] frame;
    int got;
    frame = {8'h00, 8'h00, 8'h00, wdata, address, {write, 7'd0}};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    got = 0;
    for (int i = 0; i < 40 && got < 6; i++) begin
      @(posedge ring_clk);
      #0.1;
      if (ring_out_valid) begin
        ring_reply[8*got +: 8] = ring_out_data;
        got++;
      end
    end
    if (got != 6) begin
      errors++;
      $display("[%0d] ring frame came back with %0d bytes", cycle, got);
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [7:0] value, input string what);
    ring_access(1'b0, address, 8'h00);
    if (ring_reply[32 +: 8] !== value || ring_reply[40] !== 1'b1) begin
      errors++;
      $display("[%0d] %s reads %h, status %h, expected %h taken", cycle, what, ring_reply[32 +: 8],
               ring_reply[40 +: 8], value);
    end else begin
      $display("[%0d] %s reads %h", cycle, what, value);
    end
  endtask

  // Run the case
  initial begin
    load_case();

    // Release both resets
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0d] resets released", cycle);
    repeat (4) @(posedge ring_clk);
    expect_read(8'h00, TOP_ID, "top ID");

    // Wait for every local word
    while (locals_seen < num_locals && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    if (locals_seen < num_locals) begin
      errors++;
      $display("[%0d] timed out with %0d of %0d local words", cycle, locals_seen, num_locals);
    end

    // Check the window count and the idle status
    repeat (200) @(posedge clk);
    expect_read(8'h04, 8'(count_records(2'b01)), "INTERACTIONS");
    expect_read(8'h03, {7'd0, count_frames() > count_records(2'b10)}, "STATUS");

    if (errors == 0) begin
      $display("SMOKE PASS %0d local words matched", locals_seen);
    end else begin
      $display("SMOKE FAIL %0d error(s)", errors);
    end
    $finish;
  end

  // Count records of one kind and frames in the case
  function automatic int count_records(input logic [1:0] kind);
    int count;
    count = 0;
    for (int i = 0; i < num_records; i++) begin
      if (records[i][63:62] == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_frames();
    int count;
    count = 0;
    for (int i = 0; i < num_moments; i++) begin
      if (moments[i][64]) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
