// Tile moment banks

module m2l_moment_bank
  import m2l_pkg::*;
  import m2l_tile_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         feed_valid,
  input  logic                         feed_bank,
  input  logic [2*ELEM_W-1:0]          feed_data,
  input  logic                         read_bank,
  input  logic [LANES-1:0][4:0]        read_index,
  output logic [LANES-1:0][ELEM_W-1:0] moment
);

  localparam int PAIRS = NUM_MOMENTS / 2;

  logic [3:0]                            pair_q;
  logic [1:0][NUM_MOMENTS-1:0][ELEM_W-1:0] store;
  logic [NUM_MOMENTS*ELEM_W-1:0]           window_moments;

  // Count feed words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= 4'd0;
    end else if (feed_valid) begin
      if (pair_q == 4'(PAIRS - 1)) begin
        pair_q <= 4'd0;
      end else begin
        pair_q <= pair_q + 4'd1;
      end
    end
  end

  // Write one moment pair
  // Each pair sits behind its own clock gate, which replaces 48 hold multiplexers.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic                enable;
      logic                gclk;
      logic [2*ELEM_W-1:0] word_q;

      assign enable = feed_valid & (feed_bank == 1'(bank)) & (pair_q == 4'(pair));

      m2l_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        word_q <= feed_data;
      end

      assign store[bank][2*pair] = word_q[ELEM_W-1:0];
      assign store[bank][2*pair+1] = word_q[2*ELEM_W-1:ELEM_W];
    end
  end

  // Select the window's bank
  assign window_moments = store[read_bank];

  // Select each lane's moment
  // Lanes that start on the same moment as lane 0 read the same index every cycle, so they
  // share lane 0's multiplexer.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    if (lane > 0 && lane_start_moment(lane) == lane_start_moment(0)) begin : g_shared
      assign moment[lane] = moment[0];
    end else begin : g_own
      assign moment[lane] = window_moments[read_index[lane]*ELEM_W +: ELEM_W];
    end
  end

endmodule
