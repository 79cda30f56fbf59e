// Configuration ring node

module m2l_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] position,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic [7:0] access_address,
  output logic       access_write,
  input  logic       ring_hit,
  input  logic       clk_hit,
  output logic       ring_write,
  output logic [7:0] ring_wdata,
  input  logic [7:0] ring_rdata,
  output logic       req,
  output logic [7:0] req_address,
  output logic       req_write,
  output logic [7:0] req_wdata,
  input  logic       ack,
  input  logic [7:0] ack_rdata
);

  localparam int LAST_BYTE = 5;

  logic [2:0] count_q;
  logic       ignore_q;
  logic       hit_q;
  logic       write_q;
  logic [7:0] address_q;
  logic [7:0] wdata_q;
  logic       ring_access_q;
  logic       clk_access_q;
  logic       read_taken_q;
  logic       ack_sync;

  logic       live;
  logic       byte_header;
  logic       byte_address;
  logic       byte_wdata;
  logic       byte_rdata;
  logic       byte_status;
  logic       decision;
  logic       clk_done;
  logic       access_done;
  logic       status_taken;
  logic [7:0] next_data;

  m2l_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Classify the incoming byte
  assign live = in_valid & ~ignore_q & (count_q <= 3'(LAST_BYTE));
  assign byte_header = live & (count_q == 3'd0);
  assign byte_address = live & (count_q == 3'd1);
  assign byte_wdata = live & (count_q == 3'd2);
  assign byte_rdata = live & (count_q == 3'd4);
  assign byte_status = live & (count_q == 3'(LAST_BYTE));

  // Count bytes and resynchronize
  // After reset, and after a frame of more than six bytes, bytes only pass until valid is low.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      count_q <= 3'd0;
      ignore_q <= 1'b1;
    end else if (!in_valid) begin
      count_q <= 3'd0;
      ignore_q <= 1'b0;
    end else if (count_q > 3'(LAST_BYTE)) begin
      ignore_q <= 1'b1;
    end else if (!ignore_q) begin
      count_q <= count_q + 3'd1;
    end
  end

  // Decode the header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hit_q <= 1'b0;
      write_q <= 1'b0;
    end else if (byte_header) begin
      hit_q <= in_data[3:0] == position;
      write_q <= in_data[7];
    end
  end

  // Capture address and write data
  always_ff @(posedge ring_clk) begin
    if (byte_address && hit_q) begin
      address_q <= in_data;
    end
    if (byte_wdata && hit_q) begin
      wdata_q <= in_data;
    end
  end

  // Decode while the address byte arrives
  // A read decides in the address byte, so the decoder sees the incoming byte then.
  assign access_address = (count_q == 3'd1) ? in_data : address_q;
  assign access_write = write_q;
  assign decision = hit_q & ((byte_address & ~write_q) | (byte_wdata & write_q));

  // Write a ring-domain register
  assign ring_write = decision & write_q & ring_hit;
  assign ring_wdata = in_data;

  // Start the access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_access_q <= 1'b0;
      clk_access_q <= 1'b0;
    end else if (byte_header) begin
      ring_access_q <= 1'b0;
      clk_access_q <= 1'b0;
    end else if (decision) begin
      ring_access_q <= ring_hit;
      clk_access_q <= clk_hit & ~ack_sync;
    end
  end

  // Raise req and drop it after the status byte
  // A frame that ends early drops req as well, so req is never left high between frames.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (decision && clk_hit && !ack_sync) begin
      req <= 1'b1;
    end else if (!live || byte_status) begin
      req <= 1'b0;
    end
  end

  assign req_address = address_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;

  // Decide read data and taken
  assign clk_done = clk_access_q & ack_sync;
  assign access_done = ring_access_q | clk_done;
  assign status_taken = write_q ? access_done : read_taken_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      read_taken_q <= 1'b0;
    end else if (byte_header) begin
      read_taken_q <= 1'b0;
    end else if (byte_rdata && hit_q && !write_q) begin
      read_taken_q <= access_done;
    end
  end

  // Replace bytes 4 and 5 of an addressed frame
  always_comb begin
    next_data = in_data;
    if (byte_rdata && hit_q && !write_q && access_done) begin
      next_data = ring_access_q ? ring_rdata : ack_rdata;
    end
    if (byte_status && hit_q) begin
      next_data[0] = in_data[0] | status_taken;
    end
  end

  // Register the byte
  // Idle bytes are sent as zero, so the ring carries no unknown data between frames.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !in_valid) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= 1'b1;
      out_data <= next_data;
    end
  end

endmodule
