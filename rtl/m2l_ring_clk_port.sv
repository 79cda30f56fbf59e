// Configuration ring clk-side port

module m2l_ring_clk_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req,
  input  logic [7:0] req_address,
  input  logic       req_write,
  input  logic [7:0] req_wdata,
  output logic       ack,
  output logic [7:0] ack_rdata,
  output logic       access,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_wdata,
  input  logic [7:0] access_rdata
);

  logic req_sync;
  logic armed_q;

  m2l_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Arm once req has been seen low
  // A request that was already high when rst_n ended has been reported as not taken, so it
  // must never act afterwards.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  // Perform the access once per request
  // Address, data and the write bit come from ring-domain registers that hold still while req is high.
  assign access = armed_q & req_sync & ~ack;
  assign access_write = access & req_write;
  assign access_address = req_address;
  assign access_wdata = req_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Hold read data while ack is high
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule
