// Columnar-M2L tile

module m2l_tile
  import m2l_pkg::*;
  import m2l_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [LANES*ELEM_W-1:0] der_data,
  input  logic                    der_valid,
  input  logic                    der_first,
  input  logic                    ctl_first,
  input  logic                    ctl_last,
  input  logic [2*ELEM_W-1:0]     mfd_data,
  input  logic                    mfd_valid,
  input  logic                    mfd_bank,
  output logic [ACC_W-1:0]        drn_data,
  output logic [4:0]              drn_local,
  output logic                    drn_valid,
  input  logic                    drn_ready,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_valid,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_valid,
  input  logic [2:0]              tile_id,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out
);

  logic clk_rst_n;
  logic ring_rst_sync_n;

  logic [LANES*ELEM_W-1:0] der_data_q;
  logic                    der_valid_q;
  logic                    der_first_q;
  logic                    ctl_first_q;
  logic                    ctl_last_q;
  logic [2*ELEM_W-1:0]     mfd_data_q;
  logic                    mfd_valid_q;
  logic                    mfd_bank_q;
  logic [2:0]              tile_id_q;

  logic                         window_start;
  logic                         read_bank;
  logic [LANES-1:0]             schedule_valid;
  logic [LANES-1:0][4:0]        moment_index;
  logic [LANES-1:0][SLOT_W-1:0] schedule_slot;
  logic [LANES-1:0]             schedule_write;
  logic [LANES-1:0]             schedule_merge;
  logic [LANES-1:0]             schedule_finish;
  logic [LANES-1:0][ELEM_W-1:0] moment;

  logic [LANES-1:0][LANE_SLOTS-1:0] product_enable;
  logic [LANES-1:0][LANE_SLOTS-1:0] product_keep;
  logic [LANES-1:0]                 product_merge;
  logic [LANES-1:0]                 product_finish;
  logic [LANES-1:0][2*ELEM_W-1:0]   product;

  logic [NUM_LOCALS-1:0][ACC_W-1:0] local_value;
  logic [NUM_LOCALS-1:0]            local_update;
  logic [NUM_LOCALS-1:0]            local_finish;
  logic                             local_drained;
  logic                             node_out_valid;

  logic [7:0] access_address;
  logic       access_write;
  logic       ring_hit;
  logic       clk_hit;
  logic       ring_write;
  logic [7:0] ring_wdata;
  logic [7:0] ring_rdata;
  logic       req;
  logic [7:0] req_address;
  logic       req_write;
  logic [7:0] req_wdata;
  logic       ack;
  logic [7:0] ack_rdata;
  logic       clk_access;
  logic       clk_access_write;
  logic [7:0] clk_address;
  logic [7:0] clk_wdata;
  logic [7:0] clk_rdata;

  // Reset synchronizers
  m2l_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_rst_n)
  );

  m2l_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  // Input registers
  always_ff @(posedge clk) begin
    der_data_q <= der_data;
    mfd_data_q <= mfd_data;
    mfd_bank_q <= mfd_bank;
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      der_valid_q <= 1'b0;
      der_first_q <= 1'b0;
      ctl_first_q <= 1'b0;
      ctl_last_q <= 1'b0;
      mfd_valid_q <= 1'b0;
    end else begin
      der_valid_q <= der_valid;
      der_first_q <= der_first;
      ctl_first_q <= ctl_first;
      ctl_last_q <= ctl_last;
      mfd_valid_q <= mfd_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    tile_id_q <= tile_id;
  end

  // Window schedule
  m2l_tile_schedule u_schedule (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .der_valid      (der_valid_q),
    .der_first      (der_first_q),
    .ctl_first      (ctl_first_q),
    .ctl_last       (ctl_last_q),
    .window_start   (window_start),
    .read_bank      (read_bank),
    .product_valid  (schedule_valid),
    .moment_index   (moment_index),
    .product_slot   (schedule_slot),
    .product_write  (schedule_write),
    .product_merge  (schedule_merge),
    .product_finish (schedule_finish)
  );

  // Moment banks
  m2l_moment_bank u_moments (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .feed_valid (mfd_valid_q),
    .feed_bank  (mfd_bank_q),
    .feed_data  (mfd_data_q),
    .read_bank  (read_bank),
    .read_index (moment_index),
    .moment     (moment)
  );

  // MAC lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    m2l_lane u_lane (
      .clk            (clk),
      .rst_n          (clk_rst_n),
      .moment         (moment[lane]),
      .derivative     (der_data_q[lane*ELEM_W +: ELEM_W]),
      .valid          (schedule_valid[lane]),
      .slot           (schedule_slot[lane]),
      .write          (schedule_write[lane]),
      .merge          (schedule_merge[lane]),
      .finish         (schedule_finish[lane]),
      .product        (product[lane]),
      .product_enable (product_enable[lane]),
      .product_keep   (product_keep[lane]),
      .product_merge  (product_merge[lane]),
      .product_finish (product_finish[lane])
    );
  end

  // Local accumulators
  m2l_local_bank u_locals (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .product_enable (product_enable),
    .product_keep   (product_keep),
    .product_merge  (product_merge),
    .product_finish (product_finish),
    .product        (product),
    .local_value    (local_value),
    .local_update   (local_update),
    .local_finish   (local_finish)
  );

  // Drain
  m2l_tile_drain u_drain (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .local_value   (local_value),
    .local_update  (local_update),
    .local_finish  (local_finish),
    .drn_data      (drn_data),
    .drn_local     (drn_local),
    .drn_valid     (drn_valid),
    .drn_ready     (drn_ready),
    .local_drained (local_drained)
  );

  // Ring node, one position after the tile number
  m2l_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .position       ({1'b0, tile_id_q} + 4'd1),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (node_out_valid),
    .access_address (access_address),
    .access_write   (access_write),
    .ring_hit       (ring_hit),
    .clk_hit        (clk_hit),
    .ring_write     (ring_write),
    .ring_wdata     (ring_wdata),
    .ring_rdata     (ring_rdata),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata)
  );

  // Idle the ring output as soon as ring_rst_n falls
  assign ring_out_valid = node_out_valid & ring_rst_n;

  m2l_ring_clk_port u_clk_port (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .access         (clk_access),
    .access_write   (clk_access_write),
    .access_address (clk_address),
    .access_wdata   (clk_wdata),
    .access_rdata   (clk_rdata)
  );

  // Registers
  m2l_tile_registers u_registers (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .tile_id           (tile_id_q),
    .ring_address      (access_address),
    .ring_access_write (access_write),
    .ring_write        (ring_write),
    .ring_wdata        (ring_wdata),
    .ring_hit          (ring_hit),
    .clk_hit           (clk_hit),
    .ring_rdata        (ring_rdata),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .window_started    (window_start),
    .local_drained     (local_drained),
    .clk_address       (clk_address),
    .clk_rdata         (clk_rdata)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
