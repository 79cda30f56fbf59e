// Reset synchronizer

module m2l_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Both edges pass through two plain flops, so that every synchronous-reset register sees the
  // reset change on a clock edge and never mid-cycle.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // Scan capture drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n_pin : stage2;

endmodule
