// Columnar-M2L top

module m2l_top
  import m2l_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [63:0] mom_tdata,
  input  logic        mom_tvalid,
  output logic        mom_tready,
  input  logic        mom_tlast,
  input  logic [63:0] rec_data,
  input  logic        rec_valid,
  output logic        rec_ready,
  output logic [63:0] loc_tdata,
  output logic        loc_tvalid,
  input  logic        loc_tready,
  output logic        loc_tlast,
  output logic [2:0]  loc_tid,
  output logic [4:0]  loc_tuser,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int COLUMNS = NUM_TILES / 2;
  localparam int GROUPS = NUM_LOCALS / LANES;

  logic clk_rst_n;
  logic ring_rst_sync_n;

  logic [63:0] mom_data_q;
  logic        mom_last_q;
  logic        port_open_q;
  logic        mom_beat_q;
  logic        mom_beat;
  logic        mom_ready_q;
  logic        mom_open;
  logic [63:0] rec_data_q;
  logic        rec_beat_q;
  logic        rec_beat;
  logic        rec_ready_q;
  logic        rec_open;
  logic        loc_valid;
  logic        loc_taken;
  logic [7:0]  ring_in_data_q;
  logic        ring_in_valid_q;
  logic        ring_armed_q;
  logic [7:0]  ring_out_data_q;
  logic        ring_out_valid_q;

  logic                 off_valid;
  logic                 off_ready;
  logic [COORD_W-1:0]   off_x;
  logic [COORD_W-1:0]   off_y;
  logic [COORD_W-1:0]   off_z;
  logic                 slot_free;
  logic                 der_ready;
  logic                 copy_rd_en;
  logic [LANES*7-1:0]   copy_rd_addr;
  logic [LANES*64-1:0]  copy_rd_data;

  logic        feed_valid;
  logic [47:0] feed_slots;
  logic        feed_take;
  logic        feed_idle;
  logic        feed_done;
  logic        fill_full;
  logic        frame_swap;
  logic        next_valid;
  logic        next_first;
  logic        next_last;
  logic        window_begun;
  logic        window_done;
  logic        list_open;
  logic        busy;
  logic        hold;

  logic [GROUPS-1:0] group_drained;

  logic [COLUMNS-1:0][LANES*ELEM_W-1:0] der_data;
  logic [COLUMNS-1:0]                   der_valid;
  logic [COLUMNS-1:0]                   der_first;
  logic [COLUMNS-1:0]                   ctl_first;
  logic [COLUMNS-1:0]                   ctl_last;
  logic [COLUMNS-1:0][2*ELEM_W-1:0]     mfd_data;
  logic [NUM_TILES-1:0]                 mfd_valid;
  logic [COLUMNS-1:0]                   mfd_bank;

  logic [NUM_TILES-1:0][ACC_W-1:0] drn_data;
  logic [NUM_TILES-1:0][4:0]       drn_local;
  logic [NUM_TILES-1:0]            drn_valid;
  logic [NUM_TILES-1:0]            drn_ready;

  logic [NUM_TILES:0][7:0] ring_data;
  logic [NUM_TILES:0]      ring_valid;
  logic                    node_out_valid;
  logic [7:0]              access_address;
  logic                    access_write;
  logic                    ring_hit;
  logic                    clk_hit;
  logic                    ring_write;
  logic [7:0]              ring_wdata;
  logic [7:0]              ring_rdata;
  logic                    req;
  logic [7:0]              req_address;
  logic                    req_write;
  logic [7:0]              req_wdata;
  logic                    ack;
  logic [7:0]              ack_rdata;
  logic                    clk_access_write;
  logic [7:0]              clk_address;
  logic [7:0]              clk_wdata;
  logic [7:0]              clk_rdata;

  logic [NUM_TILES-1:0][1:0] tile_scan_out;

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

  // Port gate
  // The gate register samples rst_n as a timed input and stays low from the first edge at which
  // the pin is low until the synchronized reset has cleared the registers behind the ports. A
  // beat counts only if the gate saw rst_n high at the beat's edge, and the pins add the raw
  // rst_n, so that the ports and the logic behind them agree on every transfer.
  always_ff @(posedge clk) begin
    port_open_q <= rst_n & clk_rst_n;
  end

  // Moment stream port registers
  // Ready drops at the edge that takes mom_tlast, because the fill buffer is full from then on.
  always_ff @(posedge clk) begin
    mom_data_q <= mom_tdata;
    mom_last_q <= mom_tlast;
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      mom_beat_q <= 1'b0;
      mom_ready_q <= 1'b0;
    end else begin
      mom_beat_q <= mom_tvalid & mom_ready_q;
      mom_ready_q <= mom_open & ~(mom_tvalid & mom_ready_q & mom_tlast);
    end
  end

  assign mom_beat = mom_beat_q & port_open_q;
  assign mom_tready = mom_ready_q & port_open_q & rst_n;

  // Interaction link port registers
  always_ff @(posedge clk) begin
    rec_data_q <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      rec_beat_q <= 1'b0;
      rec_ready_q <= 1'b0;
    end else begin
      rec_beat_q <= rec_valid & rec_ready_q;
      rec_ready_q <= rec_open;
    end
  end

  assign rec_beat = rec_beat_q & port_open_q;
  assign rec_ready = rec_ready_q & port_open_q & rst_n;

  // Local stream pins
  // At the first edge at which rst_n is low the merge can still count a word that the pin
  // refused. That list end is discarded by the synchronized reset before the pin opens again.
  assign loc_tvalid = loc_valid & port_open_q & rst_n;
  assign loc_taken = loc_valid & loc_tready & port_open_q;

  // Sequencer
  m2l_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .rec_data     (rec_data_q),
    .rec_beat     (rec_beat),
    .rec_ready    (rec_ready_q),
    .hold         (hold),
    .rec_open     (rec_open),
    .off_valid    (off_valid),
    .off_ready    (off_ready),
    .off_x        (off_x),
    .off_y        (off_y),
    .off_z        (off_z),
    .feed_valid   (feed_valid),
    .feed_slots   (feed_slots),
    .feed_take    (feed_take),
    .feed_idle    (feed_idle),
    .fill_full    (fill_full),
    .frame_swap   (frame_swap),
    .next_valid   (next_valid),
    .next_first   (next_first),
    .next_last    (next_last),
    .window_begun (window_begun),
    .window_done  (window_done),
    .list_open    (list_open),
    .busy         (busy)
  );

  // Moment feeder
  m2l_moment_feeder u_moment_feeder (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .mom_beat     (mom_beat),
    .mom_data     (mom_data_q),
    .mom_last     (mom_last_q),
    .mom_open     (mom_open),
    .fill_full    (fill_full),
    .feed_valid   (feed_valid),
    .feed_slots   (feed_slots),
    .feed_take    (feed_take),
    .feed_idle    (feed_idle),
    .frame_swap   (frame_swap),
    .window_begun (window_begun),
    .feed_done    (feed_done),
    .mfd_data     (mfd_data),
    .mfd_valid    (mfd_valid),
    .mfd_bank     (mfd_bank)
  );

  // Derivatives
  m2l_derivative_unit u_derivative_unit (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .off_valid    (off_valid),
    .off_ready    (off_ready),
    .off_x        (off_x),
    .off_y        (off_y),
    .off_z        (off_z),
    .slot_free    (slot_free),
    .der_ready    (der_ready),
    .copy_rd_en   (copy_rd_en),
    .copy_rd_addr (copy_rd_addr),
    .copy_rd_data (copy_rd_data)
  );

  // Broadcast
  m2l_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .next_valid    (next_valid),
    .next_first    (next_first),
    .next_last     (next_last),
    .window_begun  (window_begun),
    .window_done   (window_done),
    .der_ready     (der_ready),
    .feed_done     (feed_done),
    .group_drained (group_drained),
    .copy_rd_en    (copy_rd_en),
    .copy_rd_addr  (copy_rd_addr),
    .copy_rd_data  (copy_rd_data),
    .slot_free     (slot_free),
    .der_data      (der_data),
    .der_valid     (der_valid),
    .der_first     (der_first),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last)
  );

  // Drain merge
  m2l_drain_merge u_drain_merge (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .drn_data      (drn_data),
    .drn_local     (drn_local),
    .drn_valid     (drn_valid),
    .drn_ready     (drn_ready),
    .loc_data      (loc_tdata),
    .loc_valid     (loc_valid),
    .loc_last      (loc_tlast),
    .loc_tile      (loc_tid),
    .loc_local     (loc_tuser),
    .loc_taken     (loc_taken),
    .group_drained (group_drained)
  );

  // Ring input register
  // After a ring reset no byte enters the chain until ring_in_valid has been seen low, so a
  // frame cut by the release never reaches a node.
  always_ff @(posedge ring_clk) begin
    ring_in_data_q <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_armed_q <= 1'b0;
      ring_in_valid_q <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        ring_armed_q <= 1'b1;
      end
      ring_in_valid_q <= ring_in_valid & ring_armed_q;
    end
  end

  // Top ring node, position 0
  m2l_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .position       (4'd0),
    .in_data        (ring_in_data_q),
    .in_valid       (ring_in_valid_q),
    .out_data       (ring_data[0]),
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

  assign ring_valid[0] = node_out_valid;

  m2l_ring_clk_port u_ring_clk_port (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .access         (),
    .access_write   (clk_access_write),
    .access_address (clk_address),
    .access_wdata   (clk_wdata),
    .access_rdata   (clk_rdata)
  );

  m2l_top_registers u_top_registers (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_address      (access_address),
    .ring_access_write (access_write),
    .ring_write        (ring_write),
    .ring_wdata        (ring_wdata),
    .ring_hit          (ring_hit),
    .clk_hit           (clk_hit),
    .ring_rdata        (ring_rdata),
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clk_access_write  (clk_access_write),
    .clk_address       (clk_address),
    .clk_wdata         (clk_wdata),
    .clk_rdata         (clk_rdata),
    .fill_full         (fill_full),
    .list_open         (list_open),
    .busy              (busy),
    .window_done       (window_done),
    .hold              (hold)
  );

  // Tiles, north row then south row
  // The raw resets go to every tile, which synchronizes them itself.
  m2l_tile u_tile_n0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[0]),
    .der_valid      (der_valid[0]),
    .der_first      (der_first[0]),
    .ctl_first      (ctl_first[0]),
    .ctl_last       (ctl_last[0]),
    .mfd_data       (mfd_data[0]),
    .mfd_valid      (mfd_valid[0]),
    .mfd_bank       (mfd_bank[0]),
    .drn_data       (drn_data[0]),
    .drn_local      (drn_local[0]),
    .drn_valid      (drn_valid[0]),
    .drn_ready      (drn_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .tile_id        (3'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[8], scan_in[0]}),
    .scan_out       (tile_scan_out[0])
  );

  m2l_tile u_tile_n1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[1]),
    .der_valid      (der_valid[1]),
    .der_first      (der_first[1]),
    .ctl_first      (ctl_first[1]),
    .ctl_last       (ctl_last[1]),
    .mfd_data       (mfd_data[1]),
    .mfd_valid      (mfd_valid[1]),
    .mfd_bank       (mfd_bank[1]),
    .drn_data       (drn_data[1]),
    .drn_local      (drn_local[1]),
    .drn_valid      (drn_valid[1]),
    .drn_ready      (drn_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .tile_id        (3'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[0][1], scan_in[1]}),
    .scan_out       (tile_scan_out[1])
  );

  m2l_tile u_tile_n2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[2]),
    .der_valid      (der_valid[2]),
    .der_first      (der_first[2]),
    .ctl_first      (ctl_first[2]),
    .ctl_last       (ctl_last[2]),
    .mfd_data       (mfd_data[2]),
    .mfd_valid      (mfd_valid[2]),
    .mfd_bank       (mfd_bank[2]),
    .drn_data       (drn_data[2]),
    .drn_local      (drn_local[2]),
    .drn_valid      (drn_valid[2]),
    .drn_ready      (drn_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .tile_id        (3'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[1][1], scan_in[2]}),
    .scan_out       (tile_scan_out[2])
  );

  m2l_tile u_tile_n3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[3]),
    .der_valid      (der_valid[3]),
    .der_first      (der_first[3]),
    .ctl_first      (ctl_first[3]),
    .ctl_last       (ctl_last[3]),
    .mfd_data       (mfd_data[3]),
    .mfd_valid      (mfd_valid[3]),
    .mfd_bank       (mfd_bank[3]),
    .drn_data       (drn_data[3]),
    .drn_local      (drn_local[3]),
    .drn_valid      (drn_valid[3]),
    .drn_ready      (drn_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .tile_id        (3'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[2][1], scan_in[3]}),
    .scan_out       (tile_scan_out[3])
  );

  m2l_tile u_tile_s0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[0]),
    .der_valid      (der_valid[0]),
    .der_first      (der_first[0]),
    .ctl_first      (ctl_first[0]),
    .ctl_last       (ctl_last[0]),
    .mfd_data       (mfd_data[0]),
    .mfd_valid      (mfd_valid[4]),
    .mfd_bank       (mfd_bank[0]),
    .drn_data       (drn_data[4]),
    .drn_local      (drn_local[4]),
    .drn_valid      (drn_valid[4]),
    .drn_ready      (drn_ready[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .tile_id        (3'd4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[3][1], scan_in[4]}),
    .scan_out       (tile_scan_out[4])
  );

  m2l_tile u_tile_s1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[1]),
    .der_valid      (der_valid[1]),
    .der_first      (der_first[1]),
    .ctl_first      (ctl_first[1]),
    .ctl_last       (ctl_last[1]),
    .mfd_data       (mfd_data[1]),
    .mfd_valid      (mfd_valid[5]),
    .mfd_bank       (mfd_bank[1]),
    .drn_data       (drn_data[5]),
    .drn_local      (drn_local[5]),
    .drn_valid      (drn_valid[5]),
    .drn_ready      (drn_ready[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .tile_id        (3'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[4][1], scan_in[5]}),
    .scan_out       (tile_scan_out[5])
  );

  m2l_tile u_tile_s2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[2]),
    .der_valid      (der_valid[2]),
    .der_first      (der_first[2]),
    .ctl_first      (ctl_first[2]),
    .ctl_last       (ctl_last[2]),
    .mfd_data       (mfd_data[2]),
    .mfd_valid      (mfd_valid[6]),
    .mfd_bank       (mfd_bank[2]),
    .drn_data       (drn_data[6]),
    .drn_local      (drn_local[6]),
    .drn_valid      (drn_valid[6]),
    .drn_ready      (drn_ready[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_valid (ring_valid[7]),
    .tile_id        (3'd6),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[5][1], scan_in[6]}),
    .scan_out       (tile_scan_out[6])
  );

  m2l_tile u_tile_s3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .der_data       (der_data[3]),
    .der_valid      (der_valid[3]),
    .der_first      (der_first[3]),
    .ctl_first      (ctl_first[3]),
    .ctl_last       (ctl_last[3]),
    .mfd_data       (mfd_data[3]),
    .mfd_valid      (mfd_valid[7]),
    .mfd_bank       (mfd_bank[3]),
    .drn_data       (drn_data[7]),
    .drn_local      (drn_local[7]),
    .drn_valid      (drn_valid[7]),
    .drn_ready      (drn_ready[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_valid (ring_valid[8]),
    .tile_id        (3'd7),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({tile_scan_out[6][1], scan_in[7]}),
    .scan_out       (tile_scan_out[7])
  );

  // Ring output register
  always_ff @(posedge ring_clk) begin
    ring_out_data_q <= ring_data[NUM_TILES];
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_valid[NUM_TILES];
    end
  end

  assign ring_out_data = ring_out_data_q;
  assign ring_out_valid = ring_out_valid_q & ring_rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

endmodule
