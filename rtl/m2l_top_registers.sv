// Top ring registers

module m2l_top_registers (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_address,
  input  logic       ring_access_write,
  input  logic       ring_write,
  input  logic [7:0] ring_wdata,
  output logic       ring_hit,
  output logic       clk_hit,
  output logic [7:0] ring_rdata,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_access_write,
  input  logic [7:0] clk_address,
  input  logic [7:0] clk_wdata,
  output logic [7:0] clk_rdata,

  input  logic       fill_full,
  input  logic       list_open,
  input  logic       busy,
  input  logic       window_done,
  output logic       hold
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_CTRL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_INTERACTIONS = 8'h04;
  localparam logic [7:0] ADDR_INTERACTIONS_TOP = 8'h07;
  localparam logic [7:0] TOP_ID = 8'h4D;

  logic [7:0]  scratch_q;
  logic        hold_q;
  logic [31:0] interactions_q;

  // Decode the access
  // Writes to read-only or unmapped addresses are not taken.
  assign ring_hit = (ring_address == ADDR_SCRATCH) | ((ring_address == ADDR_ID) & ~ring_access_write);
  assign clk_hit = (ring_address == ADDR_CTRL)
                 | (~ring_access_write & (ring_address >= ADDR_STATUS) & (ring_address <= ADDR_INTERACTIONS_TOP));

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
      ADDR_ID: ring_rdata = TOP_ID;
      ADDR_SCRATCH: ring_rdata = scratch_q;
      default: ring_rdata = 8'd0;
    endcase
  end

  // Control register, HOLD in bit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else if (clk_access_write && clk_address == ADDR_CTRL) begin
      hold_q <= clk_wdata[0];
    end
  end

  assign hold = hold_q;

  // Count finished windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interactions_q <= 32'd0;
    end else if (window_done) begin
      interactions_q <= interactions_q + 32'd1;
    end
  end

  always_comb begin
    case (clk_address)
      ADDR_CTRL: clk_rdata = {7'd0, hold_q};
      ADDR_STATUS: clk_rdata = {5'd0, busy, list_open, fill_full};
      ADDR_INTERACTIONS: clk_rdata = interactions_q[7:0];
      8'h05: clk_rdata = interactions_q[15:8];
      8'h06: clk_rdata = interactions_q[23:16];
      ADDR_INTERACTIONS_TOP: clk_rdata = interactions_q[31:24];
      default: clk_rdata = 8'd0;
    endcase
  end

endmodule
