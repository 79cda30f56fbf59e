// Columnar-M2L top-level testbench

module m2l_tb;

  localparam int MAX_RECORDS = 16384;
  localparam int MAX_MOMENTS = 32768;
  localparam int MAX_LOCALS = 16384;
  localparam int LIST_END_WORDS = 160;
  localparam int MAX_LIST_ENDS = MAX_LOCALS / LIST_END_WORDS;
  localparam int TILES = 8;
  localparam int LAST_NODE = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int RING_TIMEOUT = 200;
  localparam int MAX_CUT_ROUNDS = 64;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_INTERACTIONS = 8'h04;
  localparam logic [7:0] REG_WINDOWS = 8'h02;
  localparam logic [7:0] REG_DRAINS = 8'h04;
  localparam logic [7:0] TOP_ID = 8'h4D;

  // Local stream ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLDOFF = 2;
  localparam int READY_PAUSE = 3;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic reset_level_n = 1'b0;
  logic reset_edge_n = 1'b0;
  logic reset_pulse_n = 1'b1;
  bit reset_release = 1'b0;
  wire rst_n = reset_level_n & reset_edge_n & reset_pulse_n;

  // Port signals
  logic [63:0] mom_tdata = '0;
  logic mom_tvalid = 1'b0;
  logic mom_tlast = 1'b0;
  wire mom_tready;
  logic [63:0] rec_data = '0;
  logic rec_valid = 1'b0;
  wire rec_ready;
  wire [63:0] loc_tdata;
  wire loc_tvalid;
  logic loc_tready = 1'b0;
  wire loc_tlast;
  wire [2:0] loc_tid;
  wire [4:0] loc_tuser;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  m2l_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .mom_tdata(mom_tdata),
    .mom_tvalid(mom_tvalid),
    .mom_tready(mom_tready),
    .mom_tlast(mom_tlast),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .loc_tdata(loc_tdata),
    .loc_tvalid(loc_tvalid),
    .loc_tready(loc_tready),
    .loc_tlast(loc_tlast),
    .loc_tid(loc_tid),
    .loc_tuser(loc_tuser),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Compute clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock, 10 ns with an odd phase against clk
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Compute reset
  // rst_n is asserted at any time through reset_level_n and released on a clk edge through
  // reset_edge_n, so that the release and the first offered transfers share one edge. The
  // short pulses drive reset_pulse_n instead, which falls and rises inside a cycle.
  always @(posedge clk) begin
    if (!reset_level_n) reset_edge_n <= 1'b0;
    else if (reset_release) reset_edge_n <= 1'b1;
  end

  // Random numbers
  // A local generator keeps a run repeatable from its +seed alone, whatever the simulator does to $urandom.
  int unsigned random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Errors and verdict
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
    $finish;
  endfunction

  // Case storage
  // Bit 64 of a record, bit 65 of a moment word and bit 75 of a local are preset to 1
  // and cleared by $readmemh, which shows whether a file holds as many lines as meta.hex says.
  string case_name = "";
  logic [31:0] meta [4];
  logic [64:0] records [MAX_RECORDS];
  logic [65:0] moments [MAX_MOMENTS];
  logic [75:0] expected [MAX_LOCALS];
  int num_records = 0;
  int num_moments = 0;
  int num_locals = 0;
  int num_interactions = 0;
  int num_list_ends = 0;
  int num_frames = 0;
  int num_swaps = 0;
  int list_size [MAX_LIST_ENDS];

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Stop at once, so that nothing is printed after the verdict
  task automatic stop_run();
    finish_run();
    forever @(negedge clk);
  endtask

  task automatic require_file(input string path);
    if (!file_present(path)) begin
      fail($sformatf("case file %s is missing", path));
      stop_run();
    end
  endtask

  task automatic read_case(input string name);
    string folder;
    int open_list;
    int errors_before;

    case_name = name;
    errors_before = errors;
    folder = {"tests/cases/", name, "/"};

    // Read the counts
    require_file({folder, "meta.hex"});
    require_file({folder, "records.hex"});
    require_file({folder, "moments.hex"});
    require_file({folder, "expected.hex"});
    foreach (meta[i]) meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] == '1 || meta[1] == '1 || meta[2] == '1 || meta[3] != '1) begin
      fail($sformatf("case %s: meta.hex must hold exactly three counts", name));
      stop_run();
    end
    num_records = int'(meta[0]);
    num_moments = int'(meta[1]);
    num_locals = int'(meta[2]);
    if (num_records < 1 || num_records > MAX_RECORDS || num_moments < 1 || num_moments > MAX_MOMENTS
        || num_locals < 1 || num_locals > MAX_LOCALS) begin
      fail($sformatf("case %s: counts %0d/%0d/%0d are outside the bench capacity", name, num_records,
                     num_moments, num_locals));
      stop_run();
    end

    // Read the streams
    foreach (records[i]) records[i] = {1'b1, 64'h0};
    foreach (moments[i]) moments[i] = {1'b1, 65'h0};
    foreach (expected[i]) expected[i] = {1'b1, 75'h0};
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "moments.hex"}, moments);
    $readmemh({folder, "expected.hex"}, expected);
    if (records[num_records - 1][64] || (num_records < MAX_RECORDS && !records[num_records][64]))
      fail($sformatf("case %s: records.hex does not hold %0d lines", name, num_records));
    if (moments[num_moments - 1][65] || (num_moments < MAX_MOMENTS && !moments[num_moments][65]))
      fail($sformatf("case %s: moments.hex does not hold %0d lines", name, num_moments));
    if (expected[num_locals - 1][75] || (num_locals < MAX_LOCALS && !expected[num_locals][75]))
      fail($sformatf("case %s: expected.hex does not hold %0d lines", name, num_locals));

    // Find the lists, frames and swaps
    num_interactions = 0;
    num_list_ends = 0;
    num_swaps = 0;
    num_frames = 0;
    open_list = 0;
    for (int i = 0; i < num_records; i++) begin
      if (records[i][63:62] == 2'b01) begin
        num_interactions++;
        open_list++;
        if (records[i][61]) begin
          if (num_list_ends < MAX_LIST_ENDS) list_size[num_list_ends] = open_list;
          num_list_ends++;
          open_list = 0;
        end
      end else if (records[i][63:62] == 2'b10) begin
        num_swaps++;
      end
    end
    for (int i = 0; i < num_moments; i++) begin
      if (moments[i][64]) num_frames++;
    end
    if (num_list_ends * LIST_END_WORDS != num_locals)
      fail($sformatf("case %s: %0d list ends need %0d local words, expected.hex holds %0d", name, num_list_ends,
                     num_list_ends * LIST_END_WORDS, num_locals));
    if (errors != errors_before) stop_run();

    $display("[%0d] case %s: %0d records (%0d interactions, %0d list ends, %0d swaps), %0d moment words in %0d frames, %0d local words",
             cycle, name, num_records, num_interactions, num_list_ends, num_swaps, num_moments, num_frames, num_locals);
  endtask

  // Case loading runs in one process for the same reason as the ring server below
  bit case_busy = 1'b0;
  string case_request = "";

  initial begin : case_server
    forever begin
      wait (case_busy);
      read_case(case_request);
      case_busy = 1'b0;
    end
  end

  task automatic load_case(input string name);
    case_request = name;
    case_busy = 1'b1;
    wait (!case_busy);
  endtask

  // Record source
  // With link_manual set, a run drives both input streams itself and the sources stand still.
  bit link_manual = 1'b0;
  bit rec_active = 1'b0;
  int rec_next = 0;
  int rec_pause_at = -1;
  int rec_gap_percent = 0;
  int rec_pitch_low = 0;
  int rec_pitch_high = 0;
  int rec_wait = 0;

  always @(posedge clk) begin : record_source
    if (!link_manual) begin
      if (rst_n && rec_valid && rec_ready) begin
        rec_next = rec_next + 1;
        if (rec_pitch_high > 0 && rec_data[63:62] == 2'b01) rec_wait = random_range(rec_pitch_low, rec_pitch_high);
      end
      if (rec_wait > 0) rec_wait--;
      if (!rec_active) begin
        rec_valid <= 1'b0;
      end else if (rec_valid && !rec_ready) begin
        rec_valid <= 1'b1;
      end else if (rec_next < num_records && rec_next != rec_pause_at && rec_wait == 0 && !chance(rec_gap_percent)) begin
        rec_valid <= 1'b1;
        rec_data <= records[rec_next][63:0];
      end else begin
        rec_valid <= 1'b0;
      end
    end
  end

  // Moment source
  bit mom_active = 1'b0;
  int mom_next = 0;
  int mom_pause_at = -1;
  int mom_gap_percent = 0;

  always @(posedge clk) begin : moment_source
    if (!link_manual) begin
      if (rst_n && mom_tvalid && mom_tready) mom_next = mom_next + 1;
      if (!mom_active) begin
        mom_tvalid <= 1'b0;
      end else if (mom_tvalid && !mom_tready) begin
        mom_tvalid <= 1'b1;
      end else if (mom_next < num_moments && mom_next != mom_pause_at && !chance(mom_gap_percent)) begin
        mom_tvalid <= 1'b1;
        mom_tdata <= moments[mom_next][63:0];
        mom_tlast <= moments[mom_next][64];
      end else begin
        mom_tvalid <= 1'b0;
      end
    end
  end

  // Local stream sink
  // Hold-off stalls count only cycles with loc_tvalid high, so every stall really blocks the
  // drain for its full length.
  int loc_policy = READY_ALWAYS;
  int loc_ready_percent = 100;
  int holdoff_taken = 0;
  int holdoff_stage = 0;
  int holdoff_waited = 0;
  int holdoff_at [2];
  int holdoff_length [2];
  int sink_taken = 0;
  bit pause_armed = 1'b0;
  int pause_word = 0;

  function automatic void plan_holdoff();
    holdoff_stage = 0;
    holdoff_waited = 0;
    holdoff_at[0] = 0;
    holdoff_length[0] = random_range(300, 3000);
    holdoff_at[1] = random_range(1, LIST_END_WORDS - 1);
    holdoff_length[1] = random_range(100, 1500);
  endfunction

  always @(posedge clk) begin : local_sink
    if (rst_n && loc_tvalid && loc_tready) begin
      sink_taken++;
      holdoff_taken++;
      if (holdoff_taken == LIST_END_WORDS) begin
        holdoff_taken = 0;
        plan_holdoff();
      end
    end
    if (loc_policy == READY_RANDOM) begin
      loc_tready <= chance(loc_ready_percent);
    end else if (loc_policy == READY_PAUSE && pause_armed && sink_taken == pause_word) begin
      loc_tready <= 1'b0;
    end else if (loc_policy == READY_HOLDOFF && holdoff_stage < 2 && holdoff_taken == holdoff_at[holdoff_stage]) begin
      if (loc_tvalid) holdoff_waited++;
      if (holdoff_waited >= holdoff_length[holdoff_stage]) begin
        holdoff_stage++;
        holdoff_waited = 0;
        loc_tready <= 1'b1;
      end else begin
        loc_tready <= 1'b0;
      end
    end else begin
      loc_tready <= 1'b1;
    end
  end

  // Port monitor state
  int mon_records = 0;
  int mon_moments = 0;
  int mon_locals = 0;
  int mon_interactions = 0;
  int mon_list_ends = 0;
  int mon_frames = 0;
  int mon_swaps = 0;
  int mon_tile_locals [TILES];
  bit mon_list_open = 1'b0;
  int mon_fill_change = 0;
  int mismatches = 0;
  int last_transfer = 0;
  int list_end_first [MAX_LIST_ENDS];
  bit rst_n_before = 1'b0;
  int release_edge = 0;
  int release_list_ends = 0;
  bit inputs_withdrawn = 1'b0;
  bit release_rec_check = 1'b1;
  bit hold_expected = 1'b0;
  bit loc_waiting = 1'b0;
  bit rec_waiting = 1'b0;
  bit mom_waiting = 1'b0;
  logic [72:0] loc_waiting_word = '0;
  logic [63:0] rec_waiting_word = '0;
  logic [64:0] mom_waiting_word = '0;

  function automatic void clear_monitor();
    mon_records = 0;
    mon_moments = 0;
    mon_locals = 0;
    mon_interactions = 0;
    mon_list_ends = 0;
    mon_frames = 0;
    mon_swaps = 0;
    foreach (mon_tile_locals[t]) mon_tile_locals[t] = 0;
    mon_list_open = 1'b0;
    mon_fill_change = cycle;
    last_transfer = cycle;
    sink_taken = 0;
    holdoff_taken = 0;
    plan_holdoff();
  endfunction

  function automatic void take_record();
    mon_records++;
    last_transfer = cycle;
    if (rec_data[63:62] == 2'b01) begin
      mon_interactions++;
      mon_list_open = !rec_data[61];
      if (rec_data[61]) begin
        mon_list_ends++;
        release_list_ends++;
      end
    end else if (rec_data[63:62] == 2'b10) begin
      mon_swaps++;
      mon_fill_change = cycle;
    end
  endfunction

  function automatic void take_moment();
    if (mon_frames > mon_swaps)
      fail($sformatf("moment word %0d accepted while the fill buffer holds a frame that no swap has released", mon_moments));
    mon_moments++;
    last_transfer = cycle;
    if (mom_tlast) begin
      mon_frames++;
      mon_fill_change = cycle;
    end
  endfunction

  function automatic void take_local();
    logic [72:0] word;
    logic [72:0] want;
    int list_end;

    word = {loc_tlast, loc_tid, loc_tuser, loc_tdata};
    list_end = mon_locals / LIST_END_WORDS;
    last_transfer = cycle;
    if (mon_locals >= num_locals) begin
      fail($sformatf("local word %0d is beyond the %0d words of case %s: tid %0d tuser %0d tlast %0d tdata %016h",
                     mon_locals, num_locals, case_name, loc_tid, loc_tuser, loc_tlast, loc_tdata));
    end else begin
      want = expected[mon_locals][72:0];
      if (word != want) begin
        mismatches++;
        fail($sformatf("case %s local word %0d (list end %0d, word %0d): got tid %0d tuser %0d tlast %0d tdata %016h, expected tid %0d tuser %0d tlast %0d tdata %016h",
                       case_name, mon_locals, list_end, mon_locals % LIST_END_WORDS, loc_tid, loc_tuser, loc_tlast,
                       loc_tdata, want[71:69], want[68:64], want[72], want[63:0]));
      end
    end
    if (mon_locals % LIST_END_WORDS == 0 && list_end < MAX_LIST_ENDS) list_end_first[list_end] = cycle;
    mon_tile_locals[loc_tid]++;
    mon_locals++;
    if (mon_locals % LIST_END_WORDS == 0)
      $display("[%0d] list end %0d of %0d drained", cycle, mon_locals / LIST_END_WORDS, num_list_ends);
  endfunction

  // Port monitor
  always @(posedge clk) begin : port_monitor

    // Check that nothing is offered or accepted in reset
    if (!rst_n) begin
      if (mom_tready) fail("mom_tready is high while rst_n is asserted");
      if (rec_ready) fail("rec_ready is high while rst_n is asserted");
      if (loc_tvalid) fail("loc_tvalid is high while rst_n is asserted");
    end

    // Check that both inputs open exactly at edge 4 after the release
    if (!rst_n) release_edge = 0;
    else if (!rst_n_before) release_edge = 1;
    else if (release_edge > 0) release_edge++;
    if (release_edge >= 1 && release_edge <= 3 && (mom_tready || rec_ready || loc_tvalid))
      fail($sformatf("mom_tready/rec_ready/loc_tvalid %b/%b/%b at edge %0d after the release of rst_n", mom_tready,
                     rec_ready, loc_tvalid, release_edge));
    if (release_edge == 4 && (!mom_tready || (release_rec_check && !rec_ready)))
      fail($sformatf("mom_tready/rec_ready %b/%b at edge 4 after the release of rst_n", mom_tready, rec_ready));

    // Check that no local is offered after a release until a list end has been taken
    if (!rst_n) release_list_ends = 0;
    else if (release_edge > 3 && loc_tvalid && release_list_ends == 0)
      fail($sformatf("loc_tvalid is high at edge %0d after the release of rst_n, before any list end was taken",
                     release_edge));

    // Check the holds that the host has set up
    if (rst_n && hold_expected && rec_ready) fail("rec_ready is high while HOLD is set");
    if (rst_n && mom_tready && mon_frames > mon_swaps)
      fail("mom_tready is high while the fill buffer holds a frame that no swap has released");

    // Check stream stability while valid waits for ready
    // A run may withdraw both inputs on purpose after a reset, and then skips one edge.
    if (rst_n && rst_n_before) begin
      if (loc_waiting && (!loc_tvalid || {loc_tlast, loc_tid, loc_tuser, loc_tdata} != loc_waiting_word))
        fail("loc_* changed while loc_tvalid was high and loc_tready low");
      if (rec_waiting && !inputs_withdrawn && (!rec_valid || rec_data != rec_waiting_word))
        fail("rec_* changed while rec_valid was high and rec_ready low");
      if (mom_waiting && !inputs_withdrawn && (!mom_tvalid || {mom_tlast, mom_tdata} != mom_waiting_word))
        fail("mom_* changed while mom_tvalid was high and mom_tready low");
    end
    inputs_withdrawn = 1'b0;
    loc_waiting = rst_n && loc_tvalid && !loc_tready;
    rec_waiting = rst_n && rec_valid && !rec_ready;
    mom_waiting = rst_n && mom_tvalid && !mom_tready;
    loc_waiting_word = {loc_tlast, loc_tid, loc_tuser, loc_tdata};
    rec_waiting_word = rec_data;
    mom_waiting_word = {mom_tlast, mom_tdata};
    rst_n_before = rst_n;

    // Count transfers
    // Moments go first so that a swap taken on the same edge does not excuse a moment word.
    if (rst_n && mom_tvalid && mom_tready) take_moment();
    if (rst_n && rec_valid && rec_ready) take_record();
    if (rst_n && loc_tvalid && loc_tready) take_local();
  end

  // Check the reset gating right after each falling reset edge
  always @(negedge rst_n) begin
    #0.01;
    if (mom_tready || rec_ready || loc_tvalid)
      fail("mom_tready, rec_ready or loc_tvalid is still high 10 ps after rst_n fell");
  end

  always @(negedge ring_rst_n) begin
    #0.01;
    if (ring_out_valid) fail("ring_out_valid is still high 10 ps after ring_rst_n fell");
  end

  // Watchdog
  always @(negedge clk) begin : watchdog
    if (cycle - last_transfer > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: case %s stalled, records %0d/%0d, moments %0d/%0d, locals %0d/%0d, rec %b/%b, mom %b/%b, loc %b/%b",
                     case_name, mon_records, num_records, mon_moments, num_moments, mon_locals, num_locals, rec_valid,
                     rec_ready, mom_tvalid, mom_tready, loc_tvalid, loc_tready));
      finish_run();
    end
  end

  // Ring monitor
  // Output frames are kept in order as groups of consecutive valid bytes, byte i in bits [8i+7:8i].
  logic [255:0] ring_group [8];
  int ring_group_length [8];
  int ring_groups_written = 0;
  int ring_groups_read = 0;
  int ring_group_start [8];
  logic [255:0] ring_current = '0;
  int ring_current_length = 0;
  int ring_current_start = 0;
  int ring_edges = 0;

  always @(posedge ring_clk) begin : ring_monitor
    ring_edges++;
    if (!ring_rst_n && ring_out_valid) fail("ring_out_valid is high while ring_rst_n is asserted");
    if (ring_out_valid) begin
      if (ring_current_length == 0) ring_current_start = ring_edges;
      if (ring_current_length < 32) ring_current[8 * ring_current_length +: 8] = ring_out_data;
      ring_current_length++;
      last_transfer = cycle;
    end else if (ring_current_length > 0) begin
      ring_group[ring_groups_written % 8] = ring_current;
      ring_group_length[ring_groups_written % 8] = ring_current_length;
      ring_group_start[ring_groups_written % 8] = ring_current_start;
      ring_groups_written++;
      ring_current = '0;
      ring_current_length = 0;
    end
  end

  // Ring frames
  logic [255:0] ring_tx = '0;
  logic [255:0] ring_rx = '0;
  int ring_rx_length = 0;
  int ring_rx_latency = 0;
  int ring_tx_start = 0;
  int ring_frames = 0;

  // Ring inputs change on the falling ring_clk edge, away from the sampling edge
  task automatic ring_send(input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (i == 0) ring_tx_start = ring_edges + 1;
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_frames++;
  endtask

  task automatic ring_receive(input int timeout);
    int waited;
    waited = 0;
    while (ring_groups_read == ring_groups_written && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_groups_read == ring_groups_written) begin
      ring_rx = '0;
      ring_rx_length = 0;
    end else begin
      ring_rx = ring_group[ring_groups_read % 8];
      ring_rx_length = ring_group_length[ring_groups_read % 8];
      ring_rx_latency = ring_group_start[ring_groups_read % 8] - ring_tx_start;
      ring_groups_read++;
    end
  endtask

  function automatic void ring_build(input bit write, input int node, input logic [7:0] address, input logic [7:0] data);
    ring_tx = '0;
    ring_tx[7:0] = {write, 3'b000, 4'(node)};
    ring_tx[15:8] = address;
    ring_tx[23:16] = write ? data : 8'h00;
    ring_tx[31:24] = 8'(ring_frames * 37 + 5);
  endfunction

  // Check that the bytes which came out of a dropped frame are some of its bytes, unchanged and in order
  function automatic void check_dropped_frame(input logic [255:0] sent, input int length, input string what);
    int next;
    bit found;

    next = 0;
    for (int i = 0; i < ring_rx_length; i++) begin
      found = 1'b0;
      while (next < length && !found) begin
        found = ring_rx[8 * i +: 8] == sent[8 * next +: 8];
        next++;
      end
      if (!found) begin
        fail($sformatf("%s came out as %0d bytes %h, which are not bytes of %0d-byte %h", what, ring_rx_length,
                       ring_rx[127:0], length, sent[127:0]));
        return;
      end
    end
    $display("[%0d] %s came out as %0d of its bytes", cycle, what, ring_rx_length);
  endfunction

  // Ring access requests
  // Every register access runs in the one server process below, which keeps the compiled
  // bench small because Verilator inlines each task at every call.
  bit ring_busy = 1'b0;
  bit request_write = 1'b0;
  int request_node = 0;
  logic [7:0] request_address = '0;
  logic [7:0] request_data = '0;
  int request_check = 0;
  logic [7:0] request_want = '0;
  bit request_want_taken = 1'b0;
  string request_what = "";
  logic [7:0] reply_data = '0;
  bit reply_taken = 1'b0;

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string outcome_name(input bit taken);
    if (taken) return "taken";
    return "not taken";
  endfunction

  // Send one frame and check that it comes back whole with only bytes 4 and 5 changed
  task automatic ring_serve();
    string label;

    label = $sformatf("%s: ring %s node %0d register 0x%02h", request_what, access_name(request_write),
                      request_node, request_address);
    ring_build(request_write, request_node, request_address, request_data);
    ring_send(6);
    ring_receive(RING_TIMEOUT);
    reply_data = ring_rx[39:32];
    reply_taken = ring_rx[40];
    if (ring_rx_length != 6) begin
      fail($sformatf("%s came back with %0d bytes", label, ring_rx_length));
      reply_data = 8'h00;
      reply_taken = 1'b0;
      return;
    end

    // Check the latency and the bytes that every node passes unchanged
    if (ring_rx_latency != 11) fail($sformatf("%s came out %0d ring_clk cycles after it went in", label, ring_rx_latency));
    if (ring_rx[31:0] != ring_tx[31:0])
      fail($sformatf("%s: bytes 3..0 came back as %08h, sent %08h", label, ring_rx[31:0], ring_tx[31:0]));
    if (ring_rx[47:41] != 7'h00) fail($sformatf("%s: status 0x%02h has bits above bit 0", label, ring_rx[47:40]));
    if (request_write && reply_data != 8'h00) fail($sformatf("%s: byte 4 came back as 0x%02h", label, reply_data));
    if (!reply_taken && reply_data != 8'h00)
      fail($sformatf("%s: not taken but byte 4 came back as 0x%02h", label, reply_data));

    // Check the outcome
    if (request_write)
      $display("[%0d] %s = 0x%02h: %s", cycle, label, request_data, outcome_name(reply_taken));
    else
      $display("[%0d] %s: 0x%02h, %s", cycle, label, reply_data, outcome_name(reply_taken));
    if (request_check > 0 && reply_taken != request_want_taken)
      fail($sformatf("%s came back %s", label, outcome_name(reply_taken)));
    if (request_check > 1 && reply_data != request_want)
      fail($sformatf("%s gave 0x%02h, expected 0x%02h", label, reply_data, request_want));
  endtask

  initial begin : ring_server
    forever begin
      wait (ring_busy);
      ring_serve();
      ring_busy = 1'b0;
    end
  end

  task automatic ring_call(input bit write, input int node, input logic [7:0] address, input logic [7:0] data,
                           input int check, input logic [7:0] want, input bit want_taken, input string what);
    request_write = write;
    request_node = node;
    request_address = address;
    request_data = data;
    request_check = check;
    request_want = want;
    request_want_taken = want_taken;
    request_what = what;
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [7:0] want, input bit want_taken,
                             input string what);
    ring_call(1'b0, node, address, 8'h00, 2, want, want_taken, what);
  endtask

  task automatic expect_write(input int node, input logic [7:0] address, input logic [7:0] data, input bit want_taken,
                              input string what);
    ring_call(1'b1, node, address, data, 1, 8'h00, want_taken, what);
  endtask

  task automatic read_register(input int node, input logic [7:0] address, input string what, output logic [7:0] value);
    ring_call(1'b0, node, address, 8'h00, 1, 8'h00, 1'b1, what);
    value = reply_data;
  endtask

  task automatic read_counter(input int node, input logic [7:0] address, input int bytes, input string what,
                              output longint value);
    logic [7:0] part;
    value = 0;
    for (int i = 0; i < bytes; i++) begin
      read_register(node, address + 8'(i), what, part);
      value = value | (longint'(part) << (8 * i));
    end
  endtask

  // Check the counters of every node against the traffic seen at the ports
  task automatic check_counters(input string what, input int interactions, input int list_ends);
    longint value;
    int drains;

    drains = list_ends * 20;
    read_counter(0, REG_INTERACTIONS, 4, "INTERACTIONS", value);
    $display("[%0d] %s: INTERACTIONS %0d, expected %0d", cycle, what, value, interactions);
    if (value != longint'(interactions))
      fail($sformatf("%s: INTERACTIONS reads %0d, expected %0d", what, value, interactions));
    for (int node = 1; node <= LAST_NODE; node++) begin
      read_counter(node, REG_WINDOWS, 2, "WINDOWS", value);
      if (value != longint'(interactions % 65536))
        fail($sformatf("%s: node %0d WINDOWS reads %0d, expected %0d", what, node, value, interactions % 65536));
      read_counter(node, REG_DRAINS, 2, "DRAINS", value);
      if (value != longint'(drains % 65536))
        fail($sformatf("%s: node %0d DRAINS reads %0d, expected %0d", what, node, value, drains % 65536));
    end
    $display("[%0d] %s: WINDOWS and DRAINS of every tile checked", cycle, what);
  endtask

  // Case control
  int release_cycle = 0;
  int done_cycle = 0;

  // Arm the sources so that they offer in the first cycle after rst_n rises
  task automatic start_with_release(input int pause = -1);
    @(negedge clk);
    clear_monitor();
    rec_next = 0;
    mom_next = 0;
    rec_pause_at = pause;
    mom_pause_at = -1;
    rec_active = 1'b1;
    mom_active = 1'b1;
    reset_level_n = 1'b1;
    reset_release = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    @(negedge clk);
    reset_release = 1'b0;
    $display("[%0d] rst_n released, case %s starts", release_cycle, case_name);
  endtask

  task automatic start_running();
    @(negedge clk);
    clear_monitor();
    rec_next = 0;
    mom_next = 0;
    rec_pause_at = -1;
    mom_pause_at = -1;
    rec_active = 1'b1;
    mom_active = 1'b1;
    release_cycle = cycle;
    $display("[%0d] case %s starts", cycle, case_name);
  endtask

  task automatic wait_case_done();
    while (mon_records < num_records || mon_moments < num_moments || mon_locals < num_locals) @(posedge clk);
    done_cycle = cycle;
    repeat (500) @(posedge clk);
    $display("[%0d] case %s complete: %0d records, %0d moment words, %0d local words checked", cycle, case_name,
             mon_records, mon_moments, mon_locals);
  endtask

  task automatic release_ring();
    repeat (3) @(posedge ring_clk);
    #2.71;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Drop rst_n in mid-cycle while traffic is moving
  task automatic assert_reset_mid_cycle();
    #(0.07 * period_ns);
    $display("[%0d] rst_n asserted mid-cycle with valid/ready at rec %b/%b, mom %b/%b, loc %b/%b", cycle, rec_valid,
             rec_ready, mom_tvalid, mom_tready, loc_tvalid, loc_tready);
    reset_level_n = 1'b0;
    @(negedge clk);
    rec_active = 1'b0;
    mom_active = 1'b0;
  endtask

  // Hold rst_n low from now over the given number of clk edges and release it at the next one
  task automatic pulse_compute_reset(input int edges);
    reset_level_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    reset_level_n = 1'b1;
    reset_release = 1'b1;
    @(negedge clk);
    reset_release = 1'b0;
  endtask

  // Wait for traffic, sampled 0.3 of a cycle after each edge
  task automatic wait_traffic(input int kind, input int timeout);
    bit found;
    found = 1'b0;
    for (int i = 0; i < timeout && !found; i++) begin
      @(posedge clk);
      #(0.3 * period_ns);
      if (kind == 0) found = mom_tvalid && mom_tready && rec_valid && rec_ready;
      else found = loc_tvalid && loc_tready && mom_tvalid;
    end
    if (!found) $display("[%0d] traffic condition %0d not met within %0d cycles, resetting anyway", cycle, kind, timeout);
  endtask

  function automatic bit fill_full_expected();
    return mon_frames > mon_swaps;
  endfunction

  function automatic logic [7:0] status_expected(input bit busy);
    return {5'h00, busy, mon_list_open, fill_full_expected()};
  endfunction

  // Runs

  // The interaction windows are not visible at the ports. The first local word of a list end
  // leaves a fixed number of cycles after that list's last window starts, so the distance
  // between the first words of the first and the last list end, divided by the interactions of
  // every list after the first, is the average window pitch, list ends included.
  task automatic run_workload();
    int span;
    int windows;
    real pitch;

    load_case("workload");
    release_ring();
    start_with_release();
    wait_case_done();
    if (num_list_ends < 2) begin
      fail("case workload needs at least two list ends to measure the window pitch");
      return;
    end
    span = list_end_first[num_list_ends - 1] - list_end_first[0];
    windows = 0;
    for (int i = 1; i < num_list_ends; i++) windows = windows + list_size[i];
    pitch = real'(span) / real'(windows);
    $display("[%0d] first local words of list ends %0d cycles apart over %0d interactions", cycle, span, windows);
    $display("FIGURE interaction_cycles %0.2f", pitch);

    // Hold the engine to one interaction every 100 cycles a tile
    if (pitch > 100.0) begin
      fail($sformatf("window pitch %0.2f cycles is above 100", pitch));
    end
  endtask

  task automatic run_plain(input string name, input bit throttle);
    load_case(name);
    if (throttle) begin
      rec_gap_percent = random_range(10, 50);
      mom_gap_percent = random_range(10, 50);
      loc_policy = READY_RANDOM;
      loc_ready_percent = random_range(30, 90);
      $display("record gaps %0d%%, moment gaps %0d%%, loc_tready %0d%%", rec_gap_percent, mom_gap_percent,
               loc_ready_percent);
    end
    release_ring();
    start_with_release();
    wait_case_done();
  endtask

  task automatic run_bound();
    run_plain("bound", 1'b0);
    if (num_list_ends != 1 || list_size[0] != 6553)
      fail($sformatf("case bound must be one list of 6553 interactions, found %0d list(s), the first of %0d",
                     num_list_ends, list_size[0]));
    $display("bound: %0d interactions in %0d cycles, %0.2f cycles each", num_interactions, done_cycle - release_cycle,
             real'(done_cycle - release_cycle) / real'(num_interactions));
  endtask

  // Starve the link with one interaction every 100 to 150 cycles
  // The engine is then idle between windows, and an interaction can leave the record queue in
  // the cycle in which an earlier one starts its window. The case also reaches every interval
  // of the seed table and offsets too close to normalize.
  task automatic run_paced();
    load_case("seed_table");
    rec_pitch_low = 100;
    rec_pitch_high = 150;
    $display("one interaction every %0d to %0d cycles", rec_pitch_low, rec_pitch_high);
    release_ring();
    start_with_release();
    wait_case_done();
  endtask

  task automatic run_holdoff();
    load_case("random");
    loc_policy = READY_HOLDOFF;
    plan_holdoff();
    release_ring();
    start_with_release();
    wait_case_done();
  endtask

  task automatic run_reset_compute();
    bit taken;

    // Start traffic and mark the ring side
    load_case("random");
    loc_policy = READY_RANDOM;
    loc_ready_percent = 80;
    release_ring();
    expect_write(0, REG_SCRATCH, 8'h3C, 1'b1, "scratch before the compute resets");
    start_with_release();

    // Reset briefly while moments and records are taken
    while (mon_records < num_records / 3) @(posedge clk);
    wait_traffic(0, 5000);
    assert_reset_mid_cycle();
    repeat (3) @(posedge clk);
    load_case("single");
    start_with_release();
    wait_case_done();

    // Run the case again after a compute reset with only the first eight words of its frame
    // Buffer 0 is filled first after every reset and still holds the rest of the frame. The
    // locals must therefore come out as before.
    @(negedge clk);
    reset_level_n = 1'b0;
    repeat (3) @(posedge clk);
    load_case("single");
    moments[7][64] = 1'b1;
    num_moments = 8;
    $display("[%0d] case single again with an 8-word frame into buffer 0", cycle);
    start_with_release();
    wait_case_done();

    // Reset in mid-drain with ring traffic to both clock domains
    load_case("table_swap");
    start_running();
    while (mon_locals < 40) @(posedge clk);
    wait_traffic(1, 5000);
    assert_reset_mid_cycle();
    repeat (3) @(posedge ring_clk);
    expect_write(0, REG_CTRL, 8'h01, 1'b0, "HOLD written during the compute reset");
    expect_read(0, REG_STATUS, 8'h00, 1'b0, "STATUS during the compute reset");
    expect_read(0, REG_INTERACTIONS, 8'h00, 1'b0, "INTERACTIONS during the compute reset");
    expect_read(6, REG_DRAINS, 8'h00, 1'b0, "DRAINS during the compute reset");
    expect_write(3, REG_SCRATCH, 8'h77, 1'b1, "ring-domain write during the compute reset");
    expect_read(0, REG_SCRATCH, 8'h3C, 1'b1, "scratch kept through the compute resets");
    expect_read(LAST_NODE, REG_ID, 8'(TILES - 1), 1'b1, "ID during the compute reset");

    // Release rst_n while a CTRL write is in its handshake, and start a new case at once
    // Either outcome is allowed here, but a write that comes back not taken must never act.
    load_case("random");
    loc_policy = READY_ALWAYS;
    release_rec_check = 1'b0;
    fork
      ring_call(1'b1, 0, REG_CTRL, 8'h01, 0, 8'h00, 1'b0, "HOLD written across the release of rst_n");
      begin
        wait (ring_in_valid);
        repeat (5) @(negedge ring_clk);
        @(posedge ring_clk);
        start_with_release();
      end
    join
    taken = reply_taken;
    expect_read(0, REG_CTRL, {7'h00, taken}, 1'b1, "CTRL after the write across the release");
    release_rec_check = 1'b1;
    if (taken) expect_write(0, REG_CTRL, 8'h00, 1'b1, "HOLD cleared");
    expect_read(3, REG_SCRATCH, 8'h77, 1'b1, "scratch written during the compute reset");
    wait_case_done();
    check_counters("after the compute reset", num_interactions, num_list_ends);
    expect_read(0, REG_STATUS, status_expected(1'b0), 1'b1, "STATUS after the case");

    // Pulse rst_n 3 ns after the top raises the request of a CTRL write
    // The request rises at the edge that samples byte 3 on ring_in, and stays up across the
    // pulse. The write may act before the reset clears CTRL, but it must come back not taken
    // and never act after the release.
    expect_read(0, REG_CTRL, 8'h00, 1'b1, "CTRL before the write cut by rst_n");
    fork
      expect_write(0, REG_CTRL, 8'h01, 1'b0, "HOLD written with rst_n pulsed after its request");
      begin
        wait (ring_in_valid);
        repeat (4) @(posedge ring_clk);
        #3.0;
        $display("[%0d] rst_n pulsed after the CTRL write request", cycle);
        pulse_compute_reset(6);
      end
    join
    expect_read(0, REG_CTRL, 8'h00, 1'b1, "CTRL after the write cut by rst_n");

    // Raise a read request at every node inside a short compute reset
    // The clk half leaves reset with the request already up and must not answer it. The request
    // of node p rises at the edge that samples byte p + 2 on ring_in.
    for (int node = 0; node <= LAST_NODE; node++) begin
      fork
        expect_read(node, node == 0 ? REG_STATUS : REG_WINDOWS, 8'h00, 1'b0, "read raised inside a compute reset");
        begin
          wait (ring_in_valid);
          repeat (node + 2) @(posedge ring_clk);
          @(negedge ring_clk);
          pulse_compute_reset(6);
        end
      join
    end
    expect_read(0, REG_STATUS, 8'h00, 1'b1, "STATUS after the short resets");
    expect_read(1, REG_WINDOWS, 8'h00, 1'b1, "WINDOWS after the short resets");
  endtask

  task automatic run_reset_ring();
    int accepted;
    logic [255:0] cut;

    load_case("random");
    release_ring();
    start_with_release();

    // Reset the ring in mid-frame while compute traffic runs
    while (mon_locals < 40) @(posedge clk);
    ring_build(1'b0, LAST_NODE, REG_ID, 8'h00);
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx[8 * i +: 8];
    end
    @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    $display("[%0d] ring_rst_n asserted in mid-frame, %0d local words so far", cycle, mon_locals);
    repeat (6) @(posedge ring_clk);
    while (ring_groups_read != ring_groups_written) begin
      ring_receive(1);
      check_dropped_frame(ring_tx, 6, "frame cut by ring_rst_n");
    end

    // Start a frame in the first cycle after the release, which must have no effect
    ring_build(1'b1, 0, REG_SCRATCH, 8'h96);
    #2.9;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = ring_tx[7:0];
    @(posedge ring_clk);
    for (int i = 1; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    $display("[%0d] ring_rst_n released with a frame starting at once, %0d local words so far", cycle, mon_locals);
    repeat (40) @(posedge ring_clk);
    while (ring_groups_read != ring_groups_written) begin
      ring_receive(1);
      check_dropped_frame(ring_tx, 6, "frame sent at the release");
    end
    expect_read(0, REG_SCRATCH, 8'h00, 1'b1, "scratch after the frame sent at the release");
    expect_read(0, REG_ID, TOP_ID, 1'b1, "top ID after ring reset");

    // Keep HOLD in force through a second ring reset
    expect_write(0, REG_CTRL, 8'h01, 1'b1, "HOLD before the second ring reset");
    hold_expected = 1'b1;
    accepted = mon_records;
    @(posedge ring_clk);
    #4.1;
    ring_rst_n = 1'b0;
    $display("[%0d] ring_rst_n asserted with HOLD set", cycle);
    repeat (8) @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;

    // Read CTRL in a frame that starts at edge 4
    repeat (3) @(posedge ring_clk);
    expect_read(0, REG_CTRL, 8'h01, 1'b1, "CTRL at edge 4 after the ring reset");
    if (mon_records != accepted) fail($sformatf("%0d records were taken while HOLD was set", mon_records - accepted));

    // Release HOLD and finish the case
    hold_expected = 1'b0;
    expect_write(0, REG_CTRL, 8'h00, 1'b1, "HOLD cleared");
    wait_case_done();
    check_counters("after the ring resets", num_interactions, num_list_ends);

    // Cut a frame by the release of ring_rst_n, bytes 0 to 2 inside the reset
    // The 14-byte frame writes 0xA7 to the SCRATCH of node 1 and is zero from byte 3 on. A node
    // that starts decoding in the zeros reads the top's ID and changes bytes on ring_out.
    cut = '0;
    cut[23:0] = {8'hA7, REG_SCRATCH, 8'h81};
    @(posedge ring_clk);
    #4.1;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    for (int i = 0; i < 14; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = cut[8 * i +: 8];
      if (i == 2) begin
        @(posedge ring_clk);
        #2.9;
        ring_rst_n = 1'b1;
        $display("[%0d] ring_rst_n released after byte 2 of a frame", cycle);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    read_after_cut(cut, "frame cut by the release of ring_rst_n");

    // Pulse ring_rst_n alone across the edges of bytes 3 and 4 of the same frame
    for (int i = 0; i < 14; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = cut[8 * i +: 8];
      if (i == 2) begin
        #8.0;
        ring_rst_n = 1'b0;
        $display("[%0d] ring_rst_n pulsed in mid-frame", cycle);
      end else if (i == 4) begin
        #8.0;
        ring_rst_n = 1'b1;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    read_after_cut(cut, "frame cut by a ring_rst_n pulse");
    expect_read(0, REG_SCRATCH, 8'h00, 1'b1, "top SCRATCH after the cut frames");
  endtask

  // Read node 1 SCRATCH in the first frame allowed after a cut frame, and sort what comes out
  // The read must come back taken with 0, and any other bytes must be unchanged bytes of the cut frame.
  task automatic read_after_cut(input logic [255:0] cut, input string what);
    int replies;

    ring_build(1'b0, 1, REG_SCRATCH, 8'h00);
    ring_send(6);
    repeat (30) @(posedge ring_clk);
    replies = 0;
    while (ring_groups_read != ring_groups_written) begin
      ring_receive(1);
      if (ring_rx_latency == 11 && ring_rx_length == 6) begin
        replies++;
        $display("[%0d] SCRATCH of node 1 read right after the %s: 0x%02h, status 0x%02h", cycle, what,
                 ring_rx[39:32], ring_rx[47:40]);
        if (ring_rx[47:0] != {8'h01, 8'h00, ring_tx[31:0]})
          fail($sformatf("SCRATCH read of node 1 right after the %s came back as %h, expected %h", what,
                         ring_rx[47:0], {8'h01, 8'h00, ring_tx[31:0]}));
      end else begin
        check_dropped_frame(cut, 14, what);
      end
    end
    if (replies != 1) fail($sformatf("SCRATCH read of node 1 right after the %s did not come back", what));
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] scratch [LAST_NODE + 1];
    logic [47:0] first;
    int pause;
    int accepted;
    bit stable;

    load_case("random");
    release_ring();
    @(negedge clk);
    clear_monitor();
    reset_level_n = 1'b1;
    reset_release = 1'b1;
    @(negedge clk);
    reset_release = 1'b0;
    repeat (3) @(posedge ring_clk);

    // Read every register after reset
    expect_read(0, REG_ID, TOP_ID, 1'b1, "top ID");
    expect_read(0, REG_SCRATCH, 8'h00, 1'b1, "top SCRATCH after reset");
    expect_read(0, REG_CTRL, 8'h00, 1'b1, "CTRL after reset");
    expect_read(0, REG_STATUS, 8'h00, 1'b1, "STATUS after reset");
    for (int i = 0; i < 4; i++) expect_read(0, REG_INTERACTIONS + 8'(i), 8'h00, 1'b1, "INTERACTIONS after reset");
    for (int node = 1; node <= LAST_NODE; node++) begin
      expect_read(node, REG_ID, 8'(node - 1), 1'b1, "tile ID");
      expect_read(node, REG_SCRATCH, 8'h00, 1'b1, "tile SCRATCH after reset");
      for (int i = 0; i < 2; i++) expect_read(node, REG_WINDOWS + 8'(i), 8'h00, 1'b1, "WINDOWS after reset");
      for (int i = 0; i < 2; i++) expect_read(node, REG_DRAINS + 8'(i), 8'h00, 1'b1, "DRAINS after reset");
    end

    // Read every node with the reset synchronizers bypassed
    // test_mode drives the internal resets straight from the pins, which are both high here, so
    // every node must keep decoding frames.
    test_mode = 1'b1;
    $display("[%0d] test_mode set with both reset pins high", cycle);
    expect_read(0, REG_ID, TOP_ID, 1'b1, "top ID with test_mode set");
    for (int node = 1; node <= LAST_NODE; node++)
      expect_read(node, REG_ID, 8'(node - 1), 1'b1, "tile ID with test_mode set");
    expect_read(LAST_NODE, REG_WINDOWS, 8'h00, 1'b1, "WINDOWS with test_mode set");
    test_mode = 1'b0;

    // Try unmapped and read-only registers and positions past the last node
    expect_read(0, 8'h08, 8'h00, 1'b0, "unmapped top register");
    expect_read(0, 8'hFF, 8'h00, 1'b0, "unmapped top register");
    expect_read(1, 8'h06, 8'h00, 1'b0, "unmapped tile register");
    expect_read(LAST_NODE, 8'h80, 8'h00, 1'b0, "unmapped tile register");
    expect_write(0, 8'h08, 8'h5A, 1'b0, "unmapped top register");
    expect_write(5, 8'h06, 8'h5A, 1'b0, "unmapped tile register");
    expect_write(0, REG_ID, 8'h12, 1'b0, "top ID, read-only");
    expect_write(0, REG_STATUS, 8'h07, 1'b0, "STATUS, read-only");
    expect_write(0, REG_INTERACTIONS, 8'h55, 1'b0, "INTERACTIONS, read-only");
    expect_write(4, REG_ID, 8'h12, 1'b0, "tile ID, read-only");
    expect_write(7, REG_WINDOWS, 8'h55, 1'b0, "WINDOWS, read-only");
    expect_write(2, REG_DRAINS + 8'h01, 8'h55, 1'b0, "DRAINS, read-only");
    expect_read(0, REG_ID, TOP_ID, 1'b1, "top ID after a write");
    expect_read(0, REG_STATUS, 8'h00, 1'b1, "STATUS after a write");
    expect_read(0, REG_INTERACTIONS, 8'h00, 1'b1, "INTERACTIONS after a write");
    expect_read(4, REG_ID, 8'h03, 1'b1, "tile ID after a write");
    expect_read(7, REG_WINDOWS, 8'h00, 1'b1, "WINDOWS after a write");
    expect_read(2, REG_DRAINS + 8'h01, 8'h00, 1'b1, "DRAINS after a write");
    expect_read(9, REG_ID, 8'h00, 1'b0, "position past the last node");
    expect_write(15, REG_SCRATCH, 8'hFF, 1'b0, "position past the last node");

    // Write and read back every scratch register
    for (int node = 0; node <= LAST_NODE; node++) begin
      scratch[node] = 8'hA5 ^ 8'(node * 29);
      expect_write(node, REG_SCRATCH, scratch[node], 1'b1, "scratch");
    end
    for (int node = 0; node <= LAST_NODE; node++) expect_read(node, REG_SCRATCH, scratch[node], 1'b1, "scratch read back");

    // Check that only bit 0 of CTRL is stored
    expect_write(0, REG_CTRL, 8'hFE, 1'b1, "CTRL upper bits");
    expect_read(0, REG_CTRL, 8'h00, 1'b1, "CTRL after writing its upper bits");

    // Write and read one register in frames one idle cycle apart
    for (int node = 0; node <= LAST_NODE; node += LAST_NODE) begin
      for (int domain = 0; domain < 2; domain++) begin
        if (domain == 1 && node != 0) continue;
        ring_build(1'b1, node, domain == 0 ? REG_SCRATCH : REG_CTRL, domain == 0 ? ~scratch[node] : 8'h01);
        first = ring_tx[47:0];
        ring_send(6);
        ring_build(1'b0, node, domain == 0 ? REG_SCRATCH : REG_CTRL, 8'h00);
        ring_send(6);
        ring_receive(RING_TIMEOUT);
        if (ring_rx_length != 6 || ring_rx[47:0] != {8'h01, 8'h00, first[31:0]})
          fail($sformatf("write of node %0d in back-to-back frames came out as %0d bytes %h", node, ring_rx_length,
                         ring_rx[47:0]));
        ring_receive(RING_TIMEOUT);
        $display("[%0d] back-to-back write and read of node %0d register 0x%02h: 0x%02h, status 0x%02h", cycle, node,
                 ring_tx[15:8], ring_rx[39:32], ring_rx[47:40]);
        if (ring_rx_length != 6 || ring_rx[47:0] != {8'h01, first[23:16], ring_tx[31:0]})
          fail($sformatf("read of node %0d right after a write came out as %0d bytes %h, expected %h", node,
                         ring_rx_length, ring_rx[47:0], {8'h01, first[23:16], ring_tx[31:0]}));
      end
      expect_write(node, REG_SCRATCH, scratch[node], 1'b1, "scratch restored");
    end
    expect_write(0, REG_CTRL, 8'h00, 1'b1, "HOLD cleared");

    // Send two frames without an idle cycle, so that the second is ignored
    ring_build(1'b0, 0, REG_ID, 8'h00);
    ring_tx[95:48] = {8'h00, 8'h00, 8'h00, ~scratch[2], REG_SCRATCH, 1'b1, 3'b000, 4'd2};
    ring_send(12);
    ring_receive(RING_TIMEOUT);
    $display("[%0d] over-long frame came out as %0d bytes: %h", cycle, ring_rx_length, ring_rx[95:0]);
    if (ring_rx_length != 12 || ring_rx[95:0] != {ring_tx[95:48], 8'h01, TOP_ID, ring_tx[31:0]})
      fail($sformatf("over-long frame came out as %0d bytes %h, expected %h", ring_rx_length, ring_rx[95:0],
                     {ring_tx[95:48], 8'h01, TOP_ID, ring_tx[31:0]}));
    expect_read(2, REG_SCRATCH, scratch[2], 1'b1, "scratch after the over-long frame");

    // Hold the link from the start of the case
    expect_write(0, REG_CTRL, 8'h01, 1'b1, "HOLD");
    hold_expected = 1'b1;
    expect_read(0, REG_CTRL, 8'h01, 1'b1, "CTRL with HOLD");
    start_running();
    while (mon_frames == 0) @(posedge clk);
    repeat (300) @(posedge clk);
    expect_read(0, REG_STATUS, status_expected(1'b0), 1'b1, "STATUS with one frame loaded and HOLD set");
    if (mon_records != 0) fail($sformatf("%0d records were taken while HOLD was set", mon_records));

    // Stop the link inside an open list and let the engine settle
    pause = -1;
    for (int i = 1; i + 1 < num_records && pause < 0; i++) begin
      if (records[i][63:62] == 2'b01 && !records[i][61] && records[i + 1][63:62] == 2'b01 && !records[i + 1][61]
          && i > num_records / 3)
        pause = i + 1;
    end
    if (pause < 0) begin
      fail("case random has no open list to pause the link in");
      return;
    end
    rec_pause_at = pause;
    hold_expected = 1'b0;
    expect_write(0, REG_CTRL, 8'h00, 1'b1, "HOLD cleared");
    while (mon_records < pause) @(posedge clk);
    repeat (3000) @(posedge clk);
    stable = cycle - mon_fill_change > 500;
    read_register(0, REG_STATUS, "STATUS with the link stopped in an open list", value);
    if (value[7:1] != status_expected(1'b0) >> 1 || (stable && value[0] != fill_full_expected()))
      fail($sformatf("STATUS with the link stopped in an open list reads 0x%02h, expected 0x%02h", value,
                     status_expected(1'b0)));
    check_counters("link stopped in an open list", mon_interactions, mon_list_ends);

    // Read STATUS while one more interaction of the open list runs
    fork
      read_register(0, REG_STATUS, "STATUS as an interaction starts", value);
      begin
        wait (ring_in_valid);
        @(negedge clk);
        rec_pause_at = pause + 1;
      end
    join
    if (value[7:1] != status_expected(1'b1) >> 1)
      fail($sformatf("STATUS read as an interaction starts reads 0x%02h, expected 0x%02h apart from bit 0", value,
                     status_expected(1'b1)));
    @(negedge clk);
    rec_pause_at = -1;

    // Hold the link in mid-traffic, then release it
    while (mon_records < pause + 4 && rec_next < num_records) @(posedge clk);
    expect_write(0, REG_CTRL, 8'h01, 1'b1, "HOLD in mid-traffic");
    hold_expected = 1'b1;
    accepted = mon_records;
    repeat (1000) @(posedge clk);
    if (mon_records != accepted) fail($sformatf("%0d records were taken while HOLD was set", mon_records - accepted));
    hold_expected = 1'b0;
    expect_write(0, REG_CTRL, 8'h00, 1'b1, "HOLD cleared");
    repeat (2000) @(posedge clk);
    if (mon_records == accepted && accepted < num_records) fail("records did not resume after HOLD was cleared");

    // Finish the case and read the final state
    wait_case_done();
    expect_read(0, REG_STATUS, status_expected(1'b0), 1'b1, "STATUS after the case");
    check_counters("after the case", num_interactions, num_list_ends);
    for (int node = 0; node <= LAST_NODE; node++) expect_read(node, REG_SCRATCH, scratch[node], 1'b1, "scratch kept");

    run_paused_drains();
  endtask

  // Read the drain counters of every tile while the local stream is paused
  // A tile hands its locals to the merge ahead of the stream, so each count lies between the words
  // seen from that tile and 20 for every list end taken on the link.
  task automatic run_paused_drains();
    int pause_at [4];
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] paused;
    logic [7:0] again;
    int drains;
    int limit;

    // Pause near the end of a different group in each list end
    // Tile 0 has then handed over part of the next group, which leaves its count odd.
    pause_at = '{29, LIST_END_WORDS + 61, 2 * LIST_END_WORDS + 93, 3 * LIST_END_WORDS + 125};

    // Restart on a short case with the stream paused
    @(negedge clk);
    reset_level_n = 1'b0;
    repeat (3) @(posedge clk);
    load_case("single");
    loc_policy = READY_PAUSE;
    pause_word = pause_at[0];
    pause_armed = 1'b1;
    start_with_release();

    for (int i = 0; i < 4 && pause_at[i] < num_locals; i++) begin

      // Wait for the pause to settle
      while (mon_locals < pause_at[i]) @(posedge clk);
      repeat (200) @(posedge clk);
      limit = 20 * mon_list_ends;
      $display("[%0d] local stream paused after word %0d", cycle, mon_locals);

      // Check every tile's count against the port
      for (int t = 0; t < TILES; t++) begin
        read_register(t + 1, REG_DRAINS, "DRAINS low with the stream paused", low);
        read_register(t + 1, REG_DRAINS + 8'h01, "DRAINS high with the stream paused", high);
        drains = int'({high, low});
        if (t == 0) paused = low;
        $display("[%0d] tile %0d DRAINS %0d with %0d of its words taken, at most %0d", cycle, t, drains,
                 mon_tile_locals[t], limit);
        if (drains < mon_tile_locals[t] || drains > limit)
          fail($sformatf("tile %0d DRAINS reads %0d with the stream paused, expected %0d to %0d", t, drains,
                         mon_tile_locals[t], limit));
      end

      // Restart the stream 2 ns after E2 of a DRAINS read at node 1
      // The acknowledge sits in the first synchronizer flop by E2 and holds its data, so the
      // answer must still be the paused count. Node 1 takes byte k at the edge that samples
      // byte k + 2 on ring_in. The restart moves the stop to the next list end.
      fork
        read_register(1, REG_DRAINS, "DRAINS low as the stream restarts", again);
        begin
          wait (ring_in_valid);
          repeat (5) @(posedge ring_clk);
          #2.0;
          if (i < 3) pause_word = pause_at[i + 1];
          else pause_armed = 1'b0;
        end
      join
      if (again != paused)
        fail($sformatf("tile 0 DRAINS low reads 0x%02h as the stream restarts, expected the paused 0x%02h", again,
                       paused));
    end

    // Finish the case and check the totals
    pause_armed = 1'b0;
    wait_case_done();
    check_counters("after the paused drains", num_interactions, num_list_ends);
  endtask

  // Short compute reset pulses

  function automatic string pulse_state_name(input int state);
    if (state == 0) return "idle";
    if (state == 1) return "streaming";
    return "list end offered";
  endfunction

  function automatic void check_ports_quiet(input string label, input string at);
    $display("[%0d] %s: mom_tready %b, rec_ready %b, loc_tvalid %b at %s", cycle, label, mom_tready, rec_ready,
             loc_tvalid, at);
    if (mom_tready || rec_ready || loc_tvalid)
      fail($sformatf("%s: mom_tready/rec_ready/loc_tvalid %b/%b/%b at %s", label, mom_tready, rec_ready, loc_tvalid,
                     at));
  endfunction

  // Pulse rst_n for the least allowed length in one state of the engine
  // rst_n falls 0.1 cycle after edge A and rises in mid-cycle before edge A+3, which is edge 1
  // after the release. A record and a moment word are offered from the fall on. Held, they are
  // the first of the next case and must transfer at edge 4. Withdrawn after edge 3, they write
  // the kept table entry and the first buffer word, and must never land.
  task automatic pulse_in_state(input int state, input bit withdraw);
    string label;
    int skip;
    int kept;
    int differed;
    bit reached;

    if (withdraw) label = {"pulse while ", pulse_state_name(state), ", inputs withdrawn after edge 3"};
    else label = {"pulse while ", pulse_state_name(state), ", inputs held until taken"};

    // Start the first case after a long reset
    @(negedge clk);
    reset_level_n = 1'b0;
    repeat (3) @(posedge clk);
    load_case("reset_pulse_before");
    start_with_release();

    // Bring the engine to the state, judged half a cycle before edge A
    reached = 1'b0;
    if (state == 0) begin
      wait_case_done();
      reached = 1'b1;
    end else if (state == 1) begin
      skip = random_range(0, 40);
      for (int i = 0; i < 5000 && !reached; i++) begin
        @(negedge clk);
        if (mom_tvalid && mom_tready && rec_valid && !rec_ready) begin
          if (skip == 0) reached = 1'b1;
          else skip--;
        end
      end
    end else begin
      loc_policy = READY_PAUSE;
      pause_word = random_range(0, LIST_END_WORDS - 1);
      pause_armed = 1'b1;
      skip = random_range(2, 50);
      for (int i = 0; i < 20000 && !reached; i++) begin
        @(negedge clk);
        if (sink_taken == pause_word && loc_tvalid && !loc_tready) begin
          if (skip == 0) reached = 1'b1;
          else skip--;
        end
      end
    end
    if (!reached) begin
      fail($sformatf("%s: the engine never reached the state", label));
      stop_run();
    end
    $display("[%0d] %s: state reached with valid/ready at rec %b/%b, mom %b/%b, loc %b/%b, %0d local words taken",
             cycle, label, rec_valid, rec_ready, mom_tvalid, mom_tready, loc_tvalid, loc_tready, sink_taken);

    // Drop rst_n just after edge A, switch to the next case and offer its inputs
    @(posedge clk);
    #(0.1 * period_ns);
    reset_pulse_n = 1'b0;
    differed = mismatches;
    load_case("reset_pulse_after");
    clear_monitor();
    loc_policy = READY_ALWAYS;
    pause_armed = 1'b0;
    loc_tready = 1'b1;
    rec_next = 0;
    mom_next = 0;
    rec_pause_at = -1;
    mom_pause_at = -1;
    rec_active = 1'b1;
    mom_active = 1'b1;
    if (withdraw) begin
      kept = -1;
      for (int i = 0; i < num_records && kept < 0; i++)
        if (records[i][63:62] == 2'b01) kept = int'(records[i][55:48]);
      link_manual = 1'b1;
      rec_data = {records[0][63:56], 8'(kept), records[0][47:0]};
      mom_tdata = ~moments[0][63:0];
      mom_tlast = 1'b0;
      $display("[%0d] %s: rst_n falls, offering a write of entry %0d that must not land", cycle, label, kept);
    end else begin
      rec_data = records[0][63:0];
      mom_tdata = moments[0][63:0];
      mom_tlast = moments[0][64];
      $display("[%0d] %s: rst_n falls, offering the first record and moment word of case %s", cycle, label,
               case_name);
    end
    rec_valid = 1'b1;
    mom_tvalid = 1'b1;

    // Check the ports at edges A+1 and A+2, then release in mid-cycle
    #(0.7 * period_ns);
    check_ports_quiet(label, "edge A+1 with rst_n low");
    @(posedge clk);
    #(0.8 * period_ns);
    check_ports_quiet(label, "edge A+2 with rst_n low");
    @(posedge clk);
    #(0.5 * period_ns);
    reset_pulse_n = 1'b1;

    // Check edges 1 to 3 after the release
    #(0.3 * period_ns);
    check_ports_quiet(label, "edge 1 after the release");
    for (int n = 2; n <= 3; n++) begin
      @(posedge clk);
      #(0.8 * period_ns);
      check_ports_quiet(label, $sformatf("edge %0d after the release", n));
    end
    @(posedge clk);
    #(0.1 * period_ns);
    if (mon_records != 0 || mon_moments != 0)
      fail($sformatf("%s: %0d record(s) and %0d moment word(s) taken by edge 3 after the release", label, mon_records,
                     mon_moments));

    // Withdraw the inputs before edge 4, or see them taken there
    if (withdraw) begin
      rec_valid = 1'b0;
      mom_tvalid = 1'b0;
      inputs_withdrawn = 1'b1;
      link_manual = 1'b0;
    end
    @(posedge clk);
    #(0.1 * period_ns);
    if (!withdraw && (mon_records != 1 || mon_moments != 1))
      fail($sformatf("%s: the held record and moment word were not both taken at edge 4 (%0d and %0d taken)", label,
                     mon_records, mon_moments));
    if (withdraw && (mon_records != 0 || mon_moments != 0))
      fail($sformatf("%s: a withdrawn record or moment word was taken", label));

    // Finish the case, whose locals show the table entry and buffer words that landed
    wait_case_done();
    $display("[%0d] %s: %0d of %0d local words differ from the model", cycle, label, mismatches - differed,
             num_locals);
  endtask

  task automatic run_reset_pulse();
    int first_cycle;

    first_cycle = cycle;
    release_ring();
    for (int state = 0; state < 3; state++) begin
      pulse_in_state(state, 1'b0);
      pulse_in_state(state, 1'b1);
    end
    release_cycle = first_cycle;
    done_cycle = cycle;
  endtask

  // Cut a frame by a compute reset
  // Every round of the case fills both buffers with full frames, streams a third frame into
  // buffer 0 and is cut there by rst_n. The file holds the words up to the cut and the word
  // that the reset refuses as two frames, and the bench clears their tlast bits. After the
  // release a one-word frame and a swap go to each buffer, and two lists read every box.
  task automatic run_reset_cut();
    int rounds;
    int swaps;
    int list_ends;
    int round;
    int frame;
    int chosen;
    int picked;
    int held;
    int cut;
    int refused;
    int word;
    int differed;
    bit reached;
    int record_start [MAX_CUT_ROUNDS + 1];
    int record_after [MAX_CUT_ROUNDS];
    int frame_start [6 * MAX_CUT_ROUNDS + 1];
    int order [MAX_CUT_ROUNDS];

    load_case("reset_cut");
    rounds = num_list_ends / 2;
    if (rounds < 1 || rounds > MAX_CUT_ROUNDS || num_list_ends != 2 * rounds || num_swaps != 4 * rounds
        || num_frames != 6 * rounds) begin
      fail($sformatf("case reset_cut: %0d list ends, %0d swaps and %0d frames do not make whole rounds", num_list_ends,
                     num_swaps, num_frames));
      stop_run();
    end

    // Find each round's records, the first record after its reset, and its frames
    round = 0;
    swaps = 0;
    list_ends = 0;
    record_start[0] = 0;
    for (int i = 0; i < num_records; i++) begin
      if (records[i][63:62] == 2'b10) begin
        swaps++;
        if (swaps == 2) record_after[round] = i + 1;
      end else if (records[i][63:62] == 2'b01 && records[i][61]) begin
        list_ends++;
        if (list_ends == 2) begin
          round++;
          record_start[round] = i + 1;
          swaps = 0;
          list_ends = 0;
        end
      end
    end
    frame = 0;
    frame_start[0] = 0;
    for (int i = 0; i < num_moments; i++) begin
      if (moments[i][64]) begin
        frame++;
        frame_start[frame] = i + 1;
      end
    end
    for (int r = 0; r < rounds; r++) begin
      if (frame_start[6 * r + 4] - frame_start[6 * r + 3] != 1 || frame_start[6 * r + 3] - frame_start[6 * r + 2] > 254)
        fail($sformatf("case reset_cut: round %0d has no cut frame and single refused word", r));
    end

    // Pick the rounds from the seed
    for (int r = 0; r < rounds; r++) order[r] = r;
    for (int r = rounds - 1; r > 0; r--) begin
      picked = random_range(0, r);
      held = order[r];
      order[r] = order[picked];
      order[picked] = held;
    end
    chosen = rounds < 12 ? rounds : 12;
    $display("[%0d] case reset_cut: %0d rounds, running %0d of them", cycle, rounds, chosen);

    // Release both resets with the sources idle
    release_ring();
    @(negedge clk);
    clear_monitor();
    reset_level_n = 1'b1;
    reset_release = 1'b1;
    @(negedge clk);
    reset_release = 1'b0;
    release_cycle = cycle;
    repeat (10) @(posedge clk);

    for (int n = 0; n < chosen; n++) begin
      round = order[n];
      cut = frame_start[6 * round + 3] - 1;
      refused = cut + 1;
      word = cut - frame_start[6 * round + 2];

      // Stream up to the refused word and stop the link after the second swap
      @(negedge clk);
      moments[cut][64] = 1'b0;
      moments[refused][64] = 1'b0;
      rec_next = record_start[round];
      rec_pause_at = record_after[round];
      mom_next = frame_start[6 * round];
      mom_pause_at = refused + 1;
      mon_locals = 2 * LIST_END_WORDS * round;
      differed = mismatches;
      rec_active = 1'b1;
      mom_active = 1'b1;

      // Find edge E0, which takes the word at the cut, and drop rst_n 0.12 ns after it
      reached = 1'b0;
      for (int i = 0; i < 5000 && !reached; i++) begin
        @(posedge clk);
        #0.12;
        reached = mom_next == refused;
      end
      if (!reached) begin
        fail($sformatf("reset_cut round %0d: word %0d of the frame into buffer 0 was never taken", round, word));
        stop_run();
      end
      reset_pulse_n = 1'b0;
      $display("[%0d] reset_cut round %0d (%0d of %0d): rst_n falls after word %0d, in box %0d, was taken", cycle, round,
               n + 1, chosen, word, word * 64 / 480);

      // Check that the next word is offered and refused at E1, then drop it
      @(posedge clk);
      #0.12;
      if (!mom_tvalid || mom_tready || mom_next != refused)
        fail($sformatf("reset_cut round %0d: at E1 mom_tvalid/mom_tready %b/%b with %0d words taken", round,
                       mom_tvalid, mom_tready, mom_next - frame_start[6 * round + 2]));
      mom_active = 1'b0;
      mom_tvalid = 1'b0;

      // Hold rst_n low over four edges, then resume after the refused word
      repeat (3) @(posedge clk);
      #0.12;
      reset_pulse_n = 1'b1;
      mom_next = refused + 1;
      mom_pause_at = frame_start[6 * round + 6];
      mom_active = 1'b1;
      rec_pause_at = record_start[round + 1];

      // Wait for both list ends of the round
      while (mon_locals < 2 * LIST_END_WORDS * (round + 1) || rec_next < record_start[round + 1]
             || mom_next < frame_start[6 * round + 6])
        @(posedge clk);
      repeat (200) @(posedge clk);
      $display("[%0d] reset_cut round %0d: every box of both buffers read back, %0d of %0d local words differ",
               cycle, round, mismatches - differed, 2 * LIST_END_WORDS);
    end
    done_cycle = cycle;
  endtask

  // Pace interactions across frame swaps
  // The first list is the reference for the second. Each following list of 48 swaps every k
  // interactions, and its pitch is the distance between its first local word and that of the
  // list before it, divided by 48. The last six lists have their swaps between them.
  task automatic run_swap_pace();
    int first_interaction;
    int list;
    int span;
    int between;
    bit open;
    real pitch;
    int inner_swaps [MAX_LIST_ENDS];

    load_case("swap_pace");

    // Count the swaps inside each list
    first_interaction = -1;
    list = 0;
    open = 1'b0;
    foreach (inner_swaps[i]) inner_swaps[i] = 0;
    for (int i = 0; i < num_records; i++) begin
      if (records[i][63:62] == 2'b01) begin
        if (first_interaction < 0) first_interaction = i;
        open = !records[i][61];
        if (records[i][61]) list++;
      end else if (records[i][63:62] == 2'b10 && open) begin
        inner_swaps[list]++;
      end
    end
    if (num_list_ends != 12 || first_interaction < 0 || inner_swaps[0] != 0 || inner_swaps[6] != 0) begin
      fail("case swap_pace must hold a reference list, five lists with swaps inside and six lists without");
      stop_run();
    end

    // Load the table, the first frame and its swap, and let the engine go idle
    release_ring();
    start_with_release(first_interaction);
    while (mon_records < first_interaction || mon_frames < 2) @(posedge clk);
    repeat (500) @(posedge clk);
    $display("[%0d] engine idle with %0d records and %0d frames taken, lists start", cycle, mon_records, mon_frames);
    @(negedge clk);
    rec_pause_at = -1;
    wait_case_done();

    // Report the pace of the lists with swaps inside
    for (int i = 1; i <= 5; i++) begin
      span = list_end_first[i] - list_end_first[i - 1];
      pitch = real'(span) / real'(list_size[i]);
      $display("[%0d] list %0d: %0d interactions, a swap every %0d, list ends %0d cycles apart", cycle, i, list_size[i],
               list_size[i] / (inner_swaps[i] + 1), span);
      $display("FIGURE swap_every_%0d_cycles %0.2f", list_size[i] / (inner_swaps[i] + 1), pitch);
      if (pitch > 100.0)
        fail($sformatf("a list of %0d with a swap every %0d interactions takes %0.2f cycles an interaction, above 100",
                       list_size[i], list_size[i] / (inner_swaps[i] + 1), pitch));
    end

    // Report the pace of the lists with swaps between them
    between = 0;
    for (int i = 6; i < num_list_ends; i++) between += list_size[i];
    span = list_end_first[num_list_ends - 1] - list_end_first[5];
    pitch = real'(span) / real'(between);
    $display("[%0d] %0d lists with swaps between them: %0d interactions, list ends %0d cycles apart", cycle,
             num_list_ends - 6, between, span);
    $display("FIGURE swap_between_lists_cycles %0.2f", pitch);
    if (pitch > 100.0)
      fail($sformatf("lists with a swap between them take %0.2f cycles an interaction, above 100", pitch));
  endtask

  // Test list
  task automatic run_test(input string name);
    if (name == "workload") run_workload();
    else if (name == "random") run_plain("random", 1'b1);
    else if (name == "none_slots") run_plain("none_slots", 1'b0);
    else if (name == "single") run_plain("single", 1'b0);
    else if (name == "table_swap") run_plain("table_swap", 1'b1);
    else if (name == "bound") run_bound();
    else if (name == "holdoff") run_holdoff();
    else if (name == "paced") run_paced();
    else if (name == "reset_compute") run_reset_compute();
    else if (name == "reset_ring") run_reset_ring();
    else if (name == "ring") run_ring();
    else if (name == "reset_pulse") run_reset_pulse();
    else if (name == "reset_cut") run_reset_cut();
    else if (name == "swap_pace") run_swap_pace();
    else fail($sformatf("unknown test '%s'", name));
  endtask

  // Put the compute domain back into reset with the sources idle
  task automatic reset_between_tests();
    @(negedge clk);
    rec_active = 1'b0;
    mom_active = 1'b0;
    rec_gap_percent = 0;
    mom_gap_percent = 0;
    loc_policy = READY_ALWAYS;
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset_level_n = 1'b0;
    repeat (3) @(posedge clk);
    $display("[%0d] rst_n asserted for the next test", cycle);
  endtask

  // Test selection
  initial begin : main
    string test;
    int seed;
    int start;

    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) random_state = 32'h1;
    plan_holdoff();
    $display("m2l_tb: test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    repeat (20) @(posedge clk);

    // Run the tests of the list in turn, each from a compute reset
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        if (start > 0) reset_between_tests();
        run_test(test.substr(start, i - 1));
        start = i + 1;
      end
    end

    if (mismatches == 0 && errors == 0) $display("every local word matched");
    $display("FIGURE cycles %0d", done_cycle - release_cycle);
    @(negedge clk);
    finish_run();
  end

endmodule
