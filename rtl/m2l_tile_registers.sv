// Tile ring registers

module m2l_tile_registers (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [2:0] tile_id,
  input  logic [7:0] ring_address,
  input  logic       ring_access_write,
  input  logic       ring_write,
  input  logic [7:0] ring_wdata,
  output logic       ring_hit,
  output logic       clk_hit,
  output logic [7:0] ring_rdata,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       window_started,
  input  logic       local_drained,
  input  logic [7:0] clk_address,
  output logic [7:0] clk_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_WINDOWS_LOW = 8'h02;
  localparam logic [7:0] ADDR_WINDOWS_HIGH = 8'h03;
  localparam logic [7:0] ADDR_DRAINS_LOW = 8'h04;
  localparam logic [7:0] ADDR_DRAINS_HIGH = 8'h05;

  logic [7:0]  scratch_q;
  logic [15:0] windows_q;
  logic [15:0] drains_q;

  // Decode the access
  // Writes to read-only or unmapped addresses are not taken.
  assign ring_hit = (ring_address == ADDR_SCRATCH) | ((ring_address == ADDR_ID) & ~ring_access_write);
  assign clk_hit = ~ring_access_write & (ring_address >= ADDR_WINDOWS_LOW) & (ring_address <= ADDR_DRAINS_HIGH);

  // Ring-domain registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch_q <= 8'd0;
    end else if (ring_write && ring_address == ADDR_SCRATCH) begin
      scratch_q <= ring_wdata;
    end
  end

  always_comb begin
    case (ring_address)
      ADDR_ID: ring_rdata = {5'd0, tile_id};
      ADDR_SCRATCH: ring_rdata = scratch_q;
      default: ring_rdata = 8'd0;
    endcase
  end

  // Count windows and drained locals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_q <= 16'd0;
      drains_q <= 16'd0;
    end else begin
      if (window_started) begin
        windows_q <= windows_q + 16'd1;
      end
      if (local_drained) begin
        drains_q <= drains_q + 16'd1;
      end
    end
  end

  always_comb begin
    case (clk_address)
      ADDR_WINDOWS_LOW: clk_rdata = windows_q[7:0];
      ADDR_WINDOWS_HIGH: clk_rdata = windows_q[15:8];
      ADDR_DRAINS_LOW: clk_rdata = drains_q[7:0];
      ADDR_DRAINS_HIGH: clk_rdata = drains_q[15:8];
      default: clk_rdata = 8'd0;
    endcase
  end

endmodule
