`timescale 1ns/1ps

// Self-checking top-level testbench of porgy_vfe
module porgy_vfe_tb;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] INT_ENABLE = 16'h000C;
  localparam logic [15:0] TILE_COUNT = 16'h0010;
  localparam logic [15:0] LAST_VOXELS = 16'h0014;
  localparam logic [15:0] CLAMPED_POINTS = 16'h0018;
  localparam logic [15:0] ORIGIN_X = 16'h0020;
  localparam logic [15:0] ORIGIN_Y = 16'h0024;
  localparam logic [15:0] ORIGIN_Z = 16'h0028;
  localparam logic [15:0] RECIP_X = 16'h002C;
  localparam logic [15:0] FEAT_SHIFT = 16'h0038;
  localparam logic [15:0] OUT_CFG = 16'h003C;
  localparam logic [15:0] COMMIT = 16'h0040;
  localparam logic [15:0] WEIGHT_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5646_4501;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] DONE = 32'h4;
  localparam logic [31:0] SATURATED = 32'h8;
  localparam logic [31:0] PHASE = 32'h70;
  localparam logic [31:0] CLAMPED = 32'h80;
  localparam logic [31:0] ENABLE_ABORT = 32'h1;
  localparam logic [31:0] ENABLE_DONE = 32'h2;
  localparam logic [31:0] ENABLE_CLAMPED = 32'h4;
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_PASS1 = 1;
  localparam int PHASE_PASS2 = 3;
  localparam int PHASE_DRAIN = 4;
  localparam int PHASE_CLEAR = 5;

  // Writable bits of the eight configuration registers, ORIGIN_X to OUT_CFG
  localparam logic [31:0] CONFIG_MASK [8] = '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                              32'h0FFF_FFFF, 32'h0000_071F};

  // AHB encodings
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANS = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;

  // Clock timing (ns)
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_START = 0.731;
  localparam real HCLK_DRIVE = 0.25;
  localparam real HCLK_SAMPLE = 2.35;

  // Sizes of the case tables
  localparam int MAX_BEATS = 65536;
  localparam int MAX_VOXELS = 32768;
  localparam int MAX_TILES = 256;
  localparam int MAX_SEQ = 128;
  localparam int MAX_TRANSFERS = 8;
  localparam int MAX_EDGES = 16384;

  // Timed tiles and the bus handshake
  localparam int TIMED_GAP_PERCENT = 30;
  localparam int TIMED_REPORTS = 4;
  localparam real BUS_MARGIN = 40.0;

  // Crossing window (ns) before and after an edge of the capturing clock, core_clk then
  // hclk: the first synchronizer flop's setup (50 ps) and hold (4 ps) with the uncertainty
  // of that clock
  localparam real CROSSING_WINDOW [2][2] = '{'{0.080, 0.014}, '{0.125, 0.014}};

  // CLAMPED_POINTS loads 11 edges after the last beat of a timed tile of all four banks
  localparam int LOAD_AFTER_LAST_BEAT = 11;

  // Phase of a core edge: its time after the hclk edge before it, in bins of 100 ps
  localparam int PHASE_BIN_PS = 100;
  localparam int PHASE_BINS = 25;

  // Causes of irq changes that are timed
  localparam int IRQ_ABORT_CLEAR = 0;
  localparam int IRQ_DONE_SET = 1;
  localparam int IRQ_DONE_CLEAR = 2;
  localparam int IRQ_ENABLE = 3;
  localparam int IRQ_CLAMPED_SET = 4;
  localparam int IRQ_CLAMPED_CLEAR = 5;
  localparam int IRQ_CAUSES = 6;
  localparam string IRQ_CAUSE_NAMES [IRQ_CAUSES] = '{"ABORT clear", "DONE set", "DONE clear", "INT_ENABLE write",
                                                    "CLAMPED set", "CLAMPED clear"};
  localparam int IRQ_HISTORY = 64;
  localparam int CLAMPED_REPLAYS = 8;
  localparam int RELEASE_SEARCH = 64;

  real core_period = 1.0;
  real core_period_ps = 1000.0;
  int core_reset_cycles = 32;
  real hclk_edge_time = 0.0;
  int core_edge_count = 0;
  bit phase_reached [PHASE_BINS] = '{default: 1'b0};
  int hclk_edge_count = 0;

  // Ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic s_axis_pts_tvalid = 1'b0;
  logic s_axis_pts_tlast = 1'b0;
  logic [63:0] s_axis_pts_tdata = '0;
  logic s_axis_pts_tready;
  logic m_axis_vox_tvalid;
  logic m_axis_vox_tlast;
  logic [127:0] m_axis_vox_tdata;
  logic [23:0] m_axis_vox_tuser;
  logic m_axis_vox_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic [2:0] ahb_hsize = WORD;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_hready;
  logic irq;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  // The design is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  porgy_vfe dut (
    .core_clk          (core_clk),
    .hclk              (hclk),
    .core_rst_n        (core_rst_n),
    .hresetn           (hresetn),
    .s_axis_pts_tvalid (s_axis_pts_tvalid),
    .s_axis_pts_tlast  (s_axis_pts_tlast),
    .s_axis_pts_tdata  (s_axis_pts_tdata),
    .s_axis_pts_tready (s_axis_pts_tready),
    .m_axis_vox_tvalid (m_axis_vox_tvalid),
    .m_axis_vox_tlast  (m_axis_vox_tlast),
    .m_axis_vox_tdata  (m_axis_vox_tdata),
    .m_axis_vox_tuser  (m_axis_vox_tuser),
    .m_axis_vox_tready (m_axis_vox_tready),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Protocol checkers
  bit checks_on = 1'b0;
  int ahb_check_errors;
  int edge_check_errors;
  int period_ps = 1000;

  vfe_tb_ahb_check u_ahb_check (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .haddr     (ahb_haddr),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (irq),
    .enable    (checks_on),
    .errors    (ahb_check_errors)
  );

  vfe_tb_edge_check u_edge_check (
    .core_clk     (core_clk),
    .points_ready (s_axis_pts_tready),
    .voxels_valid (m_axis_vox_tvalid),
    .enable       (checks_on),
    .period_ps    (period_ps),
    .errors       (edge_check_errors)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  int gap_percent = 0;
  int stall_percent = 0;
  int channels_option = 0;
  int timeout_us = 0;
  int unsigned random_state = 32'h1234_5678;
  int unsigned bus_random_state = 32'h2545_F491;

  // Case data
  logic [67:0] point_memory [0:MAX_BEATS-1];
  logic [535:0] voxel_memory [0:MAX_VOXELS-1];
  logic [31:0] tile_memory [0:MAX_TILES-1];
  logic [31:0] config_memory [0:8*MAX_TILES-1];
  logic [31:0] weight_memory [0:1023];
  logic [31:0] clamped_memory [0:MAX_TILES-1];
  int tile_total = 0;
  int tile_beats [MAX_TILES];
  int tile_voxels [MAX_TILES];
  bit tile_aborted [MAX_TILES];
  bit tile_saturated [MAX_TILES];
  int tile_clamped [MAX_TILES];
  int tile_point_base [MAX_TILES];
  int tile_voxel_base [MAX_TILES];
  int point_total = 0;
  int voxel_total = 0;

  // Timed tiles: fixed beats per tile, the source's gaps, and {bank, edge} of each beat
  logic [31:0] timing_memory [0:MAX_TILES-1];
  logic [31:0] edge_memory [0:MAX_EDGES-1];
  int tile_timed_beats [MAX_TILES];
  bit tile_timed_gaps [MAX_TILES];
  int tile_edge_base [MAX_TILES];
  int edge_total = 0;
  string timed_case = "";

  // Run list: sequence number s plays case tile order[s]
  int order [$];
  int released = 0;
  int seq_accepted [MAX_SEQ];
  bit seq_started [MAX_SEQ];
  bit seq_ended [MAX_SEQ];
  bit seq_cut [MAX_SEQ];
  bit seq_abandoned [MAX_SEQ];
  bit seq_abort_seen [MAX_SEQ];
  bit seq_abort_cleared [MAX_SEQ];
  int seq_received [MAX_SEQ];
  real seq_first_time [MAX_SEQ];
  real seq_tlast_time [MAX_SEQ];
  real seq_first_out_time [MAX_SEQ];
  real seq_last_out_time [MAX_SEQ];
  int seq_offer_edge [MAX_SEQ];
  int seq_tlast_edge [MAX_SEQ];

  // Stream state
  int drive_seq = 0;
  int drive_beat = 0;
  int gap_left = 0;
  int drain_seq = -1;
  int tiles_started = 0;
  int voxel_beat = 0;
  logic [23:0] voxel_key;
  logic [511:0] voxel_data;
  int expected_line [int];
  bit received_key [int];
  bit hold_output = 1'b0;
  bit run_allowed = 1'b0;
  int core_reset_edges = 0;
  bit engine_on = 1'b0;
  logic sampled_ready = 1'b0;
  logic sampled_valid = 1'b0;
  int voxel_valid_cycles = 0;
  int voxels_taken = 0;

  // Drain of the timed tile in flight, in edges from the one that took its TLAST
  int timed_seq = -1;
  int timed_edge = 0;
  int timed_next = 0;
  int timed_misses = 0;
  int timed_first_edge = -1;
  int timed_tiles_checked = 0;
  int timed_seed = -1;
  int timed_case_first = 0;
  int timed_point_edges [8];
  int tile_tlast_delay [MAX_TILES];
  int timed_replays = 0;

  // Point port closed by a TLAST or a core reset. closed_seq is the tile whose
  // drain (or ABORT) must end first, -1 for none.
  bit port_closed = 1'b1;
  int closed_seq = -1;
  int offered_edges = 0;
  bit reset_acted = 1'b0;

  // Firmware state
  logic [31:0] staging [8];
  logic [31:0] committed [8];
  logic [31:0] int_enable = '0;
  int last_completed_voxels = 0;
  int last_completed_clamped = 0;
  bit status_clamped = 1'b0;
  bit firmware_clears_clamped = 1'b0;
  int seq_clamped_after [MAX_SEQ];
  int errors = 0;
  real core_fall_time = -1.0;
  real core_rise_time = -1.0;

  // AHB transfer list of the master
  bit transfer_write [MAX_TRANSFERS];
  logic [15:0] transfer_addr [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [2:0] transfer_size [MAX_TRANSFERS];
  logic [1:0] transfer_trans [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  bit transfer_error [MAX_TRANSFERS];
  bit transfer_done [MAX_TRANSFERS];
  int transfer_gap [MAX_TRANSFERS];
  real transfer_start_time [MAX_TRANSFERS];
  real transfer_end_time [MAX_TRANSFERS];
  int transfer_start_edge [MAX_TRANSFERS];
  int transfer_end_edge [MAX_TRANSFERS];
  bit ahb_busy = 1'b0;
  bit ahb_cut = 1'b0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    bus_summary();
    irq_summary();
    total = errors + ahb_check_errors + edge_check_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt timing

  real irq_change_time [IRQ_HISTORY];
  int irq_changes = 0;
  bit irq_timed [IRQ_CAUSES][PHASE_BINS] = '{default: '{default: 1'b0}};
  int irq_timed_changes [IRQ_CAUSES] = '{default: 0};

  always @(irq)
    if (irq === 1'b0 || irq === 1'b1) begin
      irq_change_time[irq_changes % IRQ_HISTORY] = $realtime;
      irq_changes++;
    end

  function automatic int phase_bin(int n);
    longint after;
    after = longint'(edge_time(1'b0, n) * 1000.0) - longint'(HCLK_START * 1000.0);
    after = after % longint'(HCLK_PERIOD * 1000.0);
    if (after < 0)
      after += longint'(HCLK_PERIOD * 1000.0);
    return int'(after) / PHASE_BIN_PS;
  endfunction

  // irq follows a change of its sources at core edge first, or at last where the causing
  // write's acknowledge is one of two edges, within one core_clk cycle and three hclk cycles:
  // exactly one change since changes_before, after that edge and by then. changes_before
  // -1 counts from the edge.
  task automatic irq_follows(logic level, int first, int last, int changes_before, int cause, string text);
    real start;
    real deadline;
    real changed;
    int count;
    start = edge_time(1'b0, first);
    deadline = edge_time(1'b0, last + 1) + 3.0 * HCLK_PERIOD;
    if ($realtime < deadline)
      #(deadline - $realtime + 0.001);
    if (changes_before < 0) begin
      changes_before = irq_changes;
      while (changes_before > 0 && changes_before > irq_changes - IRQ_HISTORY
             && irq_change_time[(changes_before - 1) % IRQ_HISTORY] > start)
        changes_before--;
    end
    count = irq_changes - changes_before;
    changed = count > 0 ? irq_change_time[changes_before % IRQ_HISTORY] : -1.0;
    if (irq !== level || count != 1 || changed <= start || changed > deadline) begin
      if (first == last)
        fail($sformatf("irq after %s at core edge %0d (%0.3f ns) is %b after %0d changes, the first at %0.3f ns; expected one change to %b by %0.3f ns",
                       text, first, start, irq, count, changed, level, deadline));
      else
        fail($sformatf("irq after %s at core edge %0d or %0d (%0.3f ns) is %b after %0d changes, the first at %0.3f ns; expected one change to %b by %0.3f ns",
                       text, first, last, start, irq, count, changed, level, deadline));
    end else begin
      irq_timed[cause][phase_bin(first)] = 1'b1;
      irq_timed_changes[cause]++;
      note($sformatf("irq went to %b %0.3f ns after %s at core edge %0d", level, changed - start, text, first));
    end
  endtask

  function automatic void irq_summary();
    int reached;
    int timed;
    int phases [IRQ_CAUSES];
    string text;
    reached = 0;
    timed = 0;
    for (int b = 0; b < PHASE_BINS; b++) begin
      bit any;
      any = 1'b0;
      for (int c = 0; c < IRQ_CAUSES; c++)
        if (irq_timed[c][b])
          any = 1'b1;
      reached += int'(phase_reached[b]);
      timed += int'(any);
    end
    text = "";
    for (int c = 0; c < IRQ_CAUSES; c++) begin
      phases[c] = 0;
      for (int b = 0; b < PHASE_BINS; b++)
        phases[c] += int'(irq_timed[c][b]);
      text = {text, c > 0 ? ", " : "", $sformatf("%s at %0d (%0d changes)", IRQ_CAUSE_NAMES[c], phases[c],
                                                  irq_timed_changes[c])};
    end
    note($sformatf("irq timed at %0d phases of %0d: %s", timed, reached, text));
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift, the same in every simulator)

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // The bus has its own sequence, so that bus noise leaves the stream timing alone
  function automatic int unsigned bus_random();
    bus_random_state = bus_random_state ^ (bus_random_state << 13);
    bus_random_state = bus_random_state ^ (bus_random_state >> 17);
    bus_random_state = bus_random_state ^ (bus_random_state << 5);
    return bus_random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Loads a case behind the tiles already loaded; its weights replace the ones in weight_memory
  task automatic load_case(string name);
    string folder;
    int first;
    bit timed;
    folder = {"tests/cases/", name, "/"};
    first = tile_total;
    if (!file_exists({folder, "tiles.hex"})) begin
      fail({"no case in ", folder});
      finish_run();
    end
    if (!file_exists({folder, "clamped.hex"})) begin
      fail({"no clamped.hex in ", folder});
      finish_run();
    end
    for (int t = first; t < MAX_TILES; t++) begin
      tile_memory[t] = 32'hFFFF_FFFF;
      timing_memory[t] = 32'h0;
      clamped_memory[t] = 'x;
    end
    $readmemh({folder, "tiles.hex"}, tile_memory, first);
    $readmemh({folder, "cfg.hex"}, config_memory, 8 * first);
    $readmemh({folder, "wgt.hex"}, weight_memory);
    $readmemh({folder, "pts.hex"}, point_memory, point_total);
    $readmemh({folder, "exp.hex"}, voxel_memory, voxel_total);
    $readmemh({folder, "clamped.hex"}, clamped_memory, first);
    timed = file_exists({folder, "timing.hex"});
    if (timed) begin
      $readmemh({folder, "timing.hex"}, timing_memory, first);
      $readmemh({folder, "edges.hex"}, edge_memory, edge_total);
    end

    while (tile_total < MAX_TILES && tile_memory[tile_total] !== 32'hFFFF_FFFF && !$isunknown(tile_memory[tile_total])) begin
      tile_beats[tile_total] = int'(tile_memory[tile_total][11:0]);
      tile_voxels[tile_total] = int'(tile_memory[tile_total][23:12]);
      tile_aborted[tile_total] = tile_memory[tile_total][24];
      tile_saturated[tile_total] = tile_memory[tile_total][25];
      tile_clamped[tile_total] = int'(clamped_memory[tile_total][11:0]);
      if ($isunknown(clamped_memory[tile_total])) begin
        fail($sformatf("case %s tile %0d: no count in clamped.hex", name, tile_total - first));
        finish_run();
      end
      tile_timed_beats[tile_total] = int'(timing_memory[tile_total][15:0]);
      tile_timed_gaps[tile_total] = timing_memory[tile_total][16];
      tile_point_base[tile_total] = point_total;
      tile_voxel_base[tile_total] = voxel_total;
      tile_edge_base[tile_total] = edge_total;
      point_total += tile_beats[tile_total];
      voxel_total += tile_voxels[tile_total];
      edge_total += tile_timed_beats[tile_total];
      tile_total++;
    end
    if (tile_total == first) begin
      fail({"no tiles in ", folder, "tiles.hex"});
      finish_run();
    end
    if (timed && edge_total > 0 && $isunknown(edge_memory[edge_total - 1])) begin
      fail({"edges.hex of ", folder, " is shorter than timing.hex says"});
      finish_run();
    end

    // Stimulus sanity: TLAST exactly on each tile's last beat
    for (int t = first; t < tile_total; t++)
      for (int b = 0; b < tile_beats[t]; b++)
        if (point_memory[tile_point_base[t] + b][64] !== (b == tile_beats[t] - 1)) begin
          fail($sformatf("case %s tile %0d beat %0d: TLAST does not match tiles.hex", name, t - first, b));
          finish_run();
        end
    note($sformatf("case %s: %0d tiles from %0d, %0d points, %0d voxels, %0d timed beats", name, tile_total - first,
                   first, point_total - tile_point_base[first], voxel_total - tile_voxel_base[first],
                   edge_total - tile_edge_base[first]));
  endtask

  function automatic logic [31:0] tile_config(int t, int i);
    return config_memory[8 * t + i];
  endfunction

  function automatic int tile_weight_set(int t);
    return int'(tile_config(t, 7)[10:8]);
  endfunction

  function automatic int longest_tile(bit aborted);
    int best;
    best = -1;
    for (int t = 0; t < tile_total; t++)
      if (tile_aborted[t] == aborted && (best < 0 || tile_beats[t] > tile_beats[best]))
        best = t;
    return best;
  endfunction

  function automatic int add_seq(int t);
    int s;
    s = order.size();
    if (s >= MAX_SEQ) begin
      fail("run list too long");
      return s - 1;
    end
    order.push_back(t);
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // Rising edge n of core_clk at n periods and its falling edge at n + 1/2, each rounded to
  // the 1 ps step, so that the mean period is exact at any period
  function automatic real core_edge_time(real n);
    return real'(longint'(n * core_period_ps)) / 1000.0;
  endfunction

  task automatic start_clocks();
    fork
      forever begin
        phase_reached[phase_bin(core_edge_count)] = 1'b1;
        core_edge_count++;
        core_clk = 1'b1;
        #(core_edge_time(real'(core_edge_count) - 0.5) - $realtime);
        core_clk = 1'b0;
        #(core_edge_time(real'(core_edge_count)) - $realtime);
      end
      begin
        #(HCLK_START);
        forever begin
          hclk_edge_time = $realtime;
          hclk_edge_count++;
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  task automatic hsync();
    @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(HCLK_DRIVE);
  endtask

  // ---------------------------------------------------------------------------
  // Stream engine: drives points, takes voxels and checks both streams.
  // Inputs change 0.1 period after an edge; outputs are sampled 0.1 period before the next.

  function automatic void load_expected(int s);
    int t;
    t = order[s];
    expected_line.delete();
    received_key.delete();
    for (int i = 0; i < tile_voxels[t]; i++)
      expected_line[int'(voxel_memory[tile_voxel_base[t] + i][535:512])] = tile_voxel_base[t] + i;
  endfunction

  function automatic void check_complete(int s);
    int t;
    int missing;
    t = order[s];
    if (seq_abandoned[s] || seq_cut[s] || tile_aborted[t])
      return;
    if (seq_received[s] != tile_voxels[t]) begin
      fail($sformatf("tile %0d (case tile %0d): %0d of %0d voxels sent", s, t, seq_received[s], tile_voxels[t]));
      missing = 0;
      foreach (expected_line[key])
        if (!received_key.exists(key) && missing < 4) begin
          note($sformatf("  missing key %06h", key));
          missing++;
        end
    end
  endfunction

  // Timed tiles: every fixed beat at its edge, with m_axis_vox_tready held high from the
  // tile's release to its last beat
  function automatic bit timed_tile(int s);
    return s >= 0 && s < order.size() && tile_timed_beats[order[s]] > 0;
  endfunction

  function automatic bit timed_ready();
    return timed_seq >= 0 || (drive_seq < released && timed_tile(drive_seq));
  endfunction

  function automatic int source_gap_percent();
    if (!timed_tile(drive_seq))
      return gap_percent;
    return tile_timed_gaps[order[drive_seq]] ? TIMED_GAP_PERCENT : 0;
  endfunction

  function automatic void timed_miss(string message);
    timed_misses++;
    if (timed_misses <= TIMED_REPORTS)
      fail($sformatf("timed tile %0d (timing tile %0d, %0d points): %s", timed_seq, order[timed_seq] - timed_case_first,
                     tile_beats[order[timed_seq]], message));
  endfunction

  function automatic int key_bank(logic [23:0] key);
    return int'(2'(key[1:0] ^ key[9:8] ^ key[17:16]));
  endfunction

  // Called once per edge, sampled just before it
  function automatic void check_timed_edge();
    int t;
    logic [31:0] line;
    int expected;
    int bank;
    t = order[timed_seq];
    if (timed_next >= tile_timed_beats[t])
      return;
    line = edge_memory[tile_edge_base[t] + timed_next];
    expected = int'(line[23:0]);
    bank = int'(line[25:24]);
    if (m_axis_vox_tvalid === 1'b1) begin
      if (m_axis_vox_tready !== 1'b1)
        timed_miss("m_axis_vox_tready low during the drain");
      else if (timed_edge < expected)
        timed_miss($sformatf("beat %0d offered at edge %0d, %0d edges before its edge %0d", timed_next, timed_edge,
                             expected - timed_edge, expected));
      else if (timed_edge > expected)
        timed_miss($sformatf("beat %0d taken at edge %0d, %0d edges after its edge %0d", timed_next, timed_edge,
                             timed_edge - expected, expected));
      if (key_bank(m_axis_vox_tuser) != bank)
        timed_miss($sformatf("beat %0d at edge %0d is of bank %0d, expected bank %0d", timed_next, timed_edge,
                             key_bank(m_axis_vox_tuser), bank));
      if (timed_next == 0)
        timed_first_edge = timed_edge;
      timed_next++;
    end else if (timed_edge == expected) begin
      timed_miss($sformatf("no beat at edge %0d, where beat %0d is due", expected, timed_next));
    end
  endfunction

  // Edges of the last points relative to the one that took TLAST
  function automatic string last_point_edges(int points);
    string text;
    int last;
    text = "";
    last = timed_point_edges[(points - 1) % 8];
    for (int p = (points > 8 ? points - 8 : 0); p < points; p++)
      text = {text, $sformatf(" %0d", timed_point_edges[p % 8] - last)};
    return text;
  endfunction

  function automatic void finish_timed();
    int t;
    t = order[timed_seq];
    if (timed_next != tile_timed_beats[t])
      timed_miss($sformatf("%0d of %0d fixed beats seen", timed_next, tile_timed_beats[t]));
    if (timed_misses > 0) begin
      fail($sformatf("timed tile %0d (timing tile %0d, %0d points): %0d beats off their edges, first beat at edge %0d, expected %0d",
                     timed_seq, t - timed_case_first, tile_beats[t], timed_misses, timed_first_edge,
                     int'(edge_memory[tile_edge_base[t]][23:0])));
      note($sformatf("  its last %0d points were taken at edges %s", tile_beats[t] < 8 ? tile_beats[t] : 8,
                     last_point_edges(tile_beats[t])));
    end else
      note($sformatf("timed tile %0d (timing tile %0d, %0d points): %0d fixed beats at their edges, first at edge %0d",
                     timed_seq, t - timed_case_first, tile_beats[t], tile_timed_beats[t], timed_first_edge));
    timed_tiles_checked++;
    timed_seq = -1;
  endfunction

  function automatic void take_voxel();
    int s;
    int t;
    int line;
    s = drain_seq;
    voxels_taken++;
    if (s < 0) begin
      fail($sformatf("voxel %06h sent with no tile draining", voxel_key));
      return;
    end
    t = order[s];
    if (tile_aborted[t]) begin
      fail($sformatf("voxel %06h sent by aborted tile %0d", voxel_key, s));
      return;
    end
    if (!expected_line.exists(int'(voxel_key))) begin
      fail($sformatf("tile %0d: unexpected voxel key %06h", s, voxel_key));
      return;
    end
    if (received_key.exists(int'(voxel_key))) begin
      fail($sformatf("tile %0d: voxel %06h sent twice", s, voxel_key));
      return;
    end
    received_key[int'(voxel_key)] = 1'b1;
    line = expected_line[int'(voxel_key)];
    if (voxel_data !== voxel_memory[line][511:0]) begin
      for (int c = 0; c < 32; c++)
        if (voxel_data[16*c +: 16] !== voxel_memory[line][16*c +: 16]) begin
          fail($sformatf("tile %0d voxel %06h channel %0d: got %04h, expected %04h", s, voxel_key, c,
                         voxel_data[16*c +: 16], voxel_memory[line][16*c +: 16]));
          break;
        end
    end
    seq_received[s]++;
    seq_last_out_time[s] = $realtime;
    if (s == timed_seq && seq_received[s] == tile_voxels[t])
      finish_timed();
  endfunction

  function automatic void take_beat();
    if (voxel_beat == 0) begin
      voxel_key = m_axis_vox_tuser;
      if (drain_seq >= 0 && seq_received[drain_seq] == 0 && seq_first_out_time[drain_seq] < 0.0)
        seq_first_out_time[drain_seq] = $realtime;
    end else if (m_axis_vox_tuser !== voxel_key) begin
      fail($sformatf("TUSER changed within voxel %06h: %06h on beat %0d", voxel_key, m_axis_vox_tuser, voxel_beat));
    end
    if (m_axis_vox_tlast !== (voxel_beat == 3))
      fail($sformatf("voxel %06h beat %0d: TLAST=%b", voxel_key, voxel_beat, m_axis_vox_tlast));
    voxel_data[128*voxel_beat +: 128] = m_axis_vox_tdata;
    voxel_beat++;
    if (voxel_beat == 4) begin
      voxel_beat = 0;
      take_voxel();
    end
  endfunction

  function automatic void take_point();
    int s;
    int t;
    s = drive_seq;
    t = order[s];
    if (!run_allowed && core_rst_n === 1'b1)
      fail("point accepted while CTRL.RUN is 0");
    if (core_reset_edges >= 2)
      fail("point accepted while the core is in reset");
    seq_accepted[s]++;
    if (timed_tile(s))
      timed_point_edges[(seq_accepted[s] - 1) % 8] = core_edge_count;

    // Open until TLAST; after it, closed until the tile has drained or its ABORT is cleared
    port_closed = s_axis_pts_tlast;
    closed_seq = seq_cut[s] ? -1 : s;
    offered_edges = 0;

    // Cut by a core reset or flushed: the design drops the rest of the tile under FLUSH
    if (seq_cut[s]) begin
      if (s_axis_pts_tlast) begin
        seq_ended[s] = 1'b1;
        seq_tlast_time[s] = $realtime;
        seq_tlast_edge[s] = core_edge_count;
      end
      return;
    end

    if (drive_beat == 0) begin
      for (int p = s - 1; p >= 0; p--) begin
        if (seq_cut[p])
          continue;
        if (tile_aborted[order[p]] && !seq_abort_cleared[p] && !seq_abandoned[p])
          fail($sformatf("tile %0d accepted before STATUS.ABORT of tile %0d was cleared", s, p));
        break;
      end
      if (drain_seq >= 0 && !seq_abandoned[drain_seq])
        check_complete(drain_seq);
      seq_started[s] = 1'b1;
      seq_first_time[s] = $realtime;
      tiles_started++;
    end

    if (s_axis_pts_tlast) begin
      seq_ended[s] = 1'b1;
      seq_tlast_time[s] = $realtime;
      seq_tlast_edge[s] = core_edge_count;
      drain_seq = s;
      load_expected(s);
      if (timed_tile(s)) begin
        timed_seq = s;
        timed_edge = 0;
        timed_next = 0;
        timed_misses = 0;
        timed_first_edge = -1;
      end
    end
  endfunction

  // Two edges after core_rst_n falls the reset reaches the ports: whatever was in flight is lost
  function automatic void abandon_in_flight();
    if (drain_seq >= 0 && !seq_abandoned[drain_seq] && !tile_aborted[order[drain_seq]]
        && seq_received[drain_seq] < tile_voxels[order[drain_seq]]) begin
      note($sformatf("tile %0d abandoned in its drain by core reset (%0d voxels sent)", drain_seq, seq_received[drain_seq]));
      seq_abandoned[drain_seq] = 1'b1;
    end
    if (drain_seq >= 0 && tile_aborted[order[drain_seq]] && !seq_abort_cleared[drain_seq])
      seq_abandoned[drain_seq] = 1'b1;
    drain_seq = -1;
    if (timed_seq >= 0) begin
      fail($sformatf("timed tile %0d hit by a core reset in its drain", timed_seq));
      timed_seq = -1;
    end
    if (drive_seq < order.size() && drive_beat > 0 && !seq_ended[drive_seq]) begin
      note($sformatf("tile %0d cut by core reset after %0d points", drive_seq, drive_beat));
      seq_cut[drive_seq] = 1'b1;
      seq_abandoned[drive_seq] = 1'b1;
    end
    voxel_beat = 0;
    tiles_started = 0;
    port_closed = 1'b1;
    closed_seq = -1;
    offered_edges = 0;
  endfunction

  // The tile that closed the port no longer holds it: drained, abandoned or ABORT cleared
  function automatic bit closing_tile_gone();
    if (closed_seq < 0)
      return 1'b1;
    if (tile_aborted[order[closed_seq]])
      return seq_abort_cleared[closed_seq] || seq_abandoned[closed_seq];
    return seq_abandoned[closed_seq] || seq_received[closed_seq] >= tile_voxels[order[closed_seq]];
  endfunction

  task automatic stream_engine();
    int index;
    forever begin
      @(posedge core_clk);
      core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
      if (core_reset_edges >= 2)
        reset_acted = 1'b1;

      // Edges since the first one that sampled a point offered to a closed port
      if (core_rst_n !== 1'b1 || core_reset_edges != 0)
        offered_edges = 0;
      else if (port_closed && (offered_edges > 0 || (s_axis_pts_tvalid && closing_tile_gone())))
        offered_edges++;
      #(core_period * 0.1);

      // Next point, with optional gaps between beats
      if (!s_axis_pts_tvalid || sampled_ready) begin
        if (s_axis_pts_tvalid && sampled_ready) begin
          drive_beat++;
          if (drive_beat == tile_beats[order[drive_seq]]) begin
            drive_seq++;
            drive_beat = 0;
          end
          if (source_gap_percent() > 0 && random_percent(source_gap_percent()))
            gap_left = random_range(1, 4);
        end
        if (gap_left > 0) begin
          gap_left--;
          s_axis_pts_tvalid = 1'b0;
        end else if (drive_seq < released) begin
          index = tile_point_base[order[drive_seq]] + drive_beat;
          if (drive_beat == 0 && seq_offer_edge[drive_seq] < 0)
            seq_offer_edge[drive_seq] = core_edge_count;
          s_axis_pts_tvalid = 1'b1;
          s_axis_pts_tdata = point_memory[index][63:0];
          s_axis_pts_tlast = point_memory[index][64];
        end else begin
          s_axis_pts_tvalid = 1'b0;
        end
      end

      m_axis_vox_tready = timed_ready() || (!hold_output && !(stall_percent > 0 && random_percent(stall_percent)));

      // Sample just before the next edge
      #(core_period * 0.8);
      sampled_ready = s_axis_pts_tready;
      sampled_valid = m_axis_vox_tvalid;
      if (!engine_on)
        continue;
      if (!core_rst_n)
        run_allowed = 1'b0;

      if (core_rst_n === 1'b1 && core_reset_edges == 0 && $isunknown({s_axis_pts_tready, m_axis_vox_tvalid}))
        fail("tready or m_axis_vox_tvalid unknown");
      if (core_reset_edges >= 2 && s_axis_pts_tready !== 1'b0)
        fail("s_axis_pts_tready high while the core is in reset");
      if (core_reset_edges >= 2 && m_axis_vox_tvalid !== 1'b0)
        fail("m_axis_vox_tvalid high while the core is in reset");
      if (core_reset_edges == 2)
        abandon_in_flight();
      if (!run_allowed && core_rst_n === 1'b1 && s_axis_pts_tready === 1'b1)
        fail("s_axis_pts_tready high while CTRL.RUN is 0");
      for (int p = 0; p < drive_seq && p < MAX_SEQ; p++)
        if (seq_abort_seen[p] && !seq_abort_cleared[p] && s_axis_pts_tready === 1'b1)
          fail($sformatf("s_axis_pts_tready high while STATUS.ABORT of tile %0d is set", p));

      // After TLAST or a reset, tready waits for the drain and then rises at the earliest
      // at the fourth edge after the first edge that samples tvalid high. An idle engine
      // with FLUSH set may raise it before a point is offered, to drop the next tile.
      if (reset_acted && core_rst_n === 1'b1 && core_reset_edges == 0 && port_closed
          && s_axis_pts_tready === 1'b1 && offered_edges < 5) begin
        if (closed_seq >= 0 && !closing_tile_gone())
          fail($sformatf("s_axis_pts_tready high after the TLAST of tile %0d, before its drain ended", closed_seq));
        else if (offered_edges == 0 && !(drive_seq < order.size() && seq_cut[drive_seq]))
          fail("s_axis_pts_tready high in idle with no point offered");
        else if (offered_edges > 0)
          fail($sformatf("s_axis_pts_tready high %0d edges after a point was first offered to the idle engine",
                         offered_edges - 1));
      end

      // No beat offered: TLAST low
      if (reset_acted && core_rst_n === 1'b1 && core_reset_edges == 0 && m_axis_vox_tvalid === 1'b0
          && m_axis_vox_tlast !== 1'b0)
        fail($sformatf("m_axis_vox_tlast is %b with no beat offered", m_axis_vox_tlast));

      if (timed_seq >= 0) begin
        timed_edge++;
        check_timed_edge();
      end

      // Voxel stream: beat held stable until taken. Before the first reset has reached the
      // ports their values are those of a random start and are not judged.
      if (reset_acted && m_axis_vox_tvalid === 1'b1 && m_axis_vox_tready === 1'b1)
        take_beat();

      // Point stream
      if (reset_acted && s_axis_pts_tvalid && s_axis_pts_tready === 1'b1)
        take_point();
    end
  endtask

  // Voxel beat stability while stalled, away from resets
  logic held_valid = 1'b0;
  logic [152:0] held_beat;
  always @(posedge core_clk) begin
    #(core_period * 0.9);
    if (engine_on && core_rst_n && core_reset_edges == 0) begin
      if (held_valid && m_axis_vox_tvalid !== 1'b1)
        fail("m_axis_vox_tvalid dropped before its beat was taken");
      else if (held_valid && {m_axis_vox_tlast, m_axis_vox_tuser, m_axis_vox_tdata} !== held_beat)
        fail("voxel beat changed while stalled");
    end
    held_valid = m_axis_vox_tvalid === 1'b1 && m_axis_vox_tready !== 1'b1 && core_rst_n === 1'b1;
    held_beat = {m_axis_vox_tlast, m_axis_vox_tuser, m_axis_vox_tdata};
  end

  // ---------------------------------------------------------------------------
  // AHB master. Tasks start and end 0.25 ns after an hclk edge; transfers are pipelined.

  function automatic void transfer_set(int i, bit write, logic [15:0] addr, logic [31:0] wdata);
    transfer_write[i] = write;
    transfer_addr[i] = addr;
    transfer_wdata[i] = wdata;
    transfer_size[i] = WORD;
    transfer_trans[i] = NONSEQ;
    transfer_done[i] = 1'b0;
    transfer_error[i] = 1'b0;
    transfer_rdata[i] = 'x;
    transfer_gap[i] = 0;
  endfunction

  // Bus noise while no transfer is addressed: anything AMBA allows with htrans IDLE or hsel low
  function automatic void drive_idle();
    logic [31:0] noise;
    noise = bus_random();
    ahb_hsel = noise[0];
    ahb_htrans = noise[0] ? IDLE : noise[2:1];
    ahb_hwrite = noise[3];
    ahb_hsize = 3'(noise[5:4] % 3);
    ahb_hburst = noise[8:6];
    ahb_hprot = noise[12:9];
    ahb_haddr = noise[31:16];
  endfunction

  // ---------------------------------------------------------------------------
  // Bus handshake timing: the hclk edge at which each register or weight access completes,
  // predicted from the recorded edges of both clocks

  // Previous register or weight access: 0 none, 1 OKAY away from resets, 2 anything else
  int bus_previous_kind = 0;
  int bus_previous_end_edge = 0;
  real bus_previous_end_time = -1.0e9;
  real core_reset_change = 0.0;
  real hresetn_change = 0.0;
  int bus_checked_registers = 0;
  int bus_checked_weights = 0;
  int bus_delayed = 0;
  int bus_left_error = 0;
  int bus_left_reset = 0;
  int bus_left_previous = 0;
  int bus_in_window = 0;

  // Outcome of the last judged access: the earliest and latest core edge that can have
  // acknowledged it
  bit bus_last_checked = 1'b0;
  bit bus_last_delayed = 1'b0;
  int bus_last_acknowledge = -1;
  int bus_last_acknowledge_last = -1;

  always @(core_rst_n)
    core_reset_change = $realtime;

  always @(hresetn)
    hresetn_change = $realtime;

  function automatic bit bus_mapped(logic [15:0] addr);
    return addr < 16'h001C || (addr >= ORIGIN_X && addr < 16'h0044) || (addr >= WEIGHT_BASE && addr < 16'h9000);
  endfunction

  // Time of edge n of hclk or core_clk
  function automatic real edge_time(bit bus_clock, int n);
    if (bus_clock)
      return HCLK_START + real'(n) * HCLK_PERIOD;
    return core_edge_time(real'(n));
  endfunction

  // First edge after time t
  function automatic int edge_after(bit bus_clock, real t);
    int n;
    if (bus_clock)
      n = int'($floor((t - HCLK_START) / HCLK_PERIOD));
    else
      n = int'($floor(t * 1000.0 / core_period_ps));
    if (n < 0)
      n = 0;
    while (n > 0 && edge_time(bus_clock, n - 1) > t)
      n--;
    while (edge_time(bus_clock, n) <= t)
      n++;
    return n;
  endfunction

  // Edges that can take a change made at time t: the first edge after t, and where an edge
  // lies in the crossing window of t, also the edge on the other side of t
  function automatic void capture_edges(bit bus_clock, real t, output int first, output int last);
    int n;
    n = edge_after(bus_clock, t);
    first = n;
    last = n;
    if (edge_time(bus_clock, n) - t < CROSSING_WINDOW[bus_clock][0])
      last = n + 1;
    if (n > 0 && t - edge_time(bus_clock, n - 1) < CROSSING_WINDOW[bus_clock][1])
      first = n - 1;
  endfunction

  function automatic void bus_forget(real end_time);
    bus_previous_kind = 2;
    bus_previous_end_time = end_time;
  endfunction

  function automatic void judge_bus_access(int i);
    bit weight;
    bit delayed;
    real start;
    int request [2];
    int capture [2];
    int previous_low [2];
    int acknowledge [2];
    int predicted [2];
    int other;
    int previous_kind;
    real previous_end_time;
    string kind;
    bus_last_checked = 1'b0;
    bus_last_acknowledge = -1;
    bus_last_acknowledge_last = -1;
    if (!bus_mapped(transfer_addr[i]))
      return;
    weight = transfer_addr[i] >= WEIGHT_BASE;
    start = edge_time(1'b1, transfer_start_edge[i]);
    previous_kind = bus_previous_kind;
    previous_end_time = bus_previous_end_time;
    if (transfer_error[i]) begin
      bus_left_error++;
      bus_forget(transfer_end_time[i]);
      return;
    end
    if (core_rst_n !== 1'b1 || hresetn !== 1'b1 || core_reset_change >= start - BUS_MARGIN
        || hresetn_change >= start - BUS_MARGIN) begin
      bus_left_reset++;
      bus_forget(transfer_end_time[i]);
      return;
    end

    // Each step below gives its earliest (index 0) and latest (1) edge. They differ only
    // where a change falls in the crossing window, and the rules are monotonic, so the
    // access may end at any edge between the two ends.

    // Rules 1 and 4: the request waits until the bridge sees the previous acknowledge low
    delayed = 1'b0;
    request = '{transfer_start_edge[i] + 1, transfer_start_edge[i] + 1};
    if (previous_kind == 1) begin
      capture_edges(1'b0, edge_time(1'b1, bus_previous_end_edge - 1), capture[0], capture[1]);
      capture_edges(1'b1, edge_time(1'b0, capture[0] + 2), previous_low[0], other);
      capture_edges(1'b1, edge_time(1'b0, capture[1] + 2), other, previous_low[1]);
      for (int e = 0; e < 2; e++)
        if (previous_low[e] + 2 > request[e]) begin
          request[e] = previous_low[e] + 2;
          delayed = 1'b1;
        end
    end

    // Rules 2 and 3: the core acknowledges two or twelve core edges after it sees the
    // request, and the access completes three hclk edges after the acknowledge rises
    capture_edges(1'b0, edge_time(1'b1, request[0]), capture[0], other);
    capture_edges(1'b0, edge_time(1'b1, request[1]), other, capture[1]);
    for (int e = 0; e < 2; e++)
      acknowledge[e] = capture[e] + (weight ? 12 : 2);
    capture_edges(1'b1, edge_time(1'b0, acknowledge[0]), predicted[0], other);
    capture_edges(1'b1, edge_time(1'b0, acknowledge[1]), other, predicted[1]);
    for (int e = 0; e < 2; e++)
      predicted[e] += 3;
    bus_last_acknowledge = acknowledge[0];
    bus_last_acknowledge_last = acknowledge[1];
    bus_last_delayed = delayed;

    bus_previous_kind = 1;
    bus_previous_end_edge = transfer_end_edge[i];
    bus_previous_end_time = transfer_end_time[i];
    if (previous_kind == 2 && previous_end_time >= start - BUS_MARGIN) begin
      bus_left_previous++;
      return;
    end
    bus_last_checked = 1'b1;
    if (weight)
      bus_checked_weights++;
    else
      bus_checked_registers++;
    if (delayed)
      bus_delayed++;
    if (predicted[0] != predicted[1])
      bus_in_window++;
    if (transfer_end_edge[i] < predicted[0] || transfer_end_edge[i] > predicted[1]) begin
      kind = weight ? "weight" : "register";
      if (transfer_write[i])
        kind = {kind, " write"};
      else
        kind = {kind, " read"};
      if (predicted[0] == predicted[1])
        fail($sformatf("%s of %04h completed at hclk edge %0d, expected %0d: %0d wait states, expected %0d%s", kind,
                       transfer_addr[i], transfer_end_edge[i], predicted[0], transfer_end_edge[i] - transfer_start_edge[i] - 1,
                       predicted[0] - transfer_start_edge[i] - 1, delayed ? ", request held for the previous acknowledge" : ""));
      else
        fail($sformatf("%s of %04h completed at hclk edge %0d, expected %0d or %0d with an edge in the crossing window: %0d wait states, expected %0d or %0d%s",
                       kind, transfer_addr[i], transfer_end_edge[i], predicted[0], predicted[1],
                       transfer_end_edge[i] - transfer_start_edge[i] - 1, predicted[0] - transfer_start_edge[i] - 1,
                       predicted[1] - transfer_start_edge[i] - 1, delayed ? ", request held for the previous acknowledge" : ""));
    end
  endfunction

  function automatic void bus_summary();
    note($sformatf("bus handshake: %0d register and %0d weight accesses checked (%0d held for the previous acknowledge, %0d with an edge in the crossing window), left out %0d ERROR, %0d near a reset, %0d after an ERROR or cut access",
                   bus_checked_registers, bus_checked_weights, bus_delayed, bus_in_window, bus_left_error, bus_left_reset,
                   bus_left_previous));
    if (bus_checked_registers == 0)
      fail("bus handshake: no register access could be checked");
  endfunction

  // Tests post a transfer list and wait; one server process keeps the simulator's code small
  int ahb_request_count = 0;
  bit ahb_request_immediate = 1'b0;
  bit ahb_request = 1'b0;

  task automatic ahb_run(int count, bit immediate);
    ahb_request_count = count;
    ahb_request_immediate = immediate;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_server();
    forever begin
      if (ahb_request) begin
        ahb_execute(ahb_request_count, ahb_request_immediate);
        ahb_request = 1'b0;
      end else begin
        drive_idle();
        ahb_hwdata = bus_random();
        @(posedge hclk or posedge ahb_request);
        if (!ahb_request)
          #(HCLK_DRIVE);
      end
    end
  endtask

  task automatic ahb_execute(int count, bit immediate);
    int address_index;
    int data_index;
    int wait_cycles;
    int gap_left;
    bit ready;
    if (ahb_busy)
      fail("two AHB sequences at once");
    ahb_busy = 1'b1;
    ahb_cut = 1'b0;
    if (!immediate)
      hsync();
    address_index = 0;
    data_index = -1;
    wait_cycles = 0;
    gap_left = immediate ? 0 : transfer_gap[0];
    forever begin
      // Address phase: BUSY ahead of a SEQ beat, IDLE noise ahead of any other transfer
      if (address_index < count && gap_left > 0 && transfer_trans[address_index] == SEQ) begin
        ahb_hsel = 1'b1;
        ahb_htrans = BUSY_TRANS;
        ahb_haddr = transfer_addr[address_index];
        ahb_hwrite = transfer_write[address_index];
        ahb_hsize = transfer_size[address_index];
        ahb_hburst = 3'b001;
      end else if (address_index < count && gap_left == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = transfer_trans[address_index];
        ahb_haddr = transfer_addr[address_index];
        ahb_hwrite = transfer_write[address_index];
        ahb_hsize = transfer_size[address_index];
        ahb_hburst = (count > 1 && transfer_trans[count - 1] == SEQ) ? 3'b001 : 3'b000;
        ahb_hprot = 4'(bus_random());
      end else begin
        drive_idle();
      end

      // Write data only where a write's data phase needs it
      if (data_index >= 0 && transfer_write[data_index])
        ahb_hwdata = transfer_wdata[data_index];
      else
        ahb_hwdata = bus_random();

      #(HCLK_SAMPLE - HCLK_DRIVE);
      if (!hresetn) begin
        if (data_index >= 0 && bus_mapped(transfer_addr[data_index]))
          bus_forget($realtime);
        ahb_cut = 1'b1;
        @(posedge hclk);
        #(HCLK_DRIVE);
        break;
      end
      ready = ahb_hreadyout === 1'b1;
      if (ready) begin
        if (data_index >= 0) begin
          transfer_rdata[data_index] = ahb_hrdata;
          transfer_error[data_index] = ahb_hresp === 1'b1;
          transfer_done[data_index] = 1'b1;
          transfer_end_time[data_index] = hclk_edge_time + HCLK_PERIOD;
          transfer_end_edge[data_index] = hclk_edge_count;
          if (!transfer_write[data_index] && !transfer_error[data_index] && $isunknown(ahb_hrdata))
            fail($sformatf("read of %04h returned unknown data", transfer_addr[data_index]));
          judge_bus_access(data_index);
        end
        if (address_index < count && gap_left > 0) begin
          gap_left--;
          data_index = -1;
        end else if (address_index < count) begin
          transfer_start_time[address_index] = hclk_edge_time + HCLK_PERIOD;
          transfer_start_edge[address_index] = hclk_edge_count;
          data_index = address_index;
          address_index++;
          gap_left = address_index < count ? transfer_gap[address_index] : 0;
        end else begin
          data_index = -1;
        end
      end
      @(posedge hclk);
      #(HCLK_DRIVE);
      if (data_index < 0 && address_index >= count)
        break;
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("AHB transfer to %04h never completed", transfer_addr[data_index < 0 ? 0 : data_index]));
        finish_run();
      end
    end
    drive_idle();
    ahb_busy = 1'b0;
  endtask

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    transfer_set(0, write, addr, wdata);
    ahb_run(1, 1'b0);
    rdata = transfer_rdata[0];
    error = transfer_error[0] || !transfer_done[0];
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, addr, data, rdata, error);
    if (error)
      fail($sformatf("write of %08h to %04h: ERROR response", data, addr));
  endtask

  // Bits that a read may return as 1; reserved bits and unmapped addresses read 0
  function automatic logic [31:0] defined_bits(logic [15:0] addr);
    if (addr >= WEIGHT_BASE && addr < 16'h9000)
      return 32'hFFFF_FFFF;
    if (addr >= ORIGIN_X && addr <= OUT_CFG)
      return CONFIG_MASK[(addr - ORIGIN_X) >> 2];
    case ({addr[15:2], 2'b00})
      ID: return 32'hFFFF_FFFF;
      CTRL: return 32'h3;
      STATUS: return 32'hFF;
      INT_ENABLE: return 32'h7;
      TILE_COUNT: return 32'hFFFF_FFFF;
      LAST_VOXELS: return 32'h7FF;
      CLAMPED_POINTS: return 32'hFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit error;
    reg_access(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of %04h: ERROR response", addr));
    else if ((data & ~defined_bits(addr)) !== 32'h0)
      fail($sformatf("read of %04h: %08h has reserved bits set", addr, data));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    reg_access(write, addr, wdata, rdata, error);
    if (!error)
      fail($sformatf("%s of %04h: OKAY where ERROR was expected", write ? "write" : "read", addr));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
    if (int'(status[6:4]) > PHASE_CLEAR)
      fail($sformatf("STATUS.PHASE is %0d", status[6:4]));
  endtask

  // Poll STATUS until (STATUS & mask) == value. ERROR responses count as not yet (core in reset).
  task automatic do_wait_status(logic [31:0] mask, logic [31:0] value, int gap_cycles, int limit, output logic [31:0] status);
    bit error;
    for (int i = 0; i < limit; i++) begin
      reg_access(1'b0, STATUS, '0, status, error);
      if (!error && (status & mask) == value)
        return;
      if (gap_cycles > 0)
        core_cycles(gap_cycles);
    end
    fail($sformatf("STATUS never matched %08h under mask %08h (last %08h)", value, mask, status));
    finish_run();
  endtask

  task automatic do_wait_phase(int phase, output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int i = 0; i < 20000; i++) begin
      read_status(status);
      if (int'(status[6:4]) == phase) begin
        reached = 1'b1;
        return;
      end
    end
    fail($sformatf("STATUS.PHASE never reached %0d", phase));
  endtask

  task automatic do_wait_idle();
    logic [31:0] status;
    do_wait_status(BUSY | PHASE, '0, 4, 5000, status);
  endtask

  task automatic wait_irq(logic level, int limit);
    for (int i = 0; i < limit; i++) begin
      if (irq === level)
        return;
      hclk_cycles(1);
    end
    fail($sformatf("irq did not go to %b", level));
  endtask

  // ---------------------------------------------------------------------------
  // Firmware

  task automatic do_program_config(int t);
    bit changed;
    changed = 1'b0;
    for (int i = 0; i < 8; i++)
      if ((tile_config(t, i) & CONFIG_MASK[i]) !== (committed[i] & CONFIG_MASK[i]))
        changed = 1'b1;
    if (!changed)
      return;
    for (int i = 0; i < 8; i++)
      if ((tile_config(t, i) & CONFIG_MASK[i]) !== (staging[i] & CONFIG_MASK[i])) begin
        reg_write(ORIGIN_X + 16'(4 * i), tile_config(t, i));
        staging[i] = tile_config(t, i);
      end
    reg_write(COMMIT, 32'h1);
    committed = staging;
  endtask

  task automatic load_weight_set(int set);
    for (int m = 0; m < 2; m++)
      for (int r = 8 * set; r < 8 * set + 8; r++)
        for (int w = 0; w < 8; w++)
          reg_write(weight_address(m * 512 + r * 8 + w), weight_memory[m * 512 + r * 8 + w]);
  endtask

  // Word w of row r of memory m is weight word m*512 + r*8 + w, at 0x8000 + 4 times that
  function automatic logic [15:0] weight_address(int word);
    return WEIGHT_BASE + 16'(4 * word);
  endfunction

  task automatic do_load_weights_for_run(int first = 0);
    bit loaded [8];
    for (int i = 0; i < 8; i++)
      loaded[i] = 1'b0;
    for (int t = first; t < tile_total; t++)
      if (!loaded[tile_weight_set(t)]) begin
        loaded[tile_weight_set(t)] = 1'b1;
        load_weight_set(tile_weight_set(t));
      end
  endtask

  // tready may rise once the write of RUN has started, and must be low once a clear of RUN has ended
  task automatic set_run(logic [31:0] value);
    if (value[0])
      run_allowed = 1'b1;
    reg_write(CTRL, value);
    if (!value[0])
      run_allowed = 1'b0;
  endtask

  // After a core reset every core register is back at its reset value
  function automatic void forget_core_state();
    for (int i = 0; i < 8; i++) begin
      staging[i] = '0;
      committed[i] = '0;
    end
    int_enable = '0;
    last_completed_voxels = 0;
    last_completed_clamped = 0;
    status_clamped = 1'b0;
  endfunction

  task automatic do_check_reset_values();
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(CTRL, 32'h3, 32'h0);
    reg_expect(STATUS, 32'hFF, 32'h0);
    reg_expect(INT_ENABLE, 32'h7, 32'h0);
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'h0);
    reg_expect(LAST_VOXELS, 32'h7FF, 32'h0);
    reg_expect(CLAMPED_POINTS, 32'hFFF, 32'h0);
    for (int i = 0; i < 8; i++)
      reg_expect(ORIGIN_X + 16'(4 * i), CONFIG_MASK[i], 32'h0);
    reg_expect(COMMIT, 32'hFFFF_FFFF, 32'h0);
  endtask

  // Release tile s to the source once its configuration is committed
  task automatic release_seq(int s);
    program_config(order[s]);
    if (released < s + 1)
      released = s + 1;
  endtask

  task automatic wait_started(int s);
    for (int i = 0; i < 150000 && !seq_started[s] && !seq_cut[s]; i++)
      core_cycles(1);
    if (!seq_started[s] && !seq_cut[s]) begin
      fail($sformatf("tile %0d never started", s));
      finish_run();
    end
  endtask

  task automatic wait_ended(int s);
    for (int i = 0; i < 150000 && !seq_ended[s]; i++)
      core_cycles(1);
    if (!seq_ended[s]) begin
      fail($sformatf("tile %0d: TLAST never accepted (%0d of %0d points)", s, seq_accepted[s], tile_beats[order[s]]));
      finish_run();
    end
  endtask

  // A register write, and the earliest and latest core edge that can have acknowledged it,
  // -1 where the access could not be judged. Up to two idle hclk cycles go first, so that
  // the acknowledge falls at every phase that the clocks allow.
  task automatic write_at(logic [15:0] addr, logic [31:0] data, output int first, output int last);
    transfer_set(0, 1'b1, addr, data);
    transfer_gap[0] = int'(bus_random() % 3);
    ahb_run(1, 1'b0);
    if (transfer_error[0] || !transfer_done[0])
      fail($sformatf("write of %08h to %04h: ERROR response", data, addr));
    first = bus_last_checked ? bus_last_acknowledge : -1;
    last = bus_last_checked ? bus_last_acknowledge_last : -1;
  endtask

  // The core edge that loads LAST_VOXELS, CLAMPED_POINTS and STATUS.DONE for tile s where
  // the ports fix it (timed tiles of all four banks with 8 points or more), else -1
  function automatic int loading_edge(int s);
    int t;
    t = order[s];
    if (tile_timed_beats[t] != 4 * tile_beats[t] || tile_beats[t] < 8 || timed_banks(t) != 4'hF
        || seq_tlast_edge[s] < 0)
      return -1;
    return seq_tlast_edge[s] + int'(edge_memory[tile_edge_base[t] + tile_timed_beats[t] - 1][23:0])
           + LOAD_AFTER_LAST_BEAT;
  endfunction

  // The level of irq at time t, from its recorded changes
  function automatic logic irq_at(real t);
    logic level;
    level = irq;
    for (int c = irq_changes - 1; c >= 0 && c > irq_changes - IRQ_HISTORY; c--) begin
      if (irq_change_time[c % IRQ_HISTORY] <= t)
        break;
      level = ~level;
    end
    return level;
  endfunction

  // Firmware's end-of-tile work: status, counters, interrupt, then W1C
  task automatic do_finish_tile(int s, int abort_hold_cycles = 64);
    int t;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] voxels;
    logic [31:0] clamped;
    int started_before;
    bit next_ended;
    int load_edge;
    int first;
    int last;
    int changes;
    bit clamped_after;
    bit rises;
    bit falls;
    t = order[s];
    wait_ended(s);

    if (tile_aborted[t]) begin
      if (int_enable[0])
        wait_irq(1'b1, 40000);
      do_wait_status(ABORT, ABORT, 16, 4000, status);
      seq_abort_seen[s] = 1'b1;
      if (status[2] || status[0] || int'(status[6:4]) != PHASE_IDLE)
        fail($sformatf("tile %0d aborted: STATUS %08h, expected idle with DONE and BUSY clear", s, status));
      if (status[7] !== status_clamped)
        fail($sformatf("tile %0d aborted: STATUS.CLAMPED %b, expected %b as before the tile", s, status[7], status_clamped));
      reg_read(TILE_COUNT, count);
      if (count !== 32'(tiles_started))
        fail($sformatf("tile %0d aborted: TILE_COUNT %0d, expected %0d", s, count, tiles_started));
      reg_expect(LAST_VOXELS, 32'h7FF, 32'(last_completed_voxels));
      reg_expect(CLAMPED_POINTS, 32'hFFF, 32'(last_completed_clamped));
      if (int_enable[0] && irq !== 1'b1)
        fail("irq low while STATUS.ABORT is set and enabled");

      // CLAMPED alone, which must leave ABORT
      if (firmware_clears_clamped) begin
        reg_write(STATUS, CLAMPED);
        status_clamped = 1'b0;
        read_status(status);
        if (status[7] || !status[1])
          fail($sformatf("tile %0d aborted: STATUS %08h after writing CLAMPED alone, expected ABORT kept", s, status));
      end

      // Source keeps the next tile waiting; nothing may be taken until ABORT is cleared
      core_cycles(abort_hold_cycles);
      seq_abort_cleared[s] = 1'b1;
      falls = int_enable[0] && !(status_clamped && int_enable[2]);
      changes = irq_changes;
      write_at(STATUS, ABORT, first, last);
      if (falls && first >= 0)
        irq_follows(1'b0, first, last, changes, IRQ_ABORT_CLEAR, "the clear of STATUS.ABORT");
      else if (falls)
        wait_irq(1'b0, 8);
      note($sformatf("tile %0d (case tile %0d) aborted as expected, TILE_COUNT %0d", s, t, count));
      return;
    end

    for (int i = 0; i < 100000 && !seq_abandoned[s] && seq_received[s] < tile_voxels[t]; i++)
      core_cycles(1);
    if (seq_received[s] < tile_voxels[t])
      fail($sformatf("tile %0d: only %0d of %0d voxels after 100,000 cycles", s, seq_received[s], tile_voxels[t]));

    // STATUS.CLAMPED sticks from the first completed tile with clamped points, unless a
    // test cleared it behind this tile's set
    clamped_after = seq_clamped_after[s] >= 0 ? seq_clamped_after[s] != 0 : status_clamped || tile_clamped[t] > 0;
    rises = int_enable[1] || (int_enable[2] && clamped_after);
    load_edge = loading_edge(s);
    if (rises && load_edge >= 0 && irq_at(edge_time(1'b0, load_edge)) === 1'b0)
      irq_follows(1'b1, load_edge, load_edge, -1, int_enable[1] ? IRQ_DONE_SET : IRQ_CLAMPED_SET,
                  int_enable[1] ? "the set of STATUS.DONE" : "the set of STATUS.CLAMPED");
    else if (rises)
      wait_irq(1'b1, 2000);
    do_wait_status(DONE, DONE, 0, 4000, status);
    check_complete(s);
    if (status[1])
      fail($sformatf("tile %0d: STATUS.ABORT set (%08h)", s, status));

    // A following tile may finish and overwrite these; check only while it can't have
    started_before = tiles_started;
    reg_read(TILE_COUNT, count);
    reg_read(LAST_VOXELS, voxels);
    reg_read(CLAMPED_POINTS, clamped);
    next_ended = s + 1 < order.size() && seq_ended[s + 1];
    if (released <= s + 1 && count !== 32'(started_before))
      fail($sformatf("tile %0d: TILE_COUNT %0d, expected %0d", s, count, started_before));
    else if (count < 32'(started_before) || count > 32'(tiles_started + 1))
      fail($sformatf("tile %0d: TILE_COUNT %0d, expected %0d", s, count, started_before));
    if (!next_ended) begin
      if (status[3] !== tile_saturated[t])
        fail($sformatf("tile %0d: STATUS.SATURATED %b, expected %b", s, status[3], tile_saturated[t]));
      if (voxels[10:0] !== 11'(tile_voxels[t]))
        fail($sformatf("tile %0d: LAST_VOXELS %0d, expected %0d", s, voxels[10:0], tile_voxels[t]));
      if (clamped[11:0] !== 12'(tile_clamped[t]))
        fail($sformatf("tile %0d (case tile %0d): CLAMPED_POINTS %0d, expected %0d", s, t, clamped[11:0],
                       tile_clamped[t]));
      if (status[7] !== clamped_after)
        fail($sformatf("tile %0d (case tile %0d, %0d clamped points): STATUS.CLAMPED %b, expected %b", s, t,
                       tile_clamped[t], status[7], clamped_after));
    end
    status_clamped = clamped_after;
    if (int_enable[1] && irq !== 1'b1)
      fail("irq low while STATUS.DONE is set and enabled");
    if (int_enable[2] && status_clamped && irq !== 1'b1)
      fail("irq low while STATUS.CLAMPED is set and enabled");

    // CLAMPED alone first, which must leave DONE and SATURATED
    if (firmware_clears_clamped) begin
      falls = int_enable[2] && status_clamped && !int_enable[1];
      changes = irq_changes;
      write_at(STATUS, CLAMPED, first, last);
      status_clamped = 1'b0;
      if (falls && first >= 0)
        irq_follows(1'b0, first, last, changes, IRQ_CLAMPED_CLEAR, "the clear of STATUS.CLAMPED");
      read_status(status);
      if (status[7] || !status[2] || status[3] !== tile_saturated[t])
        fail($sformatf("tile %0d: STATUS %08h after writing CLAMPED alone, expected DONE kept, SATURATED %b", s, status,
                       tile_saturated[t]));
      if (int_enable[2] && !int_enable[1])
        wait_irq(1'b0, 8);
    end
    falls = int_enable[1] && !next_ended && !(status_clamped && int_enable[2]);
    changes = irq_changes;
    write_at(STATUS, DONE | SATURATED, first, last);
    if (falls && first >= 0)
      irq_follows(1'b0, first, last, changes, IRQ_DONE_CLEAR, "the clear of STATUS.DONE");
    else if (falls)
      wait_irq(1'b0, 8);
    if (int_enable[2] && status_clamped && irq !== 1'b1)
      fail("irq low after clearing DONE while STATUS.CLAMPED is set and enabled");
    last_completed_voxels = tile_voxels[t];
    last_completed_clamped = tile_clamped[t];
    note($sformatf("tile %0d (case tile %0d) done: %0d voxels, %0d points", s, t, seq_received[s], tile_beats[t]));
  endtask

  // Serial: each tile is released once the previous one is checked.
  // Streamed: the next tile waits at the source while the current one runs.
  task automatic run_sequence(int first, int last, bit serial);
    for (int s = first; s <= last; s++) begin
      if (!serial && s > first)
        wait_started(s - 1);
      release_seq(s);
      if (serial)
        finish_tile(s);
      else if (s > first)
        finish_tile(s - 1);
    end
    if (!serial)
      finish_tile(last);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic do_power_up(int core_length, int hclk_length, logic [31:0] enables);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        hclk_cycles(hclk_length);
        hresetn = 1'b1;
      end
      begin
        repeat (core_length) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
      end
    join
    forget_core_state();
    do_wait_idle();
    do_check_reset_values();
    do_load_weights_for_run();
    if (enables != 0) begin
      reg_write(INT_ENABLE, enables);
      int_enable = enables;
    end
    set_run(RUN);
  endtask

  // Core reset with its falling edge at a fraction of the core cycle
  task automatic core_reset(int length, real fraction);
    @(posedge core_clk);
    #(core_period * fraction);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    run_allowed = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic ahb_reset(int length);
    hresetn = 1'b0;
    hclk_cycles(length);
    hresetn = 1'b1;
  endtask

  // Back to work after a core reset: clear, configuration, RUN, and FLUSH if a tile was cut
  task automatic do_recover_core(bit reload_weights);
    bit flush;
    logic [31:0] control;
    logic [31:0] data;
    bit waiting;
    forget_core_state();
    do_wait_idle();
    do_check_reset_values();
    if (reload_weights)
      do_load_weights_for_run();

    // The weight memory keeps its contents through every reset
    if (order.size() > 0) begin
      reg_read(weight_address(64 * tile_weight_set(order[0]) + 9), data);
      if (data !== weight_memory[64 * tile_weight_set(order[0]) + 9])
        fail($sformatf("weight word changed by the core reset: %08h", data));
    end
    flush = 1'b0;
    for (int s = 0; s < order.size(); s++)
      if (seq_cut[s] && !seq_ended[s])
        flush = 1'b1;
    waiting = 1'b0;
    for (int s = 0; s < released && s < order.size(); s++)
      if (!seq_ended[s] && !seq_cut[s]) begin
        do_program_config(order[s]);
        waiting = 1'b1;
        break;
      end
    set_run(flush ? (RUN | FLUSH) : RUN);
    if (flush) begin
      for (int i = 0; i < 1000; i++) begin
        reg_read(CTRL, control);
        if (!control[1])
          break;
        core_cycles(16);
      end
      if (control[1] || !control[0])
        fail($sformatf("CTRL reads %08h after the flush, expected RUN only", control));
      if (!waiting)
        reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'h0);
      reg_expect(CLAMPED_POINTS, 32'hFFF, 32'(last_completed_clamped));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Firmware server: the long firmware tasks run in one process, the tests call them

  typedef enum int {
    FIRMWARE_FINISH,
    FIRMWARE_PROGRAM,
    FIRMWARE_RECOVER,
    FIRMWARE_POWER_UP,
    FIRMWARE_WAIT_PHASE,
    FIRMWARE_WAIT_IDLE,
    FIRMWARE_CHECK_RESET,
    FIRMWARE_LOAD_WEIGHTS
  } firmware_command_t;

  firmware_command_t firmware_command;
  int firmware_argument [3];
  bit firmware_request = 1'b0;
  bit firmware_result;

  task automatic firmware_server();
    forever begin
      wait (firmware_request);
      case (firmware_command)
        FIRMWARE_FINISH: do_finish_tile(firmware_argument[0], firmware_argument[1]);
        FIRMWARE_PROGRAM: do_program_config(firmware_argument[0]);
        FIRMWARE_RECOVER: do_recover_core(firmware_argument[0] != 0);
        FIRMWARE_POWER_UP: do_power_up(firmware_argument[0], firmware_argument[1], 32'(firmware_argument[2]));
        FIRMWARE_WAIT_PHASE: do_wait_phase(firmware_argument[0], firmware_result);
        FIRMWARE_WAIT_IDLE: do_wait_idle();
        FIRMWARE_CHECK_RESET: do_check_reset_values();
        FIRMWARE_LOAD_WEIGHTS: do_load_weights_for_run(firmware_argument[0]);
        default: fail("unknown firmware command");
      endcase
      firmware_request = 1'b0;
    end
  endtask

  task automatic firmware(firmware_command_t command, int first = 0, int second = 0, int third = 0);
    firmware_command = command;
    firmware_argument[0] = first;
    firmware_argument[1] = second;
    firmware_argument[2] = third;
    firmware_request = 1'b1;
    wait (!firmware_request);
  endtask

  task automatic finish_tile(int s, int abort_hold_cycles = 64);
    firmware(FIRMWARE_FINISH, s, abort_hold_cycles);
  endtask

  task automatic program_config(int t);
    firmware(FIRMWARE_PROGRAM, t);
  endtask

  task automatic recover_core(bit reload_weights);
    firmware(FIRMWARE_RECOVER, int'(reload_weights));
  endtask

  task automatic power_up(int core_length, int hclk_length, logic [31:0] enables);
    firmware(FIRMWARE_POWER_UP, core_length, hclk_length, int'(enables));
  endtask

  task automatic wait_phase(int phase, output bit reached);
    firmware(FIRMWARE_WAIT_PHASE, phase);
    reached = firmware_result;
  endtask

  task automatic wait_idle();
    firmware(FIRMWARE_WAIT_IDLE);
  endtask

  task automatic check_reset_values();
    firmware(FIRMWARE_CHECK_RESET);
  endtask

  task automatic load_weights_for_run(int first = 0);
    firmware(FIRMWARE_LOAD_WEIGHTS, first);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_stream(bit serial, int repeats);
    int flushed;
    int s;
    for (int r = 0; r < repeats; r++)
      for (int t = 0; t < tile_total; t++)
        void'(add_seq(t));
    power_up(40, 4, 32'h3);
    run_sequence(0, order.size() - 1, serial);
    flushed = 0;
    if (!serial) begin
      run_paused_tile(longest_tile(1'b0));
    end else begin
      // The most clamped tile flushed from idle, then played
      flushed = most_clamped_tile();
      run_flushed_tile(flushed);
      s = add_seq(flushed);
      run_sequence(s, s, 1'b1);
      flushed = 1;
    end
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'(order.size() - flushed));
  endtask

  function automatic int most_clamped_tile();
    int best;
    best = 0;
    for (int t = 0; t < tile_total; t++)
      if (!tile_aborted[t] && tile_clamped[t] > tile_clamped[best])
        best = t;
    return best;
  endfunction

  // FLUSH written with RUN while the source waits in front of a whole tile: every point is
  // dropped up to TLAST, and neither count nor TILE_COUNT moves
  task automatic run_flushed_tile(int t);
    int s;
    int started;
    logic [31:0] control;
    logic [31:0] clamped;
    s = add_seq(t);
    seq_cut[s] = 1'b1;
    started = tiles_started;
    if (tile_clamped[t] == last_completed_clamped)
      fail($sformatf("flushed tile %0d has the count of the last completed tile, %0d", t, last_completed_clamped));
    if (status_clamped) begin
      reg_write(STATUS, CLAMPED);
      status_clamped = 1'b0;
    end
    reg_expect(STATUS, CLAMPED, 32'h0);
    set_run(32'h0);
    released = s + 1;
    core_cycles(40);
    set_run(RUN | FLUSH);
    for (int i = 0; i < 1000; i++) begin
      reg_read(CTRL, control);
      if (!control[1])
        break;
      core_cycles(16);
    end
    if (control[1] || !control[0])
      fail($sformatf("CTRL reads %08h after the flush, expected RUN only", control));
    if (!seq_ended[s] || seq_accepted[s] != tile_beats[t])
      fail($sformatf("flush of tile %0d ended after %0d of %0d points", s, seq_accepted[s], tile_beats[t]));
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'(started));
    reg_expect(STATUS, BUSY | DONE | PHASE | CLAMPED, 32'h0);
    reg_expect(LAST_VOXELS, 32'h7FF, 32'(last_completed_voxels));
    reg_read(CLAMPED_POINTS, clamped);
    if (clamped[11:0] !== 12'(last_completed_clamped))
      fail($sformatf("tile %0d (case tile %0d) flushed: CLAMPED_POINTS %0d, expected %0d from the last completed tile",
                     s, t, clamped[11:0], last_completed_clamped));
    else
      note($sformatf("tile %0d (case tile %0d) flushed, CLAMPED_POINTS kept at %0d", s, t, clamped[11:0]));
  endtask

  // CTRL.RUN cleared in pass 1 while the source keeps offering: nothing taken until RUN is
  // set again, then the tile goes on, and every point taken before RUN fell is kept.
  task automatic run_paused_tile(int t);
    int s;
    int taken;
    s = add_seq(t);
    release_seq(s);
    for (int i = 0; i < 100000 && seq_accepted[s] < tile_beats[t] / 3; i++)
      core_cycles(1);
    set_run(32'h0);
    taken = seq_accepted[s];
    reg_expect(STATUS, PHASE, 32'(PHASE_PASS1) << 4);
    core_cycles(150);
    if (seq_accepted[s] != taken || seq_ended[s])
      fail($sformatf("tile %0d: %0d points taken while CTRL.RUN was 0", s, seq_accepted[s] - taken));
    reg_expect(STATUS, PHASE, 32'(PHASE_PASS1) << 4);
    set_run(RUN);
    finish_tile(s);
  endtask

  task automatic test_workload();
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    int points;
    real estimate;
    int channels;
    int longest;
    for (int t = 0; t < tile_total; t++)
      void'(add_seq(t));
    power_up(40, 4, 32'h0);
    run_sequence(0, order.size() - 1, 1'b0);

    load_start = seq_first_time[0];
    load_end = seq_last_out_time[order.size() - 1];
    points = 0;
    longest = 0;
    for (int s = 0; s < order.size(); s++) begin
      points += tile_beats[order[s]];
      if (tile_beats[order[s]] > tile_beats[order[longest]])
        longest = s;
    end

    // Pass 2 dominates TLAST to first voxel, at 32/C cycles a point
    estimate = 32.0 * tile_beats[order[longest]] * core_period / (seq_first_out_time[longest] - seq_tlast_time[longest]);
    channels = channels_option;
    if (channels == 0)
      channels = estimate > 5.66 ? 8 : (estimate > 2.83 ? 4 : 2);
    note($sformatf("channels per cycle estimated from pass 2: %0.2f", estimate));
    $display("FIGURE cycles_per_point %0.3f", (load_end - load_start) / core_period / points);
    $display("FIGURE channels_per_cycle %0d", channels);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);

    // Idle with clocks running
    core_cycles(200);
    idle_start = $realtime;
    core_cycles(4000);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    reg_expect(STATUS, BUSY | PHASE, 32'h0);
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'(order.size()));
  endtask

  task automatic test_overflow();
    for (int t = 0; t < tile_total; t++)
      void'(add_seq(t));
    power_up(40, 4, 32'h1);
    run_sequence(0, order.size() - 1, 1'b0);
  endtask

  // Two aborts in a row with the source streaming: no tile may be lost or merged
  task automatic test_abort_pair();
    int first;
    logic [31:0] status;
    first = -1;
    for (int t = 0; t + 2 < tile_total && first < 0; t++)
      if (tile_aborted[t] && tile_aborted[t + 1] && !tile_aborted[t + 2])
        first = t;
    if (first < 0) begin
      fail("case has no two aborted tiles in a row followed by a normal one");
      finish_run();
    end
    for (int r = 0; r < 2; r++)
      for (int t = first; t < first + 3; t++)
        void'(add_seq(t));
    power_up(40, 4, 32'h0);

    // First round: firmware takes its time before clearing ABORT
    program_config(order[0]);
    released = 3;
    for (int s = 0; s < 3; s++) begin
      wait_started(s);
      if (s < 2)
        program_config(order[s + 1]);
      finish_tile(s, 600);
    end
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'd3);

    // Second round: ABORT cleared at once, the next tile offered during the clear
    int_enable = 32'h1;
    reg_write(INT_ENABLE, int_enable);
    released = 6;
    for (int s = 3; s < 6; s++) begin
      wait_started(s);
      if (s < 5)
        program_config(order[s + 1]);
      finish_tile(s, 0);
    end
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'd6);
    read_status(status);
    if (status[1] || status[0])
      fail($sformatf("STATUS %08h at the end", status));
    clamped_sequence();
  endtask

  // Staging writes and COMMIT in pass 2, weight window refused during a tile
  task automatic test_config();
    logic [31:0] data;
    logic [15:0] weight_addr;
    logic [31:0] weight_word;
    logic [15:0] unmapped [5];
    bit reached;
    unmapped = '{16'h0044, 16'h0100, 16'h7FFC, 16'h9000, 16'hFFFC};
    for (int t = 0; t < tile_total; t++)
      void'(add_seq(t));
    power_up(40, 4, 32'h3);

    // Register map corners, while idle
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(TILE_COUNT, 32'h55);
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'h0);
    reg_write(LAST_VOXELS, 32'h55);
    reg_expect(LAST_VOXELS, 32'h7FF, 32'h0);
    reg_write(CLAMPED_POINTS, 32'h555);
    reg_expect(CLAMPED_POINTS, 32'hFFF, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'hFF, 32'h0);
    reg_expect(COMMIT, 32'hFFFF_FFFF, 32'h0);
    for (int i = 0; i < 5; i++) begin
      reg_write(unmapped[i], 32'hA5A5_5A5A);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0);
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(ORIGIN_X + 16'(4 * i), 32'hFFFF_FFFF);
      reg_expect(ORIGIN_X + 16'(4 * i), CONFIG_MASK[i], 32'hFFFF_FFFF);
      reg_write(ORIGIN_X + 16'(4 * i), 32'(i + 1) * 32'h0101_0101);
      reg_expect(ORIGIN_X + 16'(4 * i), CONFIG_MASK[i], 32'(i + 1) * 32'h0101_0101);
      staging[i] = 32'(i + 1) * 32'h0101_0101;
    end

    // Byte and halfword sizes act on the whole word
    transfer_set(0, 1'b1, ORIGIN_X + 16'd2, 32'h00A5_1234);
    transfer_size[0] = 3'd0;
    ahb_run(1, 1'b0);
    if (transfer_error[0])
      fail("byte write: ERROR response");
    staging[0] = 32'h00A5_1234;
    transfer_set(0, 1'b0, ORIGIN_X + 16'd1, '0);
    transfer_size[0] = 3'd1;
    ahb_run(1, 1'b0);
    if (transfer_error[0] || transfer_rdata[0][15:0] !== 16'h1234)
      fail($sformatf("halfword read of ORIGIN_X: %08h", transfer_rdata[0]));

    // INCR burst, pipelined, SEQ beats taken as single transfers
    for (int i = 0; i < 3; i++) begin
      transfer_set(i, 1'b1, ORIGIN_Y + 16'(4 * i), 32'h0000_7000 + 32'(i));
      transfer_trans[i] = i == 0 ? NONSEQ : SEQ;
    end
    ahb_run(3, 1'b0);
    for (int i = 0; i < 3; i++)
      transfer_set(i, 1'b0, ORIGIN_Y + 16'(4 * i), '0);
    transfer_trans[1] = SEQ;
    transfer_trans[2] = SEQ;
    ahb_run(3, 1'b0);
    for (int i = 0; i < 3; i++) begin
      staging[1 + i] = 32'h0000_7000 + 32'(i);
      if (transfer_error[i] || transfer_rdata[i][15:0] !== 16'h7000 + 16'(i))
        fail($sformatf("burst read %0d: %08h error %b", i, transfer_rdata[i], transfer_error[i]));
    end

    // INCR bursts with BUSY beats, then single transfers with IDLE noise between them
    for (int i = 0; i < 4; i++) begin
      transfer_set(i, 1'b1, ORIGIN_X + 16'(4 * i), 32'h0000_6100 + 32'(i));
      transfer_trans[i] = i == 0 ? NONSEQ : SEQ;
      transfer_gap[i] = i == 0 ? 0 : random_range(1, 3);
    end
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      transfer_set(i, 1'b0, ORIGIN_X + 16'(4 * i), '0);
      transfer_trans[i] = i == 0 ? NONSEQ : SEQ;
      transfer_gap[i] = i == 2 ? 0 : random_range(1, 2);
    end
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      staging[i] = 32'h0000_6100 + 32'(i);
      if (transfer_error[i] || transfer_rdata[i] !== staging[i])
        fail($sformatf("burst with BUSY, read %0d: %08h error %b", i, transfer_rdata[i], transfer_error[i]));
    end
    transfer_set(0, 1'b0, ID, '0);
    transfer_set(1, 1'b0, CLAMPED_POINTS, '0);
    transfer_set(2, 1'b1, 16'h001C, 32'hFFFF_FFFF);
    transfer_set(3, 1'b0, ORIGIN_Z, '0);
    transfer_set(4, 1'b0, 16'h9004, '0);
    transfer_set(5, 1'b0, RECIP_X, '0);
    transfer_set(6, 1'b0, 16'h001C, '0);
    for (int i = 1; i < 7; i++)
      transfer_gap[i] = random_range(0, 2);
    ahb_run(7, 1'b0);
    if (transfer_rdata[0] !== ID_VALUE || transfer_rdata[1] !== 32'h0 || transfer_rdata[3] !== staging[2]
        || transfer_rdata[4] !== 32'h0 || transfer_rdata[5] !== staging[3] || transfer_rdata[6] !== 32'h0)
      fail($sformatf("pipelined reads with IDLE between them: %08h %08h %08h %08h %08h %08h", transfer_rdata[0],
                     transfer_rdata[1], transfer_rdata[3], transfer_rdata[4], transfer_rdata[5], transfer_rdata[6]));
    for (int i = 0; i < 7; i++)
      if (transfer_error[i])
        fail($sformatf("pipelined transfer %0d to %04h: ERROR", i, transfer_addr[i]));

    // Every weight word written and read back
    for (int w = 0; w < 1024; w++)
      reg_write(weight_address(w), weight_memory[w]);
    for (int w = 0; w < 1024; w++) begin
      reg_read(weight_address(w), data);
      if (data !== weight_memory[w]) begin
        fail($sformatf("weight word %0d reads %08h, expected %08h", w, data, weight_memory[w]));
        break;
      end
    end
    weight_back_to_back();

    // Tile 0, with tile 1's set staged and committed in its pass 2
    program_config(order[0]);
    released = 1;
    wait_phase(PHASE_PASS2, reached);
    for (int i = 0; i < 8; i++) begin
      reg_write(ORIGIN_X + 16'(4 * i), tile_config(order[1], i));
      staging[i] = tile_config(order[1], i);
    end
    for (int i = 0; i < 8; i++)
      reg_expect(ORIGIN_X + 16'(4 * i), CONFIG_MASK[i], staging[i]);
    reg_write(COMMIT, 32'h1);
    committed = staging;
    weight_addr = weight_address(tile_weight_set(order[0]) * 64);
    weight_word = weight_memory[tile_weight_set(order[0]) * 64];
    reg_expect_error(1'b1, weight_addr, ~weight_word);
    reg_expect_error(1'b0, weight_addr, '0);
    reg_expect_error(1'b1, weight_address(512 + tile_weight_set(order[1]) * 64 + 1), 32'h0);
    reg_expect(STATUS, PHASE, 32'(PHASE_PASS2) << 4);
    finish_tile(0);
    reg_expect(weight_addr, 32'hFFFF_FFFF, weight_word);
    reg_expect(weight_address(512 + tile_weight_set(order[1]) * 64 + 1), 32'hFFFF_FFFF,
               weight_memory[512 + tile_weight_set(order[1]) * 64 + 1]);

    // Tile 1 runs on what was committed; tile 2's set goes in during its pass 2
    released = 2;
    wait_phase(PHASE_PASS2, reached);
    for (int i = 0; i < 8; i++) begin
      reg_write(ORIGIN_X + 16'(4 * i), tile_config(order[2], i));
      staging[i] = tile_config(order[2], i);
    end
    reg_write(COMMIT, 32'h1);
    committed = staging;
    reg_expect_error(1'b0, weight_address(1023), '0);
    finish_tile(1);
    for (int s = 2; s < order.size(); s++) begin
      release_seq(s);
      finish_tile(s);
    end
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'(order.size()));
  endtask

  // Weight accesses back to back in a weight set that no tile of the case uses: writes then
  // reads, read after write of one word, two words of one row, and alternating rows and macros
  task automatic weight_back_to_back();
    logic [31:0] expected [1024];
    int words [4];
    int set;
    int word;
    bit used [8];
    for (int i = 0; i < 8; i++)
      used[i] = 1'b0;
    for (int t = 0; t < tile_total; t++)
      used[tile_weight_set(t)] = 1'b1;
    set = -1;
    for (int i = 0; i < 8 && set < 0; i++)
      if (!used[i])
        set = i;
    if (set < 0) begin
      fail("every weight set is used by a tile");
      return;
    end
    for (int w = 0; w < 1024; w++)
      expected[w] = weight_memory[w];
    words = '{64 * set + 2, 64 * set + 5, 512 + 64 * set + 8, 64 * set + 31};

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        // Pattern of the round: W W R R W R R W, then alternating words with IDLE between
        case (round % 2)
          0: word = words[(i == 1 || i == 3 || i == 6 || i == 7) ? 1 : 0];
          default: word = words[i % 4];
        endcase
        if ((round % 2 == 0 && (i == 0 || i == 1 || i == 4 || i == 7)) || (round % 2 == 1 && (i % 3) != 2)) begin
          transfer_set(i, 1'b1, weight_address(word), bus_random());
          expected[word] = transfer_wdata[i];
        end else begin
          transfer_set(i, 1'b0, weight_address(word), expected[word]);
        end
        transfer_gap[i] = round < 2 ? 0 : random_range(0, 2);
      end
      ahb_run(8, 1'b0);
      for (int i = 0; i < 8; i++)
        if (transfer_error[i] || (!transfer_write[i] && transfer_rdata[i] !== transfer_wdata[i]))
          fail($sformatf("weight round %0d transfer %0d (%s %04h): %08h error %b, expected %08h", round, i,
                         transfer_write[i] ? "write" : "read", transfer_addr[i], transfer_rdata[i],
                         transfer_error[i], transfer_wdata[i]));
    end

    // The other words of the rows are kept; then the case's values go back
    for (int i = 0; i < 4; i++)
      for (int w = (words[i] / 8) * 8; w < (words[i] / 8) * 8 + 8; w++)
        reg_expect(weight_address(w), 32'hFFFF_FFFF, expected[w]);
    for (int i = 0; i < 4; i++)
      reg_write(weight_address(words[i]), weight_memory[words[i]]);
  endtask

  // A tile must start on one whole committed set, never on staging
  task automatic test_commit_race();
    logic [31:0] status;
    bit reached;
    if (tile_total < 3) begin
      fail("case needs three tiles");
      finish_run();
    end
    for (int t = 0; t < 3; t++)
      void'(add_seq(t));
    power_up(40, 4, 32'h0);
    hold_output = 1'b1;
    program_config(order[0]);
    released = 2;

    // Tile 1's set staged except its origins, then the drain of tile 0 held
    wait_started(0);
    for (int i = 3; i < 8; i++) begin
      reg_write(ORIGIN_X + 16'(4 * i), tile_config(order[1], i));
      staging[i] = tile_config(order[1], i);
    end
    wait_phase(PHASE_DRAIN, reached);
    core_cycles(50);
    if (!s_axis_pts_tvalid || drive_seq != 1 || seq_accepted[1] != 0)
      fail("tile 1 is not waiting at the source during the drain");

    // Origins one by one while tile 1 waits, then COMMIT
    for (int i = 0; i < 3; i++) begin
      reg_write(ORIGIN_X + 16'(4 * i), tile_config(order[1], i));
      staging[i] = tile_config(order[1], i);
      reg_expect(STATUS, PHASE, 32'(PHASE_DRAIN) << 4);
    end
    reg_write(COMMIT, 32'h1);
    committed = staging;
    reg_expect(STATUS, PHASE, 32'(PHASE_DRAIN) << 4);
    core_cycles(100);
    if (seq_accepted[1] != 0)
      fail("tile 1 taken while tile 0 drains");
    hold_output = 1'b0;
    finish_tile(0);

    // Tile 2's set committed during tile 1; then junk origins staged while tile 2 waits
    wait_started(1);
    for (int i = 0; i < 8; i++) begin
      reg_write(ORIGIN_X + 16'(4 * i), tile_config(order[2], i));
      staging[i] = tile_config(order[2], i);
    end
    reg_write(COMMIT, 32'h1);
    committed = staging;
    hold_output = 1'b1;
    released = 3;
    wait_phase(PHASE_DRAIN, reached);
    reg_write(ORIGIN_X, tile_config(order[2], 0) ^ 32'h0000_0155);
    reg_write(ORIGIN_Y, tile_config(order[2], 1) ^ 32'h0000_02AA);
    reg_write(RECIP_X, tile_config(order[2], 3) ^ 32'h0000_1000);
    staging[0] = tile_config(order[2], 0) ^ 32'h0000_0155;
    staging[1] = tile_config(order[2], 1) ^ 32'h0000_02AA;
    staging[3] = tile_config(order[2], 3) ^ 32'h0000_1000;
    reg_expect(STATUS, PHASE, 32'(PHASE_DRAIN) << 4);
    hold_output = 1'b0;
    finish_tile(1);
    wait_started(2);
    reg_expect(ORIGIN_X, 32'hFFFF, staging[0]);
    finish_tile(2);
    read_status(status);
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'd3);
  endtask

  // Core reset alone: in pass 1 with the source holding the rest, in the drain with a
  // beat pending, and in pass 2; AHB accesses during and right after
  task automatic test_reset_core();
    int s;
    logic [31:0] rdata;
    bit error;
    bit reached;
    int long_tile;
    int next;
    long_tile = longest_tile(1'b0);
    void'(add_seq(0));
    power_up(40, 4, 32'h3);
    run_sequence(0, 0, 1'b1);

    // Pass 1, tile cut in the middle
    s = add_seq(long_tile);
    release_seq(s);
    wait (seq_accepted[s] >= tile_beats[long_tile] / 3);
    fork
      core_reset(150 + random_range(0, 40), 0.05 + 0.9 * random_range(0, 1000) / 1000.0);
      begin
        core_cycles(20);
        reg_expect_error(1'b0, STATUS, '0);
        reg_expect_error(1'b1, ORIGIN_X, 32'h1111);
        reg_expect_error(1'b0, ID, '0);
        reg_expect_error(1'b0, weight_address(7), '0);
        reg_expect(16'h0100, 32'hFFFF_FFFF, 32'h0);
      end
    join

    // First hclk cycle after the release: ERROR, or OKAY with the reset value
    transfer_set(0, 1'b0, CTRL, '0);
    transfer_set(1, 1'b1, ORIGIN_Y, 32'h0000_2222);
    ahb_run(2, 1'b0);
    if (!transfer_error[0] && transfer_rdata[0][1:0] !== 2'b00)
      fail($sformatf("CTRL right after core reset reads %08h with OKAY", transfer_rdata[0]));
    if (!transfer_error[1]) begin
      reg_expect(ORIGIN_Y, 32'hFFFF, 32'h2222);
      reg_write(ORIGIN_Y, 32'h0);
    end
    reg_expect_error(1'b0, weight_address(7), '0);

    // Nothing taken until RUN; then FLUSH drops the rest of the cut tile, and the
    // next tile, offered right behind its TLAST, must come through whole
    core_cycles(500);
    if (!seq_cut[s])
      fail("tile not cut by the core reset");
    next = add_seq(1 < tile_total ? 1 : 0);
    released = next + 1;
    recover_core(1'b0);
    if (!seq_ended[s])
      fail("the cut tile was not flushed up to its TLAST");
    s = next;
    finish_tile(s);

    // Drain with a beat pending, then a tile offered during the clear
    s = add_seq(0);
    hold_output = 1'b1;
    release_seq(s);
    wait_phase(PHASE_DRAIN, reached);
    for (int i = 0; i < 1000 && !sampled_valid; i++)
      core_cycles(1);
    core_reset(core_reset_cycles + random_range(0, 8), 0.05 + 0.9 * random_range(0, 1000) / 1000.0);
    hold_output = 1'b0;
    forget_core_state();
    core_cycles(16);
    s = add_seq(long_tile);
    released = s + 1;

    program_config(order[s]);
    if (int_enable != 32'h3) begin
      int_enable = 32'h3;
      reg_write(INT_ENABLE, int_enable);
    end
    reg_read(STATUS, rdata);
    if (int'(rdata[6:4]) != PHASE_CLEAR)
      note($sformatf("tile offered after the clear ended (STATUS %08h)", rdata));
    set_run(RUN);
    finish_tile(s);

    // Pass 2: no input left to flush
    s = add_seq(2 < tile_total ? 2 : 0);
    release_seq(s);
    wait_phase(PHASE_PASS2, reached);
    core_reset(core_reset_cycles + random_range(0, 64), 0.05 + 0.9 * random_range(0, 1000) / 1000.0);
    if (!seq_ended[s])
      fail("tile ended by reset before its TLAST");
    seq_abandoned[s] = 1'b1;
    recover_core(1'b0);
    reg_expect(LAST_VOXELS, 32'h7FF, 32'h0);
    reg_expect(CLAMPED_POINTS, 32'hFFF, 32'h0);
    s = add_seq(0);
    run_sequence(s, s, 1'b1);
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'd1);
  endtask

  // hresetn alone in each cycle of a write and of a read, with a tile running
  task automatic test_reset_ahb();
    logic [31:0] values [8];
    logic [31:0] data;
    int length;
    for (int i = 0; i < 8; i++)
      values[i] = 32'h0000_1000 * 32'(i + 1) + 32'h0000_0011;
    values[6] = 32'h0765_4321;
    values[7] = 32'h0000_0000;
    void'(add_seq(0));
    power_up(40, 4, 32'h2);
    release_seq(0);
    wait_started(0);

    // Length of one register write, address phase to response
    transfer_set(0, 1'b1, ORIGIN_X, staging[0]);
    ahb_run(1, 1'b0);
    length = int'((transfer_end_time[0] - transfer_start_time[0]) / HCLK_PERIOD) + 1;
    note($sformatf("register write takes %0d hclk cycles", length));

    for (int k = 0; k <= length + 2; k++) begin
      // Known values in every staging register (never committed)
      for (int i = 0; i < 6; i++)
        if (staging[i] !== values[i]) begin
          reg_write(ORIGIN_X + 16'(4 * i), values[i]);
          staging[i] = values[i];
        end

      // Write cut at cycle k, then a write and a pipelined read in the first cycle after
      transfer_set(0, 1'b1, ORIGIN_X, 32'h0000_ABCD);
      fork
        ahb_run(1, 1'b0);
        begin
          hsync();
          hclk_cycles(k);
          ahb_reset(2);
        end
      join
      if (!ahb_cut && transfer_error[0])
        fail($sformatf("k=%0d: write completed with ERROR", k));
      transfer_set(0, 1'b1, ORIGIN_Y, 32'h0000_5A00 + 32'(k));
      transfer_set(1, 1'b0, ORIGIN_Z, '0);
      ahb_run(2, 1'b1);
      if (transfer_error[0] || transfer_error[1])
        fail($sformatf("k=%0d: ERROR in the first cycle after hresetn", k));
      if (transfer_rdata[1][15:0] !== values[2][15:0])
        fail($sformatf("k=%0d: ORIGIN_Z read right after hresetn: %08h, expected %08h", k, transfer_rdata[1], values[2]));
      staging[1] = 32'h0000_5A00 + 32'(k);
      reg_read(ORIGIN_X, data);
      if (data[15:0] !== values[0][15:0] && !(k > 0 && data[15:0] === 16'hABCD))
        fail($sformatf("k=%0d: ORIGIN_X %08h after a cut write", k, data));
      staging[0] = data;
      reg_expect(ORIGIN_Y, 32'hFFFF, staging[1]);
      for (int i = 2; i < 6; i++)
        reg_expect(ORIGIN_X + 16'(4 * i), 32'hFFFF, values[i]);
      reg_expect(CTRL, 32'h3, RUN);
      reg_expect(INT_ENABLE, 32'h7, 32'h2);

      // Read cut at cycle k, then a read in the first cycle after
      transfer_set(0, 1'b0, ORIGIN_Y, '0);
      fork
        ahb_run(1, 1'b0);
        begin
          hsync();
          hclk_cycles(k);
          ahb_reset(2);
        end
      join
      if (!ahb_cut && transfer_rdata[0][15:0] !== staging[1][15:0])
        fail($sformatf("k=%0d: read completed with %08h", k, transfer_rdata[0]));
      transfer_set(0, 1'b0, ORIGIN_Z, '0);
      transfer_set(1, 1'b0, RECIP_X, '0);
      ahb_run(2, 1'b1);
      if (transfer_error[0] || transfer_rdata[0][15:0] !== values[2][15:0] || transfer_error[1] || transfer_rdata[1][15:0] !== values[3][15:0])
        fail($sformatf("k=%0d: reads right after hresetn gave %08h, %08h", k, transfer_rdata[0], transfer_rdata[1]));
    end

    // Committed set untouched: the tile still comes out right
    finish_tile(0);
    reg_expect(TILE_COUNT, 32'hFFFF_FFFF, 32'd1);
  endtask

  // First reads of STATUS and INT_ENABLE after a core reset. They may end with ERROR until
  // the bridge has seen the end, and then return the reset values.
  task automatic first_after_core_reset();
    logic [15:0] addresses [2];
    int tries;
    addresses = '{STATUS, INT_ENABLE};
    for (int i = 0; i < 2; i++) begin
      tries = 0;
      do begin
        transfer_set(0, 1'b0, addresses[i], '0);
        ahb_run(1, 1'b0);
        tries++;
      end while (transfer_error[0] && tries < 3);
      if (transfer_error[0])
        fail($sformatf("read of %04h: ERROR %0d times after the core reset ended", addresses[i], tries));
      else if ((transfer_rdata[0] & (i == 0 ? CLAMPED : ENABLE_CLAMPED)) !== 32'h0)
        fail($sformatf("read of %04h after the core reset: %08h, new bit not cleared", addresses[i], transfer_rdata[0]));
      else
        note($sformatf("read of %04h after the core reset: %08h after %0d ERROR", addresses[i], transfer_rdata[0], tries - 1));
    end
    if (irq !== 1'b0)
      fail("irq high after the core reset");
  endtask

  // Judge a core register read that a core reset may have hit
  function automatic void judge_read(int k, logic [15:0] expected);
    if (core_fall_time >= 0.0 && core_fall_time <= transfer_start_time[0] && core_rise_time >= transfer_start_time[0]) begin
      if (!transfer_error[0])
        fail($sformatf("k=%0d: read starting in core reset got OKAY", k));
    end else if (!transfer_error[0] && transfer_rdata[0][15:0] !== expected) begin
      fail($sformatf("k=%0d: read with OKAY returned %08h, expected %04h", k, transfer_rdata[0], expected));
    end else if (transfer_error[0] && (core_fall_time < 0.0 || core_fall_time > transfer_end_time[0])) begin
      fail($sformatf("k=%0d: read ended with ERROR before the core reset", k));
    end
  endfunction

  // Both resets at their minimum length: alone, together, from random states and
  // in each cycle of an access crossing the clocks
  task automatic test_reset_both();
    int s;
    int kind;
    int length;
    logic [31:0] clamped;
    for (int t = 0; t < tile_total; t++)
      void'(add_seq(t));
    power_up(core_reset_cycles, 2, 32'h3);
    run_sequence(0, order.size() - 1, 1'b1);

    // hresetn alone keeps both counts of the last tile, STATUS.CLAMPED and INT_ENABLE[2],
    // and a core reset alone clears them
    if (last_completed_clamped == 0 || !status_clamped)
      fail("the last tile of the case has no clamped point");
    if (irq !== 1'b0)
      fail("irq high with STATUS.CLAMPED set while INT_ENABLE[2] is 0");
    set_int_enable(ENABLE_ABORT | ENABLE_DONE | ENABLE_CLAMPED);
    hsync();
    ahb_reset(2);
    fork
      begin
        transfer_set(0, 1'b0, STATUS, '0);
        ahb_run(1, 1'b1);
        if (transfer_error[0] || transfer_rdata[0][7] !== 1'b1)
          fail($sformatf("first STATUS read after hresetn alone: %08h, error %b, expected CLAMPED kept", transfer_rdata[0],
                         transfer_error[0]));
        else
          note($sformatf("first STATUS read after hresetn alone: %08h", transfer_rdata[0]));
      end
      begin
        hclk_cycles(3);
        if (irq !== 1'b1)
          fail("irq not high three hclk cycles after hresetn alone, with STATUS.CLAMPED set and enabled");
      end
    join
    reg_expect(INT_ENABLE, 32'h7, int_enable);
    reg_expect(LAST_VOXELS, 32'h7FF, 32'(last_completed_voxels));
    reg_read(CLAMPED_POINTS, clamped);
    if (clamped[11:0] !== 12'(last_completed_clamped))
      fail($sformatf("CLAMPED_POINTS %0d after hresetn alone, expected %0d", clamped[11:0], last_completed_clamped));
    else
      note($sformatf("CLAMPED_POINTS %0d kept through hresetn", clamped[11:0]));
    core_reset(core_reset_cycles, 0.5);
    if (irq !== 1'b0)
      fail("irq high at the end of a core reset");
    first_after_core_reset();
    recover_core(1'b0);

    // Random start states
    for (int r = 0; r < 6; r++) begin
      s = add_seq(random_range(0, tile_total - 1));
      release_seq(s);
      core_cycles(random_range(0, 40 + 12 * tile_beats[order[s]]));
      kind = r % 3;
      note($sformatf("reset %0d (%s) with tile %0d at %0d of %0d points", r,
                     kind == 0 ? "core" : (kind == 1 ? "hresetn" : "both"), s, seq_accepted[s], tile_beats[order[s]]));
      if (kind == 1) begin
        hsync();
        ahb_reset(2);
        finish_tile(s);
      end else begin
        fork
          core_reset(core_reset_cycles, 0.05 + 0.9 * random_range(0, 1000) / 1000.0);
          if (kind == 2) begin
            hsync();
            ahb_reset(2);
          end
        join
        recover_core(1'b0);
        if (!seq_started[s] && !seq_cut[s])
          finish_tile(s);
        s = add_seq(random_range(0, tile_total - 1));
        run_sequence(s, s, 1'b1);
      end
    end

    // Access length
    reg_write(ORIGIN_X, 32'h0000_3C3C);
    staging[0] = 32'h0000_3C3C;
    transfer_set(0, 1'b0, ORIGIN_X, '0);
    ahb_run(1, 1'b0);
    length = int'((transfer_end_time[0] - transfer_start_time[0]) / HCLK_PERIOD) + 1;

    for (int k = 0; k <= length + 1; k++) begin
      for (kind = 0; kind < 3; kind++) begin
        if (staging[0] !== 32'h0000_3C3C) begin
          reg_write(ORIGIN_X, 32'h0000_3C3C);
          staging[0] = 32'h0000_3C3C;
        end

        // kind 0: core reset in a read, 1: core reset in a write, 2: both resets in a read
        transfer_set(0, kind == 1, ORIGIN_X, 32'h0000_9999);
        core_fall_time = -1.0;
        fork
          ahb_run(1, 1'b0);
          begin
            hsync();
            hclk_cycles(k);
            fork
              core_reset(core_reset_cycles, 0.05 + 0.9 * random_range(0, 1000) / 1000.0);
              if (kind == 2) begin
                // Core still in reset in the first cycle after hresetn
                ahb_reset(2);
                transfer_set(1, 1'b0, STATUS, '0);
                transfer_set(0, 1'b0, STATUS, '0);
                ahb_run(1, 1'b1);
                if (!transfer_error[0])
                  fail($sformatf("k=%0d: access right after both resets got OKAY while the core is in reset", k));
              end
            join
          end
        join
        if (kind == 0)
          judge_read(k, 16'h3C3C);
        recover_core(1'b0);
        if (kind == 1)
          reg_expect(ORIGIN_X, 32'hFFFF, 32'h0);
      end
    end

    // Normal tiles to finish
    for (int t = 0; t < tile_total && t < 3; t++) begin
      s = add_seq(t);
      run_sequence(s, s, 1'b1);
    end
  endtask

  // Core reset asserted at random points of the cycle with tready high or a beat pending
  task automatic test_reset_edge();
    int s;
    int long_tile;
    bit reached;
    long_tile = longest_tile(1'b0);
    void'(add_seq(long_tile));
    power_up(40, 4, 32'h0);
    run_sequence(0, 0, 1'b1);
    for (int r = 0; r < 8; r++) begin
      s = add_seq(long_tile);
      if (r % 2 == 0) begin
        release_seq(s);
        for (int i = 0; i < 100000 && !(seq_accepted[s] >= 2 && sampled_ready); i++)
          core_cycles(1);
      end else begin
        hold_output = 1'b1;
        release_seq(s);
        for (int i = 0; i < 100000 && !sampled_valid; i++)
          core_cycles(1);
      end
      core_reset(core_reset_cycles + random_range(0, 16), 0.02 + 0.96 * random_range(0, 1000) / 1000.0);
      hold_output = 1'b0;
      if (seq_ended[s])
        seq_abandoned[s] = 1'b1;
      recover_core(1'b0);
    end
    for (int t = 0; t < tile_total; t++) begin
      s = add_seq(t);
      run_sequence(s, s, 1'b1);
    end
  endtask

  // Timed tiles one by one from idle, either as the run's own case or loaded behind the
  // case of another test once that test is done
  task automatic test_timed(bit behind);
    int first;
    int s;
    first = 0;
    if (behind) begin
      first = tile_total;
      timed_case_first = first;
      load_case(timed_case);
      load_weights_for_run(first);
    end else begin
      power_up(40, 4, 32'h3);
    end
    for (int t = first; t < tile_total; t++) begin
      if (tile_timed_beats[t] == 0)
        fail($sformatf("case tile %0d has no fixed beats", t));

      // The source's gaps in a timed tile depend on the seed and the tile alone, so that a
      // tile plays the same way behind any test
      random_state = 32'h9E37_79B9 ^ (32'(timed_seed) * 32'h0001_0DCD) ^ (32'(t - first + 1) * 32'h2C1B_3C6D);
      if (random_state == 0)
        random_state = 1;
      s = add_seq(t);
      run_sequence(s, s, 1'b1);
      tile_tlast_delay[t] = seq_tlast_edge[s] - seq_offer_edge[s];
    end
    aimed_reads(first);
    aimed_status(first);
    clamped_replays(first);
    if (timed_tiles_checked != tile_total - first + timed_replays)
      fail($sformatf("%0d of %0d timed tiles checked", timed_tiles_checked, tile_total - first + timed_replays));
  endtask

  // Reads of CLAMPED_POINTS aimed at the edge that loads it (value before the load) and at
  // the edge after (new value), in timed tiles of all four banks with clamped points. The
  // second tile is played last before the first aimed play, so each read tells the values apart.
  task automatic aimed_reads(int first);
    int tiles [$];
    for (int t = first; t < tile_total; t++)
      if (tile_clamped[t] > 0 && tile_beats[t] >= 8 && tile_timed_beats[t] == 4 * tile_beats[t]
          && timed_banks(t) == 4'hF && !tile_timed_gaps[t])
        tiles.push_back(t);
    if (tiles.size() < 2 || tiles[tiles.size() - 1] != tile_total - 1) begin
      fail("the timed case has no two tiles with clamped points, the last one at its end, to aim reads at");
      return;
    end
    aimed_play(tiles[tiles.size() - 2], 0);
    aimed_play(tiles[tiles.size() - 1], 1);
  endtask

  function automatic logic [3:0] timed_banks(int t);
    logic [3:0] banks;
    banks = '0;
    for (int b = 0; b < tile_timed_beats[t]; b++)
      banks[edge_memory[tile_edge_base[t] + b][25:24]] = 1'b1;
    return banks;
  endfunction

  // The hclk edge whose request the core acknowledges at core edge n, or -1 where no
  // request is acknowledged there, or one is but an edge of the handshake is in the window
  function automatic int request_edge_for(int n);
    int request;
    int first;
    int last;
    request = edge_after(1'b1, edge_time(1'b0, n - 3));
    capture_edges(1'b0, edge_time(1'b1, request), first, last);
    if (first != n - 2 || last != n - 2)
      return -1;
    capture_edges(1'b1, edge_time(1'b0, n), first, last);
    if (first != last)
      return -1;
    return request;
  endfunction

  // Plays timed tile t as seq s and lands one register access at the core edge offset edges
  // after the one that loads CLAMPED_POINTS. landed is 0, after a failure, where it missed.
  task automatic aimed_access(int t, int offset, bit write, logic [15:0] addr, logic [31:0] wdata, output int s,
                              output int load_edge, output bit landed);
    int last_beat;
    int release_edge;
    landed = 1'b0;
    s = add_seq(t);
    program_config(t);
    last_beat = int'(edge_memory[tile_edge_base[t] + tile_timed_beats[t] - 1][23:0]);

    // Release at the first edge that, with the delay from offer to TLAST seen in the tile's
    // first play, puts the target edge where a request can be acknowledged
    release_edge = core_edge_count + 4;
    while (request_edge_for(release_edge + tile_tlast_delay[t] + last_beat + LOAD_AFTER_LAST_BEAT + offset) < 0)
      release_edge++;
    random_state = 32'h9E37_79B9 ^ (32'(timed_seed) * 32'h0001_0DCD) ^ (32'(t - timed_case_first + 1) * 32'h2C1B_3C6D);
    while (core_edge_count < release_edge)
      @(posedge core_clk);
    #(core_period * 0.05);
    released = s + 1;
    wait_ended(s);
    timed_replays++;

    load_edge = seq_tlast_edge[s] + last_beat + LOAD_AFTER_LAST_BEAT;
    if (request_edge_for(load_edge + offset) < 0) begin
      fail($sformatf("aimed tile %0d: TLAST %0d edges after the offer instead of %0d, so no access can be acknowledged at edge %0d",
                     s, seq_tlast_edge[s] - seq_offer_edge[s], tile_tlast_delay[t], load_edge + offset));
      return;
    end
    access_at(request_edge_for(load_edge + offset), write, addr, wdata, $sformatf("aimed tile %0d", s), landed);
  endtask

  // A register access whose request rises at hclk edge request, acknowledged at the core
  // edges that judge_bus_access predicts for it (bus_last_acknowledge to
  // bus_last_acknowledge_last). landed is 0, after a failure, where the access started late,
  // was held by the previous one or ended with ERROR.
  task automatic access_at(int request, bit write, logic [15:0] addr, logic [31:0] wdata, string who, output bit landed);
    int first;
    int last;
    landed = 1'b0;
    request_acknowledges(request, first, last);

    // The address phase ends at the hclk edge before the request rises, so the master
    // starts one edge earlier
    if (hclk_edge_count > request - 2) begin
      fail($sformatf("%s: hclk edge %0d has passed before the access could start", who, request - 2));
      return;
    end
    while (hclk_edge_count < request - 2)
      @(posedge hclk);
    #(HCLK_DRIVE * 2.0);
    transfer_set(0, write, addr, wdata);
    ahb_run(1, 1'b0);
    if (transfer_error[0] || transfer_start_edge[0] != request - 1 || !bus_last_checked || bus_last_delayed
        || bus_last_acknowledge != first || bus_last_acknowledge_last != last)
      fail($sformatf("%s: %s of %04h not acknowledged at core edge %0d%s (address phase to hclk edge %0d, expected %0d, acknowledge %0d%s%s)",
                     who, write ? "write" : "read", addr, first, last != first ? $sformatf(" or %0d", last) : "",
                     transfer_start_edge[0], request - 1, bus_last_acknowledge, transfer_error[0] ? ", ERROR" : "",
                     bus_last_delayed ? ", held for the previous acknowledge" : ""));
    else
      landed = 1'b1;
  endtask

  // Core edges that can acknowledge a register request raised at hclk edge request
  function automatic void request_acknowledges(int request, output int first, output int last);
    capture_edges(1'b0, edge_time(1'b1, request), first, last);
    first += 2;
    last += 2;
  endfunction

  task automatic aimed_play(int t, int offset);
    int s;
    int load_edge;
    int expected;
    bit landed;
    logic [31:0] data;
    expected = offset == 0 ? last_completed_clamped : tile_clamped[t];
    if (last_completed_clamped == tile_clamped[t])
      fail($sformatf("aimed tile %0d: the counts before and after the load are both %0d", order.size(), tile_clamped[t]));
    aimed_access(t, offset, 1'b0, CLAMPED_POINTS, '0, s, load_edge, landed);
    data = transfer_rdata[0];
    if (landed) begin
      if (data[11:0] !== 12'(expected) && offset == 0)
        fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS acknowledged at the loading edge %0d returned %0d, expected %0d from before the load",
                       s, load_edge, data[11:0], expected));
      else if (data[11:0] !== 12'(expected))
        fail($sformatf("aimed tile %0d: read of CLAMPED_POINTS acknowledged %0d edges after the loading edge %0d returned %0d, expected the new value %0d",
                       s, offset, load_edge, data[11:0], expected));
      else
        note($sformatf("aimed tile %0d: read acknowledged %0d edges after the loading edge %0d (last beat at %0d) returned %0d",
                       s, offset, load_edge, load_edge - LOAD_AFTER_LAST_BEAT, data[11:0]));
    end
    finish_tile(s);
  endtask

  // ---------------------------------------------------------------------------
  // STATUS.CLAMPED and its interrupt

  function automatic void irq_still(logic level, int changes_before, string during);
    if (irq !== level || irq_changes != changes_before)
      fail($sformatf("irq is %b after %0d changes %s, expected to stay %b", irq, irq_changes - changes_before, during, level));
  endfunction

  // A write whose acknowledge edge the irq checks need
  task automatic timed_write(logic [15:0] addr, logic [31:0] data, output int first, output int last);
    write_at(addr, data, first, last);
    if (first < 0)
      fail($sformatf("write of %08h to %04h: the core edge of its acknowledge cannot be told", data, addr));
  endtask

  task automatic set_int_enable(logic [31:0] value);
    int first;
    int last;
    int changes;
    logic was_high;
    logic now_high;
    was_high = status_clamped && int_enable[2];
    now_high = status_clamped && value[2];
    changes = irq_changes;
    timed_write(INT_ENABLE, value, first, last);
    int_enable = value;
    if (now_high != was_high && first >= 0)
      irq_follows(now_high, first, last, changes, IRQ_ENABLE, $sformatf("INT_ENABLE written with %0h", value));
    else if (now_high == was_high) begin
      hclk_cycles(4);
      irq_still(now_high, changes, $sformatf("after INT_ENABLE written with %0h", value));
    end
  endtask

  task automatic clear_clamped();
    int first;
    int last;
    int changes;
    bit fall;
    fall = status_clamped && int_enable[2];
    changes = irq_changes;
    timed_write(STATUS, CLAMPED, first, last);
    status_clamped = 1'b0;
    if (fall && first >= 0)
      irq_follows(1'b0, first, last, changes, IRQ_CLAMPED_CLEAR, "STATUS written with CLAMPED");
    reg_expect(STATUS, CLAMPED, 32'h0);
  endtask

  // Accesses aimed at the edge that sets STATUS.CLAMPED in timed tiles. Reads there and at
  // the edge after tell the value before the set from the one after. A clearing write there
  // loses to the set, and one at the edge after holds. irq is timed on each change.
  task automatic aimed_status(int first);
    int tiles [$];
    int plain;
    int s;
    int load_edge;
    int changes;
    bit landed;
    logic [31:0] saved_enable;
    logic [31:0] status;
    plain = -1;
    for (int t = first; t < tile_total; t++)
      if (tile_beats[t] >= 8 && tile_timed_beats[t] == 4 * tile_beats[t] && timed_banks(t) == 4'hF
          && !tile_timed_gaps[t]) begin
        if (tile_clamped[t] > 0)
          tiles.push_back(t);
        else if (plain < 0)
          plain = t;
      end
    if (tiles.size() < 2 || plain < 0) begin
      fail("the timed case has no two tiles with clamped points and one without to aim STATUS accesses at");
      return;
    end
    saved_enable = int_enable;

    // A clamping tile with INT_ENABLE at 0 sets the bit and raises no irq
    set_int_enable(32'h0);
    clear_clamped();
    changes = irq_changes;
    s = add_seq(tiles[0]);
    run_sequence(s, s, 1'b1);
    timed_replays++;
    hclk_cycles(8);
    irq_still(1'b0, changes, "through a clamping tile with INT_ENABLE at 0");
    reg_expect(STATUS, CLAMPED, CLAMPED);

    // INT_ENABLE[2] raises and drops irq, and the W1C drops it
    set_int_enable(ENABLE_CLAMPED);
    set_int_enable(32'h0);
    set_int_enable(ENABLE_CLAMPED);
    clear_clamped();

    // Read at the setting edge: the value from before; irq rises after that edge
    changes = irq_changes;
    aimed_access(tiles[0], 0, 1'b0, STATUS, '0, s, load_edge, landed);
    status = transfer_rdata[0];
    if (landed && status[7] !== 1'b0)
      fail($sformatf("aimed tile %0d: read of STATUS acknowledged at the setting edge %0d returned %08h, expected CLAMPED clear from before",
                     s, load_edge, status));
    else if (landed)
      note($sformatf("aimed tile %0d: read of STATUS acknowledged at the setting edge %0d returned %08h", s, load_edge, status));
    finish_tile(s);
    irq_follows(1'b1, load_edge, load_edge, changes, IRQ_CLAMPED_SET, "the set of STATUS.CLAMPED");

    // Clearing write at the setting edge with the bit already set: the set wins, irq stays
    changes = irq_changes;
    aimed_access(tiles[1], 0, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
    reg_read(STATUS, status);
    if (landed && status[7] !== 1'b1)
      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged at the setting edge %0d, where the set wins",
                     s, status, load_edge));
    else if (landed)
      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged at the setting edge %0d, STATUS reads %08h", s, load_edge, status));
    finish_tile(s);
    irq_still(1'b1, changes, "through a clear that the set won");

    // The same from a clear bit: the set wins and irq rises after the setting edge
    clear_clamped();
    changes = irq_changes;
    aimed_access(tiles[0], 0, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
    reg_read(STATUS, status);
    if (landed && status[7] !== 1'b1)
      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged at the setting edge %0d from a clear bit, where the set wins",
                     s, status, load_edge));
    else if (landed)
      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged at the setting edge %0d from a clear bit, STATUS reads %08h", s,
                     load_edge, status));
    finish_tile(s);
    irq_follows(1'b1, load_edge, load_edge, changes, IRQ_CLAMPED_SET, "the set of STATUS.CLAMPED against a clear");

    // A tile without clamped points sets nothing, and the clear at its loading edge holds
    changes = irq_changes;
    aimed_access(plain, 0, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
    seq_clamped_after[s] = 0;
    reg_read(STATUS, status);
    if (landed && status[7] !== 1'b0)
      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged at the loading edge %0d of a tile without clamped points",
                     s, status, load_edge));
    else if (landed)
      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged at the loading edge %0d of a tile without clamped points, STATUS reads %08h",
                     s, load_edge, status));
    finish_tile(s);
    irq_follows(1'b0, load_edge, load_edge, changes, IRQ_CLAMPED_CLEAR, "a CLAMPED clear at the loading edge of a tile without clamped points");

    // Read at the edge after the set: the new value
    changes = irq_changes;
    aimed_access(tiles[1], 1, 1'b0, STATUS, '0, s, load_edge, landed);
    status = transfer_rdata[0];
    if (landed && status[7] !== 1'b1)
      fail($sformatf("aimed tile %0d: read of STATUS acknowledged the edge after the setting edge %0d returned %08h, expected CLAMPED set",
                     s, load_edge, status));
    else if (landed)
      note($sformatf("aimed tile %0d: read of STATUS acknowledged the edge after the setting edge %0d returned %08h", s, load_edge,
                     status));
    finish_tile(s);
    irq_follows(1'b1, load_edge, load_edge, changes, IRQ_CLAMPED_SET, "the set of STATUS.CLAMPED");

    // Clearing write the edge after the set: the clear holds. irq stays low with
    // INT_ENABLE[2] at 0, as the bit is up for one cycle only.
    set_int_enable(32'h0);
    clear_clamped();
    changes = irq_changes;
    aimed_access(tiles[0], 1, 1'b1, STATUS, CLAMPED, s, load_edge, landed);
    seq_clamped_after[s] = 0;
    reg_read(STATUS, status);
    if (landed && status[7] !== 1'b0)
      fail($sformatf("aimed tile %0d: STATUS %08h after a CLAMPED clear acknowledged the edge after the setting edge %0d",
                     s, status, load_edge));
    else if (landed)
      note($sformatf("aimed tile %0d: CLAMPED clear acknowledged the edge after the setting edge %0d, STATUS reads %08h", s,
                     load_edge, status));
    finish_tile(s);
    irq_still(1'b0, changes, "through a tile with INT_ENABLE at 0");

    if (int_enable != saved_enable)
      set_int_enable(saved_enable);
  endtask

  function automatic int irq_phases(int cause);
    int phases;
    phases = 0;
    for (int b = 0; b < PHASE_BINS; b++)
      phases += int'(irq_timed[cause][b]);
    return phases;
  endfunction

  // Timed tiles with clamped points played again with INT_ENABLE at ABORT and CLAMPED, so that
  // the set of STATUS.CLAMPED raises irq on its own. We stop once that set has been timed at as
  // many phases as the set of STATUS.DONE, and move each release by up to RELEASE_SEARCH edges
  // to put the setting edge, predicted from the tile's first play, in a phase not yet timed.
  task automatic clamped_replays(int first);
    int tiles [$];
    int tile;
    int s;
    int setting_delay;
    int release_edge;
    logic [31:0] saved_enable;
    for (int t = first; t < tile_total; t++)
      if (tile_clamped[t] > 0 && tile_beats[t] >= 8 && tile_timed_beats[t] == 4 * tile_beats[t]
          && timed_banks(t) == 4'hF && !tile_timed_gaps[t])
        tiles.push_back(t);
    if (tiles.size() == 0) begin
      fail("the timed case has no tile with clamped points to time the set of STATUS.CLAMPED alone");
      return;
    end
    saved_enable = int_enable;
    if (status_clamped)
      clear_clamped();
    set_int_enable(ENABLE_ABORT | ENABLE_CLAMPED);
    firmware_clears_clamped = 1'b1;

    for (int i = 0; i < CLAMPED_REPLAYS && irq_phases(IRQ_CLAMPED_SET) < irq_phases(IRQ_DONE_SET); i++) begin
      tile = tiles[i % tiles.size()];
      s = add_seq(tile);
      program_config(tile);
      setting_delay = tile_tlast_delay[tile] + LOAD_AFTER_LAST_BEAT
                      + int'(edge_memory[tile_edge_base[tile] + tile_timed_beats[tile] - 1][23:0]);
      release_edge = core_edge_count + 4;
      for (int n = release_edge; n < core_edge_count + 4 + RELEASE_SEARCH; n++)
        if (!irq_timed[IRQ_CLAMPED_SET][phase_bin(n + setting_delay)]) begin
          release_edge = n;
          break;
        end
      random_state = 32'h9E37_79B9 ^ (32'(timed_seed) * 32'h0001_0DCD) ^ (32'(tile - timed_case_first + 1) * 32'h2C1B_3C6D);
      while (core_edge_count < release_edge)
        @(posedge core_clk);
      #(core_period * 0.05);
      released = s + 1;
      timed_replays++;
      finish_tile(s);
    end
    firmware_clears_clamped = 1'b0;
    if (int_enable != saved_enable)
      set_int_enable(saved_enable);
  endtask

  // STATUS.CLAMPED through a clamping tile, an abort and a tile without clamped points,
  // first with firmware clearing it after each tile, then left to stick
  task automatic clamped_sequence();
    int tiles [3];
    int s;
    int changes;
    logic [31:0] status;
    tiles = '{-1, -1, -1};
    for (int t = 0; t < tile_total; t++) begin
      if (!tile_aborted[t] && tile_clamped[t] > 0 && (tiles[0] < 0 || tile_beats[t] < tile_beats[tiles[0]]))
        tiles[0] = t;
      if (tile_aborted[t])
        tiles[1] = t;
      if (!tile_aborted[t] && tile_clamped[t] == 0 && (tiles[2] < 0 || tile_beats[t] < tile_beats[tiles[2]]))
        tiles[2] = t;
    end
    if (tiles[0] < 0 || tiles[1] < 0 || tiles[2] < 0) begin
      fail("case lacks a completed tile with clamped points, an aborted tile or a completed tile without clamped points");
      return;
    end
    set_int_enable(ENABLE_ABORT | ENABLE_CLAMPED);
    for (int round = 0; round < 2; round++) begin
      firmware_clears_clamped = round == 0;
      for (int i = 0; i < 3; i++) begin
        changes = irq_changes;
        s = add_seq(tiles[i]);
        run_sequence(s, s, 1'b1);
        read_status(status);
        if (status[7] !== status_clamped)
          fail($sformatf("tile %0d (case tile %0d, %0d clamped points, aborted %b): STATUS.CLAMPED %b, expected %b", s,
                         tiles[i], tile_clamped[tiles[i]], tile_aborted[tiles[i]], status[7], status_clamped));
        if (i == 2)
          irq_still(status_clamped, changes, "through a tile without clamped points");
        else if (irq !== status_clamped)
          fail($sformatf("irq %b with STATUS %08h and INT_ENABLE %0h", irq, status, int_enable));
      end
      if (round == 0)
        note($sformatf("STATUS.CLAMPED %b after case tiles %0d, %0d and %0d, cleared after each", status_clamped,
                       tiles[0], tiles[1], tiles[2]));
      else
        note($sformatf("STATUS.CLAMPED %b after case tiles %0d, %0d and %0d, never cleared", status_clamped, tiles[0],
                       tiles[1], tiles[2]));
    end
    firmware_clears_clamped = 1'b0;
    clear_clamped();
  endtask

  // ---------------------------------------------------------------------------
  // FLUSH written again as a flush ends

  // Offsets of the second write from the edge T that takes the flushed TLAST, the last
  // offset at which the running flush takes the write up, and the edge from T by which a
  // CTRL read must return FLUSH = 0 after an ordinary flush
  localparam int RACE_FIRST = -3;
  localparam int RACE_LAST = 12;
  localparam int RACE_TAKEN_UP = 2;
  localparam int FLUSH_CLEARED_BY = 4;
  localparam int RACE_WAIT_CYCLES = 3000;

  // Offer edges tried for an aimed access. Near 2.5/3 ns the clocks drift by 1 ps an hclk
  // cycle, so an edge can stay in the crossing window for about 280 core edges.
  localparam int RACE_SEARCH = 512;

  localparam int RACE_NONE = 0;
  localparam int RACE_READ = 1;
  localparam int RACE_WRITE = 2;

  int race_flushed = -1;
  int race_behind [2];
  int race_delay = -1;
  int race_start = -1;
  bit race_exact [RACE_LAST - RACE_FIRST + 1];
  bit race_window [RACE_LAST - RACE_FIRST + 1];

  // The tile behind the flushed one that a write of FLUSH acknowledged at T + offset drops:
  // none (-1) up to RACE_TAKEN_UP, then the first, unless it has started by the edge of the
  // write, and else the second
  function automatic int race_dropped(int offset);
    if (offset <= RACE_TAKEN_UP)
      return -1;
    return offset < race_start ? 0 : 1;
  endfunction

  function automatic logic [3:0] voxel_banks(int t);
    logic [3:0] banks;
    banks = '0;
    for (int i = 0; i < tile_voxels[t]; i++)
      banks[key_bank(voxel_memory[tile_voxel_base[t] + i][535:512])] = 1'b1;
    return banks;
  endfunction

  function automatic string race_offset(int offset);
    return offset < 0 ? $sformatf("T - %0d", -offset) : $sformatf("T + %0d", offset);
  endfunction

  // The hclk edge of a request that the core acknowledges at T + offset with T at edge
  // tlast, or -1. Only the core side has to be exact. A request that can be acknowledged
  // at either of two edges is taken only for a write whose outcome is the same at both,
  // and never at T + 2 to T + 4.
  function automatic int race_request(int tlast, int offset, int kind, output bit window);
    int target;
    int first;
    int last;
    int either;
    target = tlast + offset;
    either = -1;
    window = 1'b0;
    for (int request = edge_after(1'b1, edge_time(1'b0, target - 4)); edge_time(1'b1, request) < edge_time(1'b0, target - 1);
         request++) begin
      request_acknowledges(request, first, last);
      if (first == target && last == target)
        return request;
      if (first <= target && last >= target && race_dropped(first - tlast) == race_dropped(last - tlast))
        either = request;
    end
    if (kind != RACE_WRITE || (offset >= RACE_TAKEN_UP && offset <= RACE_TAKEN_UP + 2))
      return -1;
    window = either >= 0;
    return either;
  endfunction

  // One flush of race_flushed from idle, with both tiles of race_behind offered right behind
  // it, and at most one CTRL access aimed at T + offset. A trial that stops with a tile
  // waiting fails, and firmware then clears FLUSH so that the next trial starts clean.
  task automatic race_trial(int offset, int kind, output logic [31:0] rdata);
    int flushed;
    int behind [2];
    int dropped;
    int release_edge;
    int tlast;
    int request;
    int first;
    int last;
    int count_before;
    int voxels_before;
    int processed;
    int voxels;
    int wait_cycles;
    bit window;
    bit landed;
    bit stopped;
    string who;
    logic [31:0] count;
    logic [31:0] control;
    logic [31:0] status;
    rdata = 'x;
    case (kind)
      RACE_WRITE: who = $sformatf("flush race, write at %s", race_offset(offset));
      RACE_READ: who = $sformatf("flush race, CTRL read at %s", race_offset(offset));
      default: who = "flush race, no access";
    endcase
    reg_read(TILE_COUNT, count);
    count_before = int'(count);
    voxels_before = voxels_taken;
    flushed = add_seq(race_flushed);
    seq_cut[flushed] = 1'b1;
    for (int i = 0; i < 2; i++)
      behind[i] = add_seq(race_behind[i]);

    // With tlast high between tiles, a flush's tready falls for a cycle after each cycle
    // that it is high, so the source lowers it to fix the edge of the flush's first point.
    s_axis_pts_tlast = 1'b0;
    set_run(RUN | FLUSH);

    // Offer edge that puts T + offset where an access can be acknowledged
    release_edge = core_edge_count + 4;
    request = -1;
    window = 1'b0;
    if (kind != RACE_NONE) begin
      for (int n = release_edge; n < release_edge + RACE_SEARCH && request < 0; n++) begin
        request = race_request(n + race_delay, offset, kind, window);
        if (request >= 0)
          release_edge = n;
      end
      if (request < 0) begin
        fail($sformatf("%s: no offer edge within %0d edges puts the access there", who, RACE_SEARCH));
        kind = RACE_NONE;
      end
    end
    dropped = kind == RACE_WRITE ? race_dropped(offset) : -1;
    if (dropped >= 0)
      seq_cut[behind[dropped]] = 1'b1;
    while (core_edge_count < release_edge)
      @(posedge core_clk);
    #(core_period * 0.05);
    released = behind[1] + 1;

    if (kind != RACE_NONE) begin
      access_at(request, kind == RACE_WRITE, CTRL, RUN | FLUSH, who, landed);
      rdata = transfer_rdata[0];
      first = bus_last_acknowledge;
      last = bus_last_acknowledge_last;
    end
    for (int i = 0; i < RACE_WAIT_CYCLES && !seq_ended[flushed]; i++)
      core_cycles(1);
    if (!seq_ended[flushed]) begin
      fail($sformatf("%s: flushed tile %0d ended after %0d of %0d points", who, flushed, seq_accepted[flushed],
                     tile_beats[race_flushed]));
      finish_run();
    end
    tlast = seq_tlast_edge[flushed];
    if (kind == RACE_NONE && race_delay < 0) begin
      race_delay = tlast - seq_offer_edge[flushed];
      note($sformatf("flush race: flushed tile %0d (case tile %0d, %0d points) offered at core edge %0d, TLAST taken at edge %0d",
                     flushed, race_flushed, tile_beats[race_flushed], seq_offer_edge[flushed], tlast));
    end else if (tlast != release_edge + race_delay) begin
      fail($sformatf("%s: flushed TLAST taken at core edge %0d, %0d edges after the offer instead of %0d", who, tlast,
                     tlast - seq_offer_edge[flushed], race_delay));
    end
    if (kind == RACE_WRITE && landed && tlast == release_edge + race_delay) begin
      if (first == last)
        race_exact[offset - RACE_FIRST] = 1'b1;
      else begin
        race_window[offset - RACE_FIRST] = 1'b1;
        note($sformatf("%s: acknowledge at %s or %s, an edge in the crossing window, and both outcomes are the same",
                       who, race_offset(first - tlast), race_offset(last - tlast)));
      end
    end

    // Each tile behind processed or dropped whole. A tile that waits with nothing taken for
    // RACE_WAIT_CYCLES has met a stopped engine.
    stopped = 1'b0;
    for (int i = 0; i < 2; i++) begin
      for (wait_cycles = 0; wait_cycles < RACE_WAIT_CYCLES && !seq_ended[behind[i]]; wait_cycles++)
        core_cycles(1);
      if (!seq_ended[behind[i]]) begin
        reg_read(CTRL, control);
        read_status(status);
        fail($sformatf("%s: engine stopped with tile %0d waiting, %0d of %0d points taken: CTRL %08h, STATUS %08h, s_axis_pts_tready low for %0d cycles",
                       who, behind[i], seq_accepted[behind[i]], tile_beats[race_behind[i]], control, status, wait_cycles));
        if (seq_accepted[behind[i]] != 0)
          finish_run();

        // FLUSH cleared by firmware: the waiting tiles then run
        for (int j = i; j < 2; j++)
          seq_cut[behind[j]] = 1'b0;
        stopped = 1'b1;
        set_run(RUN);
        for (int j = 0; j < RACE_WAIT_CYCLES && !seq_ended[behind[i]]; j++)
          core_cycles(1);
        if (!seq_ended[behind[i]]) begin
          fail($sformatf("%s: tile %0d still waits after FLUSH was cleared", who, behind[i]));
          finish_run();
        end
      end
      if (!seq_cut[behind[i]]) begin
        for (wait_cycles = 0; wait_cycles < RACE_WAIT_CYCLES && seq_received[behind[i]] < tile_voxels[race_behind[i]];
             wait_cycles++)
          core_cycles(1);
        if (seq_received[behind[i]] < tile_voxels[race_behind[i]]) begin
          fail($sformatf("%s: tile %0d sent %0d of %0d voxels in %0d cycles after its TLAST", who, behind[i],
                         seq_received[behind[i]], tile_voxels[race_behind[i]], wait_cycles));
          seq_abandoned[behind[i]] = 1'b1;
        end else
          finish_tile(behind[i]);
      end else if (seq_accepted[behind[i]] != tile_beats[race_behind[i]])
        fail($sformatf("%s: tile %0d dropped after %0d of %0d points", who, behind[i], seq_accepted[behind[i]],
                       tile_beats[race_behind[i]]));
    end

    // Idle with nothing left
    wait_idle();
    processed = 0;
    voxels = 0;
    for (int i = 0; i < 2; i++)
      if (!seq_cut[behind[i]]) begin
        processed++;
        voxels += tile_voxels[race_behind[i]];
      end
    reg_read(CTRL, control);
    read_status(status);
    reg_read(TILE_COUNT, count);
    if (control[1:0] !== RUN[1:0])
      fail($sformatf("%s: CTRL reads %08h at the end, expected RUN only", who, control));
    if ((status & (BUSY | ABORT | DONE | PHASE)) !== 32'h0) begin
      fail($sformatf("%s: STATUS %08h at the end, expected idle", who, status));
      reg_write(STATUS, status & (DONE | SATURATED | CLAMPED));
      status_clamped = 1'b0;
    end
    if (int'(count) != count_before + processed)
      fail($sformatf("%s: TILE_COUNT went from %0d to %0d with %0d tiles processed", who, count_before, count, processed));
    if (voxels_taken - voxels_before != voxels)
      fail($sformatf("%s: %0d voxels sent, expected %0d", who, voxels_taken - voxels_before, voxels));
    if (drive_seq != released || s_axis_pts_tvalid)
      fail($sformatf("%s: points left at the source, tile %0d beat %0d", who, drive_seq, drive_beat));
    if (m_axis_vox_tvalid !== 1'b0)
      fail($sformatf("%s: a voxel beat is pending at the end", who));
    if (kind == RACE_WRITE)
      note($sformatf("%s (core edge %0d, T at %0d): tile %0d %s, tile %0d %s%s", who, first, tlast,
                     behind[0], seq_cut[behind[0]] ? "dropped" : "processed",
                     behind[1], seq_cut[behind[1]] ? "dropped" : "processed",
                     stopped ? " once firmware had cleared FLUSH" : ""));
    else if (kind == RACE_NONE && race_start < 0) begin
      // The start opens the input stage's clock gate, and tready rises once that clock has
      // run two cycles, so the first point is taken at the third edge after the start
      race_start = edge_after(1'b0, seq_first_time[behind[0]]) - 3 - tlast;
      note($sformatf("flush race: tile %0d behind the flush took its first point at %s, so it started at %s", behind[0],
                     race_offset(race_start + 3), race_offset(race_start)));
    end
  endtask

  // Firmware writes RUN and FLUSH while the source is between tiles, and writes them again
  // once for each edge from T + RACE_FIRST to T + RACE_LAST around the edge T that takes the
  // flushed TLAST. Two tiles follow the flushed one at once.
  task automatic test_flush_race();
    int own_tiles;
    int shortest;
    int exact;
    string window;
    string missed;
    logic [31:0] data;
    bit cleared;
    // The first tile behind has voxels in all four banks, so that every bank reads means
    // in this run, and the second is the shortest left
    // Tiles of the run's own case only, not the timed tiles played behind it
    own_tiles = timed_case_first > 0 ? timed_case_first : tile_total;
    race_flushed = -1;
    for (int t = 0; t < own_tiles; t++)
      if (!tile_aborted[t] && (race_flushed < 0 || tile_beats[t] > tile_beats[race_flushed]))
        race_flushed = t;
    race_behind = '{-1, -1};
    for (int i = 0; i < 2; i++) begin
      shortest = -1;
      for (int t = 0; t < own_tiles; t++)
        if (!tile_aborted[t] && t != race_flushed && t != race_behind[0] && (i == 1 || voxel_banks(t) == 4'hF)
            && (shortest < 0 || tile_beats[t] < tile_beats[shortest]))
          shortest = t;
      race_behind[i] = shortest;
    end
    if (race_behind[0] < 0 || race_behind[1] < 0 || tile_beats[race_flushed] < 8) begin
      fail("case needs a tile of 8 points or more, a tile of all four banks and one more tile, none of them aborted");
      finish_run();
    end
    for (int i = 0; i < 8; i++)
      if ((tile_config(race_behind[0], i) & CONFIG_MASK[i]) !== (tile_config(race_behind[1], i) & CONFIG_MASK[i])) begin
        fail($sformatf("case tiles %0d and %0d have different configurations", race_behind[0], race_behind[1]));
        finish_run();
      end
    // Behind the timed tiles the weight image is the timing case's, so the run's own is
    // read again before the power-up loads it
    if (own_tiles < tile_total)
      $readmemh({"tests/cases/", case_name, "/wgt.hex"}, weight_memory);

    // The edges are counted from a source at one point a cycle and a sink that never stalls
    gap_percent = 0;
    stall_percent = 0;
    power_up(40, 4, 32'h0);
    program_config(race_behind[0]);

    // Ordinary flushes: the delay from offer to TLAST, the start of the tile behind, and
    // the first edge at which CTRL reads FLUSH = 0. A read at T returns the bit from
    // before the TLAST is taken.
    race_trial(0, RACE_NONE, data);
    cleared = 1'b0;
    for (int offset = 0; offset <= FLUSH_CLEARED_BY && !cleared; offset++) begin
      race_trial(offset, RACE_READ, data);
      if (data[1] !== 1'b1 && offset == 0) begin
        cleared = 1'b1;
        fail($sformatf("flush race: CTRL read at T returned %08h, FLUSH clear before the flushed TLAST", data));
      end else if (data[1] !== 1'b1) begin
        cleared = 1'b1;
        note($sformatf("flush race: CTRL first reads FLUSH = 0 at %s (%08h)", race_offset(offset), data));
      end
    end
    if (!cleared)
      fail($sformatf("flush race: CTRL still reads FLUSH = 1 at %s after an ordinary flush", race_offset(FLUSH_CLEARED_BY)));

    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++)
      race_trial(offset, RACE_WRITE, data);

    // Edges reached
    exact = 0;
    window = "";
    missed = "";
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      if (race_exact[offset - RACE_FIRST])
        exact++;
      else if (race_window[offset - RACE_FIRST])
        window = {window, " ", race_offset(offset)};
      else
        missed = {missed, " ", race_offset(offset)};
    end
    note($sformatf("flush race: writes acknowledged exactly at %0d of %0d edges from %s to %s; only in the crossing window:%s; missed:%s",
                   exact, RACE_LAST - RACE_FIRST + 1, race_offset(RACE_FIRST), race_offset(RACE_LAST),
                   window == "" ? " none" : window, missed == "" ? " none" : missed));
    for (int offset = RACE_TAKEN_UP; offset <= RACE_TAKEN_UP + 2; offset++)
      if (!race_exact[offset - RACE_FIRST])
        fail($sformatf("flush race: no write acknowledged exactly at %s", race_offset(offset)));
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real period_option;
    for (int s = 0; s < MAX_SEQ; s++) begin
      seq_accepted[s] = 0;
      seq_started[s] = 1'b0;
      seq_ended[s] = 1'b0;
      seq_cut[s] = 1'b0;
      seq_abandoned[s] = 1'b0;
      seq_abort_seen[s] = 1'b0;
      seq_abort_cleared[s] = 1'b0;
      seq_received[s] = 0;
      seq_first_time[s] = -1.0;
      seq_tlast_time[s] = -1.0;
      seq_first_out_time[s] = -1.0;
      seq_last_out_time[s] = -1.0;
      seq_offer_edge[s] = -1;
      seq_tlast_edge[s] = -1;
      seq_clamped_after[s] = -1;
    end
    for (int t = 0; t < MAX_TILES; t++)
      tile_tlast_delay[t] = -1;
    forget_core_state();

    if ($value$plusargs("period_ns=%f", period_option))
      core_period = period_option;
    core_period_ps = core_period * 1000.0;
    period_ps = int'(core_period_ps);

    // Shortest core reset: twice 8 core_clk cycles and the whole cycles that cover three
    // hclk cycles
    core_reset_cycles = 2 * (8 + int'($ceil(3.0 * HCLK_PERIOD * 1000.0 / core_period_ps - 1.0e-6)));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("channels=%d", channels_option));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("timed=%s", timed_case));
    if (!$value$plusargs("timed_seed=%d", timed_seed))
      timed_seed = seed;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    if (case_name == "")
      case_name = test_name;
    if (timeout_us == 0)
      timeout_us = 600;
    note($sformatf("test %s, case %s, seed %0d, core period %0.3f ns, core reset %0d cycles", test_name, case_name, seed,
                   core_period, core_reset_cycles));

    load_case(case_name);
    start_clocks();
    fork
      stream_engine();
      ahb_server();
      firmware_server();
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0d us", timeout_us));
        finish_run();
      end
    join_none
    engine_on = 1'b1;
    #(HCLK_PERIOD * 2);
    checks_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "small": test_stream(1'b1, 1);
      "full": test_stream(1'b0, 2);
      "overflow": test_overflow();
      "abort_pair": test_abort_pair();
      "config": test_config();
      "commit_race": test_commit_race();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "reset_edge": test_reset_edge();
      "timing": test_timed(1'b0);
      default: fail({"unknown test ", test_name});
    endcase
    if (timed_case != "")
      test_timed(1'b1);

    // The flush race rides last on the small run, from a fresh power-up, because the
    // sign-off command takes at most twelve runs
    if (test_name == "small")
      test_flush_race();

    core_cycles(20);
    finish_run();
  end

endmodule
