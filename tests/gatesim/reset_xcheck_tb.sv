// Four-state reset check
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  // Keep the ring_clk edges off the clk edges, as the clocks are asynchronous
  localparam int RING_PHASE = 3300;
  localparam int HOLD_RING_CYCLES = 6;
  localparam int RUN_RING_CYCLES = 30;
  localparam int MESSAGES = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  int clk_edge = 0;
  int ring_edge = 0;
  int failures = 0;
  bit done = 1'b0;

`ifdef M2L_TOP
  logic [63:0] mom_tdata = '0;
  logic mom_tvalid = 1'b0;
  logic mom_tlast = 1'b0;
  logic [63:0] rec_data = '0;
  logic rec_valid = 1'b0;
  logic loc_tready = 1'b1;
  logic [8:0] scan_in = '0;
  wire mom_tready;
  wire rec_ready;
  wire [63:0] loc_tdata;
  wire loc_tvalid;
  wire loc_tlast;
  wire [2:0] loc_tid;
  wire [4:0] loc_tuser;
  wire [8:0] scan_out;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic [95:0] der_data = '0;
  logic der_valid = 1'b0;
  logic der_first = 1'b0;
  logic ctl_first = 1'b0;
  logic ctl_last = 1'b0;
  logic [47:0] mfd_data = '0;
  logic mfd_valid = 1'b0;
  logic mfd_bank = 1'b0;
  logic drn_ready = 1'b1;
  logic [2:0] tile_id = 3'd5;
  logic [1:0] scan_in = '0;
  wire [63:0] drn_data;
  wire [4:0] drn_local;
  wire drn_valid;
  wire [1:0] scan_out;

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
    .tile_id        (tile_id),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Report one wrong output, the first few in full
  task automatic fault(input string port, input string moment, input logic [63:0] value, input string rule);
    failures++;
    if (failures <= MESSAGES) begin
      $display("reset_xcheck: FAIL %s = %0h at %s (%0t ps): %s", port, value, moment, $time, rule);
    end
  endtask

  // Check that a value is known, and equal to the expected value where one is given
  task automatic expect_value(input string port, input string domain, input int edge_number,
                              input logic [63:0] value, input logic [63:0] expected, input bit compare);
    string moment;
    moment = $sformatf("%s edge %0d", domain, edge_number);
    if ((^value) === 1'bx) begin
      fault(port, moment, value, "X or Z after the release");
    end else if (compare && value !== expected) begin
      fault(port, moment, value, $sformatf("expected %0h", expected));
    end
  endtask

  // Run the clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Hold both resets, then release each clear of its clock's rising edge
  initial begin
    $display("reset_xcheck: rst_n and ring_rst_n asserted, registers start at X");
    repeat (HOLD_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xcheck: rst_n released at %0t ps", $time);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset_xcheck: ring_rst_n released at %0t ps", $time);
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    done = 1'b1;
  end

  // Sample the clk outputs as the edge takes them
  always @(posedge clk) begin
    if (!done) begin
      if (rst_n) begin
        clk_edge++;
`ifdef M2L_TOP
        expect_value("mom_tready", "clk", clk_edge, 64'(mom_tready), 64'(clk_edge >= 4), 1'b1);
        expect_value("rec_ready", "clk", clk_edge, 64'(rec_ready), 64'(clk_edge >= 4), 1'b1);
        expect_value("loc_tvalid", "clk", clk_edge, 64'(loc_tvalid), 64'd0, 1'b1);
        expect_value("loc_tlast", "clk", clk_edge, 64'(loc_tlast), 64'd0, 1'b0);
        // Payload only while loc_tvalid is high
        if (loc_tvalid) begin
          expect_value("loc_tdata", "clk", clk_edge, loc_tdata, 64'd0, 1'b0);
          expect_value("loc_tid", "clk", clk_edge, 64'(loc_tid), 64'd0, 1'b0);
          expect_value("loc_tuser", "clk", clk_edge, 64'(loc_tuser), 64'd0, 1'b0);
        end
`else
        expect_value("drn_valid", "clk", clk_edge, 64'(drn_valid), 64'd0, 1'b1);
        // Payload only while drn_valid is high
        if (drn_valid) begin
          expect_value("drn_data", "clk", clk_edge, drn_data, 64'd0, 1'b0);
          expect_value("drn_local", "clk", clk_edge, 64'(drn_local), 64'd0, 1'b0);
        end
`endif
      end else begin
`ifdef M2L_TOP
        // The port gates hold these low from the fall of the pin
        if (mom_tready !== 1'b0) fault("mom_tready", "a clk edge", 64'(mom_tready), "not low while rst_n is low");
        if (rec_ready !== 1'b0) fault("rec_ready", "a clk edge", 64'(rec_ready), "not low while rst_n is low");
        if (loc_tvalid !== 1'b0) fault("loc_tvalid", "a clk edge", 64'(loc_tvalid), "not low while rst_n is low");
`endif
      end
    end
  end

  // Sample the ring outputs, idle bytes are 0
  always @(posedge ring_clk) begin
    if (!done) begin
      if (ring_rst_n) begin
        ring_edge++;
        expect_value("ring_out_valid", "ring_clk", ring_edge, 64'(ring_out_valid), 64'd0, 1'b1);
        expect_value("ring_out_data", "ring_clk", ring_edge, 64'(ring_out_data), 64'd0, 1'b1);
      end else if (ring_out_valid !== 1'b0) begin
        fault("ring_out_valid", "a ring_clk edge", 64'(ring_out_valid), "not low while ring_rst_n is low");
      end
    end
  end

  // Summary
  initial begin
    wait (done);
    if (failures > MESSAGES) begin
      $display("reset_xcheck: %0d more failures not shown", failures - MESSAGES);
    end
    $display("reset_xcheck: checked %0d clk edges and %0d ring_clk edges after the releases",
             clk_edge, ring_edge);
    $display("reset_xcheck: scan_out = %b at the end (not checked in the functional mode)", scan_out);
    if (failures == 0 && clk_edge > 0 && ring_edge > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
