// Single-port 256 x 64 SRAM with registered pins

module m2l_ram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;

  // Input registers beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      req_q <= req;
      write_q <= req & write;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Output register beside the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
