// Clock gate wrapper

module m2l_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  logic enable_or_reset;

  // Run the clock during reset so that the gated registers take their synchronous reset
  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
