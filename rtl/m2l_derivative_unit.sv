// Derivative unit

module m2l_derivative_unit
  import m2l_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Offsets
  input  logic               off_valid,
  output logic               off_ready,
  input  logic [15:0]        off_x,
  input  logic [15:0]        off_y,
  input  logic [15:0]        off_z,

  // Slots
  input  logic               slot_free,
  output logic               der_ready,

  // Copy read port
  input  logic               copy_rd_en,
  input  logic [LANES*7-1:0] copy_rd_addr,
  output logic [LANES*64-1:0] copy_rd_data
);

  logic        param_write;
  logic        param_context;
  logic [2:0]  param_select;
  logic [47:0] param_data;
  logic [1:0]  context_free;
  logic        slot_available;
  logic        start;

  logic        even_read;
  logic [6:0]  even_read_address;
  logic [63:0] even_read_data;
  logic        even_write;
  logic        odd_read;
  logic [6:0]  odd_read_address;
  logic [63:0] odd_read_data;
  logic        odd_write;
  logic [6:0]  work_address;
  logic [63:0] work_data;
  logic [63:0] work_mask;

  logic        result_valid;
  logic [6:0]  result_element;
  logic [1:0]  result_slot;
  logic [23:0] result_value;

  logic        copy_write;
  logic [6:0]  copy_address;
  logic [63:0] copy_data;
  logic [63:0] copy_mask;

  m2l_seed u_seed (
    .clk           (clk),
    .rst_n         (rst_n),
    .off_valid     (off_valid),
    .off_ready     (off_ready),
    .off_x         (off_x),
    .off_y         (off_y),
    .off_z         (off_z),
    .context_free  (context_free),
    .param_write   (param_write),
    .param_context (param_context),
    .param_select  (param_select),
    .param_data    (param_data)
  );

  m2l_recurrence u_recurrence (
    .clk               (clk),
    .rst_n             (rst_n),
    .param_write       (param_write),
    .param_context     (param_context),
    .param_select      (param_select),
    .param_data        (param_data),
    .context_free      (context_free),
    .slot_available    (slot_available),
    .start             (start),
    .even_read         (even_read),
    .even_read_address (even_read_address),
    .even_read_data    (even_read_data),
    .even_write        (even_write),
    .odd_read          (odd_read),
    .odd_read_address  (odd_read_address),
    .odd_read_data     (odd_read_data),
    .odd_write         (odd_write),
    .work_address      (work_address),
    .work_data         (work_data),
    .work_mask         (work_mask),
    .result_valid      (result_valid),
    .result_element    (result_element),
    .result_slot       (result_slot),
    .result_value      (result_value)
  );

  m2l_derivative_copies u_copies (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .slot_free      (slot_free),
    .slot_available (slot_available),
    .der_ready      (der_ready),
    .result_valid   (result_valid),
    .result_element (result_element),
    .result_slot    (result_slot),
    .result_value   (result_value),
    .copy_write     (copy_write),
    .copy_address   (copy_address),
    .copy_data      (copy_data),
    .copy_mask      (copy_mask)
  );

  // Keep even orders in one workspace and odd orders in the other
  m2l_regfile_128x64 u_work_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (even_read),
    .rd_addr (even_read_address),
    .rd_data (even_read_data),
    .wr_en   (even_write),
    .wr_addr (work_address),
    .wr_data (work_data),
    .wr_mask (work_mask)
  );

  m2l_regfile_128x64 u_work_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (odd_read),
    .rd_addr (odd_read_address),
    .rd_data (odd_read_data),
    .wr_en   (odd_write),
    .wr_addr (work_address),
    .wr_data (work_data),
    .wr_mask (work_mask)
  );

  // Derivative copies, one per lane
  m2l_regfile_128x64 u_copy0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr[6:0]),
    .rd_data (copy_rd_data[63:0]),
    .wr_en   (copy_write),
    .wr_addr (copy_address),
    .wr_data (copy_data),
    .wr_mask (copy_mask)
  );

  m2l_regfile_128x64 u_copy1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr[13:7]),
    .rd_data (copy_rd_data[127:64]),
    .wr_en   (copy_write),
    .wr_addr (copy_address),
    .wr_data (copy_data),
    .wr_mask (copy_mask)
  );

  m2l_regfile_128x64 u_copy2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr[20:14]),
    .rd_data (copy_rd_data[191:128]),
    .wr_en   (copy_write),
    .wr_addr (copy_address),
    .wr_data (copy_data),
    .wr_mask (copy_mask)
  );

  m2l_regfile_128x64 u_copy3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr[27:21]),
    .rd_data (copy_rd_data[255:192]),
    .wr_en   (copy_write),
    .wr_addr (copy_address),
    .wr_data (copy_data),
    .wr_mask (copy_mask)
  );

endmodule
