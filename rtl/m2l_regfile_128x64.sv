// Two-port 128 x 64 register file with registered pins

module m2l_regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic        rd_en_q;
  logic [6:0]  rd_addr_q;
  logic        wr_en_q;
  logic [6:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic [63:0] wr_mask_q;
  logic [63:0] macro_rdata;

  // Input registers beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_addr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
      wr_mask_q <= wr_mask;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en_q),
    .raddr_in  (rd_addr_q),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wr_en_q),
    .waddr_in  (wr_addr_q),
    .wdata_in  (wr_data_q),
    .wmask_in  (wr_mask_q)
  );

  // Output register beside the macro
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
