`timescale 1ns/1ps
// Self-checking top-level testbench of the FlexE shim transmit block.

// KNOWN LIMITS
// Checked loosely, and why:
// - Overhead fields may carry any value written between the setup of a write and 64 cycles
//   after its completion, since the specification fixes only the later bound.
// - cl_ready is held to at most one ready client (two while a switch is pending), to clients
//   with slots and to enabled ones. The grant order of kept grants is not modelled, so lost
//   beats, overflow and throughput are judged by the scoreboard and by rates with margins.
// - Idle deletion and insertion are matched per client in order, but the fill is not seen at
//   the ports, so which Idle is deleted is not checked. The Idle blocks deleted between two
//   packets are held to a round of the client's blocks for each beat that carried them, and
//   the counters are checked as totals and bounds. Only one_client's phase of deletion across
//   beats holds the fill above HIGH_WM throughout, and there every Idle between packets must go.
// - Blocks dropped by a behind client are found by search up to its next start block. At the
//   end of a run, a client still behind has its blocks that never left taken as dropped up to
//   its next start block, since its source may stop before sending one. A client marked behind
//   between packets drops Idle blocks that match inserted ones, so the runs with pauses hold
//   CNT_DROPPED only to at least the drops seen.
// - The ppm run bounds the deleted and inserted counts by what the clients can hold between
//   source and reader (derived at the test), about a third of the counts expected.
// - The switch round is derived from the rounds at the setup and 64 cycles after the request;
//   a run whose two ends give different frames stops as a bench error.
// - Within 2,048 cycles of a write to the calendar in use, whose outputs are left open by the
//   specification, traffic runs in one phase only, and there each slot block is checked only
//   against the owner of its position. A counter write that meets events is not timed.
// - After a core reset an APB access sampled before the fourth apb_clk edge may end either way.
// - While PAD_INTERVAL is written near a boundary the clients are idle, and a block is matched
//   only as Idle, error or overhead until the boundary that took the new value is known.
// - Requests that put an overhead group and its pad pair at every lane are steered by the
//   model's own lookahead, so a design whose stream differs fails the stream check first.
// - A newly enabled or behind client has no bound on its first grant in the specification, so
//   the phases wait up to 5,000 cycles for a source to start or to reach its pause.
// - A restart after an underrun may land one round later than LOW_WM + 1 rounds after the
//   round last requested when its start block was taken, since the edge at which the reader's
//   round is read is not given. Grant kinds are not seen at the ports, so that a behind client
//   gets no urgent grant is not checked.
module olbia_fxs_tb;
  import fxs_model_pkg::*;
  import fxs_tb_pkg::*;

  localparam int NUM_CLIENTS = 24;
  localparam int ENABLE_LAG  = 4;         // core cycles from a disabling write to a low ready

  // REGISTER ADDRESSES
  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CONFIG       = 12'h004;
  localparam logic [11:0] A_GROUP        = 12'h008;
  localparam logic [11:0] A_INSTANCE     = 12'h00C;
  localparam logic [11:0] A_PHY_NUMBER   = 12'h010;
  localparam logic [11:0] A_CAL_REPEAT   = 12'h014;
  localparam logic [11:0] A_PAD_INTERVAL = 12'h018;
  localparam logic [11:0] A_CAL_CTRL     = 12'h020;
  localparam logic [11:0] A_CNT_DELETED  = 12'h040;
  localparam logic [11:0] A_CNT_INSERTED = 12'h044;
  localparam logic [11:0] A_CNT_UNDERRUN = 12'h048;
  localparam logic [11:0] A_CNT_DROPPED  = 12'h04C;
  localparam logic [11:0] A_CNT_PROTOCOL = 12'h050;
  localparam logic [11:0] A_CNT_LATE     = 12'h054;
  localparam logic [11:0] A_CLIENT_CFG   = 12'h100;
  localparam logic [11:0] A_CAL_A        = 12'h400;
  localparam logic [11:0] A_CAL_B        = 12'h600;

  // CLOCKS AND RESETS
  real  period_ns     = 1.0;
  real  apb_period_ns = 10.004;
  logic core_clk      = 1'b0;
  logic apb_clk       = 1'b0;
  logic core_rst_n    = 1'b1;
  logic apb_rst_n     = 1'b1;

  // DUT PORTS
  logic                   cl_valid      = 1'b0;
  logic [5:0]             cl_client     = '0;
  logic [3:0]             cl_count      = '0;
  logic [527:0]           cl_data       = '0;
  logic [NUM_CLIENTS-1:0] cl_ready;
  logic [3:0]             pcs_req       = '0;
  logic [527:0]           pcs_data;
  logic [3:0]             pcs_count;
  logic                   mgmt_valid    = 1'b0;
  logic [1:0]             mgmt_instance = '0;
  logic                   mgmt_channel  = 1'b0;
  logic [65:0]            mgmt_data     = '0;
  logic                   mgmt_ready;
  logic                   apb_psel      = 1'b0;
  logic                   apb_penable   = 1'b0;
  logic                   apb_pwrite    = 1'b0;
  logic [11:0]            apb_paddr     = '0;
  logic [31:0]            apb_pwdata    = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en       = 1'b0;
  logic [15:0]            scan_in       = '0;
  logic [15:0]            scan_out;

  olbia_fxs dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .cl_valid      (cl_valid),
    .cl_client     (cl_client),
    .cl_count      (cl_count),
    .cl_data       (cl_data),
    .cl_ready      (cl_ready),
    .pcs_req       (pcs_req),
    .pcs_data      (pcs_data),
    .pcs_count     (pcs_count),
    .mgmt_valid    (mgmt_valid),
    .mgmt_instance (mgmt_instance),
    .mgmt_channel  (mgmt_channel),
    .mgmt_data     (mgmt_data),
    .mgmt_ready    (mgmt_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string           test_name     = "workload";
  bit              verbose       = 1'b0;
  bit              lenient       = 1'b0;
  int              mute_client   = -1;     // +mute_client=N keeps source N silent, to test the window checks
  int              lenient_count = 0;
  int              verbose_count = 0;
  longint          verbose_from  = 0;
  longint unsigned seed          = 1;
  longint          watchdog_ns   = 400000;
  longint          cyc           = 0;      // core edges since time 0
  int              core_high     = 0;      // edges since core_rst_n was sampled high
  int              prev_high     = 0;
  bit              core_seen_low = 1'b0;
  longint          reset_count   = 0;
  longint          reset_start   = -1;     // edge at which the last core reset was seen
  longint          reset_end     = -1;     // edge 34 of the last core reset
  int              apb_high      = 0;      // apb edges since apb_rst_n was sampled high
  bit              apb_seen_low  = 1'b0;
  bit              finished      = 1'b0;
  real             leave_time    = 0.0;    // time of edge 34, when the core left reset
  longint          cal_quiet_until   = 0;  // a write to the calendar in use disturbs traffic until then
  longint          switch_allowed_at = 0;  // slot lists of the other calendar are derived by then

  // MODEL AND SCOREBOARD
  fxs_stream_model model;
  client_source    source [NUM_CLIENTS];
  client_board     board  [NUM_CLIENTS];
  tb_random        bench_random;
  logic [7:0]      cal_table [2][80];
  int              slot_counts [2][NUM_CLIENTS];
  int              counted_slots [2] = '{-1, -1};   // num_slots of the counts, -1 after a calendar write
  bit              cfg_phy_200g;
  int              cfg_cal_repeat;
  int              cfg_pad_interval;
  int              enable_state [NUM_CLIENTS];   // 0 off, 1 on, 2 changing
  longint          enable_since [NUM_CLIENTS];
  int              low_wm  [NUM_CLIENTS];
  int              high_wm [NUM_CLIENTS];
  int              client_of_role [NUM_CLIENTS];   // drawn per seed
  tb_random        setup_random;                   // client numbers and watermarks
  field_history    hist_rpf;
  field_history    hist_group;
  field_history    hist_phy;
  field_history    hist_instance [4];
  field_history    hist_cr;
  field_history    hist_ca;
  field_history    hist_cal [2][80];

  // EGRESS PIPELINE OF THE BENCH
  int              pipe_count [8];
  longint          pipe_cycle [8];
  position_t       pipe_pos   [8][8];

  // REQUEST PATTERNS
  typedef enum int {REQ_ZERO, REQ_AVERAGE, REQ_PEAK, REQ_RANDOM, REQ_ONE, REQ_JOINT, REQ_LANE, REQ_PLAN, REQ_LIMIT} req_mode_t;
  req_mode_t       req_mode      = REQ_ZERO;
  int              req_pattern [4];
  int              req_phase     = 0;
  logic [3:0]      req_driven    = '0;
  int              lane_slot     = 0;       // calendar position held at one lane
  int              lane_target   = 0;
  int              lane_distance = -1;      // positions to its next block, -1 unknown
  int              limit_peak    = 50;      // cycles of eight blocks in each 64
  int              limit_phase   = 0;
  bit              req_lane_driven = 1'b0;  // the request driven was steered
  bit              pipe_lane [8];
  longint          lane_served   = 0;       // blocks of that position in steered requests
  longint          lane_sent     = 0;       // of them, left at the lane
  longint          lane_missed   = 0;

  // BEATS AND PROTOCOL ERRORS
  typedef enum int {BAD_NONE, BAD_NOT_PERMITTED, BAD_COUNT_ZERO, BAD_COUNT_HIGH, BAD_CLIENT} bad_beat_t;
  bad_beat_t       bad_request   = BAD_NONE;
  int              bad_client    = 0;
  bit              beat_driven   = 1'b0;
  bit              beat_good     = 1'b0;
  int              beat_client   = 0;
  int              beat_count    = 0;
  logic [65:0]     beat_blocks [8];
  bit              beat_bad      = 1'b0;
  logic [NUM_CLIENTS-1:0] ready_prev = '0;
  logic [NUM_CLIENTS-1:0] ready_seen = '0;   // cl_ready seen since the source was started
  longint          protocol_expected = 0;
  bit              any_greedy        = 1'b0;
  bit              switch_window     = 1'b0;
  bit              arm_on_reset      = 1'b0;

  // MANAGEMENT PORT
  int              mgmt_auto_percent = 0;
  int              mgmt_auto_channel = -1;  // -1 either
  int              mgmt_auto_instances = 4;
  typedef struct {
    logic [65:0] data;
    longint      accepted;
  } mgmt_entry_t;
  logic [68:0]     mgmt_offer [$];          // {channel, instance, block}
  mgmt_entry_t     mgmt_queue [8][$];       // 2 * instance + channel
  bit              mgmt_taking  = 1'b0;
  logic [68:0]     mgmt_taking_block;
  longint          mgmt_carried = 0;
  longint          mgmt_carried_by [8];
  longint          mgmt_held_apart [8];     // Idle sent while the other channel had a block waiting
  logic [65:0]     oh_block0_seen [4];
  logic [65:0]     oh_block1_seen [4];
  int              oh_frame_seen  [4][2];

  // OVERHEAD GROUP AND PAD PAIR IN ONE REQUEST
  bit              joint_on         = 1'b0;
  bit              joint_open       = 1'b0;
  int              joint_offset     = 0;     // lane of the first overhead block
  int              joint_first_size = 0;     // request that holds it
  int              joint_in_request = 0;
  int              joint_pads       = 0;
  string           joint_pieces     = "";
  int              joint_groups     = 0;
  int              joint_distance   = -1;    // positions to the next joint group, -1 unknown
  int              joint_offsets [8];
  bit              joint_pairs [8][9];       // [lane][request size]
  int              joint_cuts [string];
  int              joint_targets [$];        // 16 * lane + request size
  int              joint_target_at  = 0;

  // PAD_INTERVAL WRITTEN NEAR A BOUNDARY
  bit              pad_trial        = 1'b0;  // outputs kept for matching after the trial
  int              pad_plan [longint];       // request by edge
  int              pad_requests [$];
  longint          pad_request_edges [$];
  logic [65:0]     pad_blocks [$];           // output lanes in stream order
  int              pad_old_offsets [$];      // closing request to setup phase, target used the old value
  int              pad_new_offsets [$];

  // STREAM AFTER A PHY_MODE WRITE IN TRAFFIC
  bit              free_stream      = 1'b0;  // requests that the stream model does not follow
  bit              pipe_free [8];
  bit              free_recording   = 1'b0;
  logic [65:0]     free_blocks [$];          // output lanes of free requests in stream order

  // RESTART WATCH
  int              watch_client      = -1;
  logic [65:0]     watch_block;
  bit              watch_taken       = 1'b0;
  longint          watch_taken_edge  = 0;
  int              watch_taken_round = 0;
  int              watch_out_round   = -1;
  int              last_slot_round   = 0;   // round of the last slot position requested

  // BACK-TO-BACK BEATS
  int              last_beat_client = -1;
  int              last_beat_count  = 0;
  longint          last_beat_edge   = -10;
  longint          back_to_back [NUM_CLIENTS];
  longint          between_idles_out [NUM_CLIENTS];   // Idle blocks out while the client is between packets at the reader

  // MEASUREMENT
  bit              measuring       = 1'b0;
  longint          window_cycles   = 0;
  longint          window_blocks   = 0;      // client blocks matched at the PCS port
  longint          window_inserted = 0;
  longint          window_errors   = 0;
  longint          window_accepted  [NUM_CLIENTS];
  longint          window_beats     [NUM_CLIENTS];
  longint          window_positions [NUM_CLIENTS];
  int              window_backlog   [NUM_CLIENTS];   // largest source backlog
  longint          window_held      [NUM_CLIENTS];   // backlog and blocks not yet out, at the start
  longint          window_idles     [NUM_CLIENTS];   // inserted Idle blocks before the window
  longint          window_ready     [NUM_CLIENTS];   // cycles with cl_ready high
  longint          assigned_positions = 0;
  longint          unassigned_positions = 0;
  longint          overhead_seen = 0;
  longint          pads_seen = 0;
  longint          inserted_total = 0;     // Idle blocks inserted, as seen at the PCS port
  longint          inserted_ring [4096];   // inserted_total by output cycle
  longint          latency_answers = 0;    // nonzero answers found LATENCY edges after their request
  longint          latency_misses  = 0;

  // FAILURE REPORT
  string deferred_failure = "";

  function automatic void fail(string reason);
    if (finished)
      return;
    if (lenient) begin
      lenient_count++;
      if (lenient_count <= 30)
        $display("cycle %0d: (lenient) %s", cyc, reason);
      if (deferred_failure == "")
        deferred_failure = $sformatf("cycle %0d: %s", cyc, reason);
      return;
    end
    finished = 1'b1;
    $display("cycle %0d: pcs_req %0d pcs_count %0d cl_ready %h mgmt_ready %b apb_pready %b apb_pslverr %b",
             cyc, req_driven, pcs_count, cl_ready, mgmt_ready, apb_pready, apb_pslverr);
    $display("model: round %0d, groups %0d, pad count %0d, calendar %0d", model.round, model.group_count,
             model.pad_count, model.cal_in_use);
    $display("run %s: %0d core cycles", test_name, cyc);
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cyc, reason);
    $finish;
  endfunction

  // A failure that lets the run go on, reported at its end.

  function automatic void fail_later(string reason);
    $display("cycle %0d: %s", cyc, reason);
    if (deferred_failure == "")
      deferred_failure = $sformatf("cycle %0d: %s", cyc, reason);
  endfunction

  // CLOCKS
  always #(period_ns / 2.0) core_clk = ~core_clk;

  // The APB edges sweep every phase against core_clk but stay on odd picoseconds, so
  // at a 1 ns core period no APB edge falls in the time step of a core edge, where
  // the bench's APB and core processes would run in an order the simulator chooses.
  initial begin
    #(3.371);
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    if (!core_rst_n) begin
      core_high     = 0;
      core_seen_low = 1'b1;
    end else if (core_high < 1000000) begin
      core_high = core_high + 1;
      if (core_high == 34)
        leave_time = $realtime;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_high     = 0;
      apb_seen_low = 1'b1;
    end else if (apb_high < 1000000) begin
      apb_high = apb_high + 1;
    end
  end

  // WATCHDOG
  initial begin
    #(1.0);
    while ($realtime < real'(watchdog_ns))
      #(1000.0);
    lenient = 1'b0;
    fail("watchdog: the run did not end in time");
  end

  // APB OUTPUTS IN APB RESET
  always @(negedge apb_clk) begin
    if (apb_seen_low && apb_high <= 1) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
        fail("APB outputs are not 0 while the APB side is in reset");
    end
  end

  // CLIENT NUMBERS
  // Each seed draws the client number that plays each role of a test, so that a fault in
  // one client context is not caught only where a test puts a fixed client. workload takes
  // roles 0 to 17 and sixteen roles 8 to 23, so one seed reaches every context.
  function automatic void draw_clients();
    int    swap_at;
    int    swap_value;
    string numbers;
    setup_random = new(seed + 64'h0C11_E475);
    for (int c = 0; c < NUM_CLIENTS; c++)
      client_of_role[c] = c;
    for (int k = NUM_CLIENTS - 1; k > 0; k--) begin
      swap_at                 = setup_random.range(0, k);
      swap_value              = client_of_role[k];
      client_of_role[k]       = client_of_role[swap_at];
      client_of_role[swap_at] = swap_value;
    end
    numbers = "";
    for (int c = 0; c < NUM_CLIENTS; c++)
      numbers = {numbers, $sformatf(" %0d", client_of_role[c])};
    $display("clients of roles 0 to %0d:%s", NUM_CLIENTS - 1, numbers);
  endfunction

  function automatic int client_for(int role);
    return client_of_role[role];
  endfunction

  function automatic void take_roles(ref int clients[$]);
    foreach (clients[i])
      clients[i] = client_for(clients[i]);
  endfunction

  // CALENDAR OWNERS
  function automatic int owner(bit cal, int slot);
    logic [7:0] entry;
    entry = cal_table[cal][slot];
    if (!entry[7] || int'(entry[5:0]) >= NUM_CLIENTS)
      return -1;
    return int'(entry[5:0]);
  endfunction

  // Slot counts are kept per calendar and taken again after a calendar write or a change
  // of the slot count, because the ready check asks for them in every cycle.
  function automatic int slots_of(bit cal, int client);
    int holder;
    if (counted_slots[cal] != model.num_slots) begin
      for (int c = 0; c < NUM_CLIENTS; c++)
        slot_counts[cal][c] = 0;
      for (int k = 0; k < model.num_slots; k++) begin
        holder = owner(cal, k);
        if (holder >= 0)
          slot_counts[cal][holder]++;
      end
      counted_slots[cal] = model.num_slots;
    end
    if (client < 0 || client >= NUM_CLIENTS)
      return 0;
    return slot_counts[cal][client];
  endfunction

  // The Idle blocks that one beat may lose: a round of the client's blocks. The larger
  // count of the two calendars is taken, and a whole beat while a write to the calendar in
  // use settles.
  function automatic int round_blocks(int client);
    int most;
    if (cyc < cal_quiet_until || owners_only())
      return 8;
    most = (slots_of(1'b0, client) > slots_of(1'b1, client)) ? slots_of(1'b0, client) : slots_of(1'b1, client);
    return (most == 0 || most > 8) ? 8 : most;
  endfunction

  // CORE RESET OF THE BENCH STATE
  function automatic void bench_core_reset();
    model.reset(1'b0, 1023, 163830);
    cfg_phy_200g     = 1'b0;
    cfg_cal_repeat   = 1023;
    cfg_pad_interval = 163830;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      source[c].clear();
      board[c].clear_all();
      enable_state[c] = 0;
      enable_since[c] = cyc;
      low_wm[c]       = 3;
      high_wm[c]      = 8;
    end
    counted_slots[0] = -1;
    counted_slots[1] = -1;
    for (int k = 0; k < 80; k++) begin
      cal_table[0][k] = 8'h00;
      cal_table[1][k] = 8'h00;
      hist_cal[0][k].reset(0);
      hist_cal[1][k].reset(0);
    end
    hist_rpf.reset(0);
    hist_group.reset(0);
    hist_phy.reset(1);
    for (int i = 0; i < 4; i++) begin
      hist_instance[i].reset(0);
      mgmt_queue[2 * i].delete();
      mgmt_queue[2 * i + 1].delete();
      oh_frame_seen[i][0]     = -1;
      oh_frame_seen[i][1]     = -1;
    end
    hist_cr.reset(0);
    hist_ca.reset(0);
    for (int j = 0; j < 8; j++)
      pipe_count[j] = 0;
    protocol_expected    = 0;
    last_beat_client     = -1;
    for (int c = 0; c < NUM_CLIENTS; c++)
      back_to_back[c] = 0;
    mgmt_carried         = 0;
    for (int q = 0; q < 8; q++) begin
      mgmt_carried_by[q] = 0;
      mgmt_held_apart[q] = 0;
    end
    if (arm_on_reset) begin
      arm_on_reset = 1'b0;
      arm_first_accesses();
    end
    assigned_positions   = 0;
    unassigned_positions = 0;
    overhead_seen        = 0;
    pads_seen            = 0;
  endfunction

  // OVERHEAD CHECKS
  function automatic bit history_allows_phy_map(longint t, int frame, logic [7:0] map);
    logic [31:0] value;
    value = hist_phy.certain(t);
    if (phy_map_byte(frame, value[7:0]) == map)
      return 1'b1;
    for (int k = 0; k < hist_phy.values.size(); k++)
      if (hist_phy.t_setup[k] <= t && phy_map_byte(frame, hist_phy.values[k][7:0]) == map)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit history_allows_cal(longint t, bit cal, int position, int frame,
                                            logic [15:0] number);
    field_history h;
    logic [31:0]  value;
    if (frame >= 20 || position >= 80)
      return number == 16'h0000;
    h     = hist_cal[cal][position];
    value = h.certain(t);
    if (cal_client_number(value[7:0], frame, NUM_CLIENTS) == number)
      return 1'b1;
    for (int k = 0; k < h.values.size(); k++)
      if (h.t_setup[k] <= t && cal_client_number(h.values[k][7:0], frame, NUM_CLIENTS) == number)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int mgmt_waiting();
    int total;
    total = 0;
    for (int q = 0; q < 8; q++)
      total += mgmt_queue[q].size();
    return total;
  endfunction

  // A block taken at edge n+4 or earlier waits for the overhead block requested at edge n,
  // in its own channel's FIFO, whatever the other channel holds.
  function automatic bit mgmt_block_waits(int queue, longint t);
    return mgmt_queue[queue].size() > 0 && mgmt_queue[queue][0].accepted <= t + MGMT_WAIT_EDGES;
  endfunction

  function automatic void check_mgmt(int inst, int blk, logic [65:0] block, longint t);
    mgmt_entry_t head;
    int          channel;
    int          queue;
    int          other;
    channel = mgmt_channel_of(blk);
    queue   = 2 * inst + channel;
    other   = 2 * inst + 1 - channel;
    if (mgmt_block_waits(queue, t)) begin
      head = mgmt_queue[queue][0];
      if (block !== head.data)
        fail($sformatf("management block %0d (channel %0d) of instance %0d requested at edge %0d is %h, want %h taken at edge %0d",
                       blk, channel, inst, t, block, head.data, head.accepted));
      void'(mgmt_queue[queue].pop_front());
      mgmt_carried++;
      mgmt_carried_by[queue]++;
    end else if (!is_idle(block)) begin
      if (mgmt_queue[queue].size() > 0 && block === mgmt_queue[queue][0].data)
        fail($sformatf("management block %0d of instance %0d requested at edge %0d carries %h, taken only at edge %0d",
                       blk, inst, t, block, mgmt_queue[queue][0].accepted));
      else if (mgmt_queue[other].size() > 0 && block === mgmt_queue[other][0].data)
        fail($sformatf("management block %0d of instance %0d carries %h, which waits in the other channel",
                       blk, inst, block));
      else
        fail($sformatf("management block %0d (channel %0d) of instance %0d is %h with none waiting",
                       blk, channel, inst, block));
    end else if (mgmt_block_waits(other, t)) begin
      mgmt_held_apart[queue]++;
    end
  endfunction

  function automatic string overhead_name(position_t p, logic [65:0] block);
    return $sformatf("overhead block %0d of frame %0d instance %0d (group %0d, block %h)", p.blk, p.frame, p.inst,
                     p.group, block);
  endfunction

  function automatic void check_overhead(position_t p, logic [65:0] block, longint t);
    logic [63:0] payload;
    int          inst;
    int          position;
    int          frame_id;
    payload  = block[65:2];
    inst     = p.inst;
    frame_id = p.group / 8;
    case (p.blk)
      0: begin
        if (block[1:0] !== SYNC_CTRL || payload[7:0] !== 8'h4B || payload[35:32] !== 4'h5 ||
            payload[11] !== 1'b0 || payload[63:36] !== '0)
          fail($sformatf("%s has fixed fields wrong: %h", overhead_name(p, block), block));
        if (payload[8] !== p.c_bit)
          fail($sformatf("%s carries C %b, want %b", overhead_name(p, block), payload[8], p.c_bit));
        if (payload[9] !== (p.frame >= 16))
          fail($sformatf("%s carries OMF %b", overhead_name(p, block), payload[9]));
        if (!hist_rpf.allows(t, 32'(payload[10])))
          fail($sformatf("%s carries RPF %b", overhead_name(p, block), payload[10]));
        if (!hist_group.allows(t, 32'(payload[31:12])))
          fail($sformatf("%s carries group %h, want %h", overhead_name(p, block), payload[31:12],
                         hist_group.certain(t)));
        oh_block0_seen[inst]   = block;
        oh_frame_seen[inst][0] = frame_id;
      end
      1: begin
        if (block[1:0] !== SYNC_DATA || payload[63:16] !== '0)
          fail($sformatf("%s has fixed fields wrong: %h", overhead_name(p, block), block));
        if (!history_allows_phy_map(t, p.frame, payload[7:0]))
          fail($sformatf("%s carries PHY map %h", overhead_name(p, block), payload[7:0]));
        if (!hist_instance[inst].allows(t, 32'(payload[15:8])))
          fail($sformatf("%s carries instance number %h, want %h", overhead_name(p, block), payload[15:8],
                         hist_instance[inst].certain(t)));
        oh_block1_seen[inst]   = block;
        oh_frame_seen[inst][1] = frame_id;
      end
      2: begin
        position = p.frame * model.num_instances + inst;
        if (block[1:0] !== SYNC_DATA || payload[47:34] !== '0)
          fail($sformatf("%s has fixed fields wrong: %h", overhead_name(p, block), block));
        if (!history_allows_cal(t, 1'b0, position, p.frame, payload[15:0]))
          fail($sformatf("%s carries calendar A client %0d", overhead_name(p, block), payload[15:0]));
        if (!history_allows_cal(t, 1'b1, position, p.frame, payload[31:16]))
          fail($sformatf("%s carries calendar B client %0d", overhead_name(p, block), payload[31:16]));
        if (!hist_cr.allows(t, 32'(payload[32])))
          fail($sformatf("%s carries CR %b", overhead_name(p, block), payload[32]));
        if (!hist_ca.allows(t, 32'(payload[33])))
          fail($sformatf("%s carries CA %b", overhead_name(p, block), payload[33]));
        if (oh_frame_seen[inst][0] != frame_id || oh_frame_seen[inst][1] != frame_id)
          fail($sformatf("%s without blocks 0 and 1 of its frame", overhead_name(p, block)));
        if (payload[63:48] !== oh_crc16(oh_block0_seen[inst][65:2], oh_block1_seen[inst][65:2], payload[47:0]))
          fail($sformatf("%s carries CRC %h, want %h", overhead_name(p, block), payload[63:48],
                         oh_crc16(oh_block0_seen[inst][65:2], oh_block1_seen[inst][65:2], payload[47:0])));
      end
      default: begin
        check_mgmt(inst, p.blk, block, t);
      end
    endcase
  endfunction

  // READY BY CALENDAR POSITION
  // At most one client is ready in a cycle, two while a switch is pending, and
  // only a client with slots in a calendar that the pointer walks.
  function automatic void check_ready(longint e);
    int ready_count;
    bit other;
    if (e < cal_quiet_until)
      return;
    ready_count = $countones(cl_ready);
    other       = switch_window || model.switch_fixed || model.switch_pending;
    if (ready_count > (other ? 2 : 1))
      fail($sformatf("%0d clients are ready in one cycle (cl_ready %h)", ready_count, cl_ready));
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (cl_ready[c] === 1'b1 && slots_of(model.cal_in_use, c) == 0 && !(other && slots_of(!model.cal_in_use, c) > 0))
        fail($sformatf("cl_ready[%0d] is high for a client without slots", c));
  endfunction

  // Requests of 6.25 blocks a cycle on average, as the 400G PHY asks.
  function automatic int average_request();
    int n;
    if (req_phase == 0) begin
      case (bench_random.range(0, 3))
        0: req_pattern = '{8, 4, 6, 7};
        1: req_pattern = '{6, 6, 6, 7};
        2: req_pattern = '{5, 7, 7, 6};
        default: req_pattern = '{7, 8, 5, 5};
      endcase
    end
    n         = req_pattern[req_phase];
    req_phase = (req_phase + 1) % 4;
    return n;
  endfunction

  // OVERHEAD GROUP AND PAD PAIR: WHERE REQUESTS CUT THEM
  function automatic void record_joint();
    string key;
    joint_groups++;
    joint_offsets[joint_offset]++;
    joint_pairs[joint_offset][joint_first_size] = 1'b1;
    key = $sformatf("%0d/%0d:%s", joint_offset, joint_first_size, joint_pieces);
    if (joint_cuts.exists(key))
      joint_cuts[key]++;
    else
      joint_cuts[key] = 1;
  endfunction

  // Follows the served positions of one request.
  function automatic void track_joint();
    position_t p;
    joint_in_request = 0;
    if (joint_distance >= model.served_count)
      joint_distance -= model.served_count;
    else
      joint_distance = -1;
    for (int j = 0; j < model.served_count; j++) begin
      p = model.served[j];
      if (p.kind == POS_OVERHEAD && p.inst == 0) begin
        joint_open       = 1'b1;
        joint_offset     = j;
        joint_first_size = model.served_count;
        joint_pieces     = "";
        joint_in_request = 0;
        joint_pads       = 0;
      end
      if (!joint_open)
        continue;
      if (p.kind == POS_SLOT) begin
        joint_open = 1'b0;
        continue;
      end
      joint_in_request++;
      if (p.kind == POS_PAD) begin
        joint_pads++;
        if (joint_pads == 2) begin
          joint_pieces = {joint_pieces, $sformatf("%0d", joint_in_request)};
          record_joint();
          joint_open = 1'b0;
        end
      end
    end
    if (joint_open)
      joint_pieces = {joint_pieces, $sformatf("%0d+", joint_in_request)};
  endfunction

  // Steers the requests so that the next joint group starts at the target lane of a
  // request of the target size. The rest of the group is cut at random. Far from the
  // group the requests keep the average rate, so that no client is asked for more.
  function automatic int joint_request();
    int distance;
    int lane;
    int size;
    int n;
    if (joint_open) begin
      if (bench_random.chance(20))
        return 0;
      return bench_random.range(1, 8);
    end
    if (joint_distance < 0)
      joint_distance = model.distance_to_joint_group(2000);
    distance = joint_distance;
    lane     = joint_targets[joint_target_at] / 16;
    size     = joint_targets[joint_target_at] % 16;
    if (distance < 0 || distance > lane + 16)
      return average_request();
    if (distance > lane) begin
      n = 0;
      if (!bench_random.chance(10))
        n = bench_random.range(1, 8);
      return (n > distance - lane) ? distance - lane : n;
    end
    if (distance == lane) begin
      joint_target_at = (joint_target_at + 1) % joint_targets.size();
      return size;
    end
    return bench_random.range(1, 8);
  endfunction

  // ONE CALENDAR POSITION AT ONE LANE
  // Average requests, cut so that every block of calendar position lane_slot leaves at
  // lane lane_target. The two requests before it share the way to that lane, so that the
  // rate stays at the average.
  function automatic int lane_request();
    fxs_stream_model ahead;
    position_t       p;
    int              n;
    if (lane_distance < 0) begin
      ahead = model.clone();
      for (int d = 0; d < 200 && lane_distance < 0; d++) begin
        p = ahead.next_position();
        if (p.kind == POS_SLOT && p.slot == lane_slot)
          lane_distance = d;
      end
    end
    n = average_request();
    if (lane_distance > lane_target + 8 && lane_distance <= lane_target + 16)
      n = (lane_distance - lane_target) / 2;
    else if (lane_distance > lane_target && lane_distance <= lane_target + 8)
      n = lane_distance - lane_target;
    else if (lane_distance == lane_target && n <= lane_target)
      n = lane_target + 1;
    if (n > lane_distance)
      lane_distance = -1;
    else
      lane_distance -= n;
    return n;
  endfunction

  // The first block of the position may come too soon after the pattern starts to be
  // steered. Every later one must leave at the lane.
  function automatic void check_lane(int lane);
    if (lane == lane_target) begin
      lane_sent++;
    end else begin
      lane_missed++;
      if (lane_sent > 0 || lane_missed > 1)
        fail($sformatf("calendar position %0d left at lane %0d of a steered request, want lane %0d", lane_slot,
                       lane, lane_target));
    end
  endfunction

  function automatic void expect_lane_held();
    $display("calendar position %0d: %0d of %0d blocks of steered requests left at lane %0d", lane_slot, lane_sent,
             lane_served, lane_target);
    if (lane_sent == 0 || lane_sent + lane_missed != lane_served)
      fail($sformatf("calendar position %0d: %0d blocks left at lane %0d and %0d elsewhere, %0d were requested",
                     lane_slot, lane_sent, lane_target, lane_missed, lane_served));
  endfunction

  // ONE CORE CYCLE: CHECK THE OUTPUTS OF THE LAST EDGE, DRIVE THE NEXT
  function automatic void core_cycle();
    longint      e;
    int          slot;
    int          n;
    int          expected;
    int          client;
    int          ahead_owner;
    logic [65:0] block;
    position_t   p;
    bit          in_reset;
    bit          served;
    string       reason;
    int          best;
    int          best_size;
    int          size;
    logic [NUM_CLIENTS-1:0] ready_now;
    logic [63:0] junk;
    client_source chosen;
    longint      skipped_before;
    longint      inserted_before;
    longint      matched_before;
    bit          offer_now;
    logic        offer_channel;
    logic [1:0]  offer_instance;
    logic [63:0] offer_payload;
    logic [1:0]  offer_sync;
    bit          peak_full;

    if (finished)
      return;
    e        = cyc;
    in_reset = core_seen_low && core_high <= 34;
    served   = core_seen_low && core_high >= 35;

    // reset entry
    if (core_seen_low && core_high == 0 && (prev_high != 0 || reset_count == 0)) begin
      reset_count++;
      reset_start = e;
      bench_core_reset();
    end
    if (core_high == 34)
      reset_end = e;
    prev_high = core_high;

    // no traffic while a write to the calendar in use settles
    if (served && (req_driven != 0 || (beat_driven && beat_good)) && e < cal_quiet_until && !owners_only())
      fail("bench error: traffic within 2,048 cycles of a write to the calendar in use");

    // request sampled at this edge
    slot = int'(e % 8);
    pipe_cycle[slot] = e;
    pipe_free[slot]  = free_stream;
    if (served && free_stream) begin
      pipe_count[slot] = (req_driven > 4'd8) ? 8 : int'(req_driven);
    end else if (served) begin
      model.serve(int'(req_driven));
      pipe_count[slot] = model.served_count;
      pipe_lane[slot]  = req_lane_driven;
      for (int j = 0; j < model.served_count; j++) begin
        pipe_pos[slot][j] = model.served[j];
        if (model.served[j].kind == POS_SLOT)
          last_slot_round = model.served[j].round;
        if (req_lane_driven && model.served[j].kind == POS_SLOT && model.served[j].slot == lane_slot)
          lane_served++;
      end
      if (joint_on)
        track_joint();
      if (pad_trial) begin
        pad_requests.push_back(model.served_count);
        pad_request_edges.push_back(e);
      end
    end else begin
      pipe_count[slot] = 0;
    end

    // beat and management block sampled at this edge
    if (beat_driven && served && core_high >= 36) begin
      if (beat_good) begin
        if (verbose && e > verbose_from && e < verbose_from + 400)
          for (int j = 0; j < beat_count; j++)
            $display("cycle %0d: beat of client %0d lane %0d: %h", e, beat_client, j, beat_blocks[j]);
        board[beat_client].begin_beat(round_blocks(beat_client));
        for (int j = 0; j < beat_count; j++)
          board[beat_client].push_sent(beat_blocks[j]);
        if (beat_client == watch_client)
          for (int j = 0; j < beat_count; j++)
            if (!watch_taken && is_start(beat_blocks[j])) begin
              watch_taken       = 1'b1;
              watch_block       = beat_blocks[j];
              watch_taken_edge  = e;
              watch_taken_round = last_slot_round;
            end
        source[beat_client].accepted_blocks += beat_count;
        source[beat_client].beats++;
        if (measuring) begin
          window_accepted[beat_client] += beat_count;
          window_beats[beat_client]++;
        end
        if (beat_client == last_beat_client && e == last_beat_edge + 1 && beat_count == 8 && last_beat_count == 8)
          back_to_back[beat_client]++;
        last_beat_client = beat_client;
        last_beat_count  = beat_count;
        last_beat_edge   = e;
      end else if (beat_bad) begin
        protocol_expected++;
      end
    end
    if (mgmt_taking && served) begin
      if (int'(mgmt_taking_block[67:66]) < model.num_instances) begin
        mgmt_queue[2 * int'(mgmt_taking_block[67:66]) + int'(mgmt_taking_block[68])].push_back('{mgmt_taking_block[65:0], e});
        if (mgmt_queue[2 * int'(mgmt_taking_block[67:66]) + int'(mgmt_taking_block[68])].size() > MGMT_DEPTH + 1)
          fail("management FIFO took more than four blocks beyond the one being prepared");
      end else begin
        protocol_expected++;
      end
      void'(mgmt_offer.pop_front());
    end

    // outputs of this edge
    if ($isunknown(pcs_count) || $isunknown(cl_ready) || $isunknown(mgmt_ready))
      if (core_seen_low && core_high >= 1)
        fail("a control output is unknown");
    if (in_reset) begin
      if (pcs_count !== 4'd0 || pcs_data !== '0 || cl_ready !== '0 || mgmt_ready !== 1'b0)
        fail("outputs are not 0 while the core is in reset");
    end else if (core_seen_low) begin
      slot     = int'((e - LATENCY) % 8);
      expected = (pipe_cycle[slot] == e - LATENCY) ? pipe_count[slot] : 0;
      if (int'(pcs_count) != expected) begin
        latency_misses++;
        fail($sformatf("pcs_count %0d, want %0d for the request of cycle %0d", pcs_count, expected, e - LATENCY));
      end else if (expected > 0) begin
        latency_answers++;
      end
      for (int j = 0; j < 8; j++) begin
        block = pcs_data[66*j +: 66];
        if (j >= expected) begin
          if (block !== '0)
            fail($sformatf("lane %0d above pcs_count is %h, not 0", j, block));
          continue;
        end
        if (pad_trial) begin
          pad_blocks.push_back(block);
          continue;
        end
        if (pipe_free[slot]) begin
          if (free_recording)
            free_blocks.push_back(block);
          continue;
        end
        p = pipe_pos[slot][j];
        case (p.kind)
          POS_OVERHEAD: begin
            overhead_seen++;
            check_overhead(p, block, e - LATENCY);
          end
          POS_PAD: begin
            pads_seen++;
            if (block !== ERROR_BLOCK)
              fail($sformatf("pad block is %h", block));
          end
          default: begin
            if (owners_only()) begin
              check_slot_owner(p, block, e - LATENCY);
              continue;
            end
            client = owner(p.cal, p.slot);
            if (pipe_lane[slot] && p.slot == lane_slot)
              check_lane(j);
            if (client < 0) begin
              unassigned_positions++;
              if (block !== ERROR_BLOCK)
                fail($sformatf("unassigned slot %0d of round %0d sends %h", p.slot, p.round, block));
            end else begin
              assigned_positions++;
              if (verbose && is_error(block) && board[client].rx_errors < 3)
                $display("cycle %0d: error block for client %0d slot %0d round %0d; %0d blocks in flight, backlog %0d, ready %b",
                         e, client, p.slot, p.round, board[client].sent.size(), source[client].backlog.size(),
                         ready_prev[client]);
              if (client == watch_client && watch_taken && watch_out_round < 0 && block === watch_block)
                watch_out_round = p.round;
              if (is_idle(block) && !board[client].rx_in)
                between_idles_out[client]++;
              skipped_before  = board[client].skipped_idles;
              inserted_before = board[client].inserted;
              matched_before  = board[client].matched;
              reason = board[client].receive(block);
              inserted_total += board[client].inserted - inserted_before;
              if (measuring) begin
                window_positions[client]++;
                window_blocks   += board[client].matched - matched_before;
                window_inserted += board[client].inserted - inserted_before;
                if (is_error(block))
                  window_errors++;
              end
              if (verbose && (board[client].skipped_idles != skipped_before || board[client].inserted != inserted_before)
                  && verbose_count < 60 && e > verbose_from) begin
                verbose_count++;
                $display("cycle %0d: client %0d slot %0d round %0d: %0d idles deleted, %0d inserted; %0d blocks in flight, backlog %0d",
                         e, client, p.slot, p.round, board[client].skipped_idles - skipped_before,
                         board[client].inserted - inserted_before, board[client].sent.size(),
                         source[client].backlog.size());
              end
              if (reason != "") begin
                fail($sformatf("client %0d, slot %0d of round %0d (calendar %s): %s", client, p.slot,
                               p.round, p.cal ? "B" : "A", reason));
                board[client].resync(block);
              end
            end
          end
        endcase
      end
      for (int c = 0; c < NUM_CLIENTS; c++)
        if (enable_state[c] == 0 && cyc >= enable_since[c] + ENABLE_LAG && cl_ready[c] !== 1'b0)
          fail($sformatf("cl_ready[%0d] is high for a disabled client", c));
      check_ready(e);
    end
    if (measuring) begin
      window_cycles++;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (source[c].backlog.size() > window_backlog[c])
          window_backlog[c] = source[c].backlog.size();
        if (cl_ready[c] === 1'b1)
          window_ready[c]++;
      end
    end
    inserted_ring[e % 4096] = inserted_total;

    // rate-locked production, one block for each slot that the reader passes
    // Each owner of the slot in either calendar is credited while its own landing round
    // lies in that calendar, so that production follows a switch as the writers reach R.
    if (served && !free_stream) begin
      for (int j = 0; j < model.served_count; j++) begin
        p = model.served[j];
        if (p.kind != POS_SLOT)
          continue;
        for (int cal = 0; cal < 2; cal++) begin
          ahead_owner = owner(cal[0], p.slot);
          if (ahead_owner >= 0 && model.cal_of_round(p.round + source_lead(ahead_owner)) == cal[0])
            source[ahead_owner].slot_credit(ready_seen[ahead_owner]);
        end
      end
    end
    if (any_greedy)
      for (int c = 0; c < NUM_CLIENTS; c++)
        source[c].greedy_fill();

    // next beat
    ready_now   = cl_ready;
    beat_driven = 1'b0;
    beat_good   = 1'b0;
    beat_bad    = 1'b0;
    cl_valid    <= 1'b0;
    junk        = bench_random.next64();
    cl_client   <= junk[5:0];
    cl_count    <= junk[9:6];
    for (int j = 0; j < 8; j++)
      cl_data[66*j +: 66] <= {junk[2*j +: 2], (junk << (7 * j)) | (junk >> (64 - 7 * j))};
    if (served && core_high >= 35) begin
      best      = -1;
      best_size = 0;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (!ready_prev[c] || source[c].backlog.size() == 0)
          continue;
        size = source[c].beat_size();
        if (size > 0 && (best < 0 || source[c].backlog.size() > source[best].backlog.size())) begin
          best      = c;
          best_size = size;
        end
      end
      if (bad_request != BAD_NONE) begin
        beat_driven = 1'b1;
        beat_bad    = 1'b1;
        cl_valid   <= 1'b1;
        case (bad_request)
          BAD_NOT_PERMITTED: begin
            cl_client <= 6'(bad_client);
            cl_count  <= 4'd8;
            if (ready_prev[bad_client])
              fail("bench error: the client for a beat without permission is ready");
          end
          BAD_COUNT_ZERO: begin
            cl_client <= 6'(bad_client);
            cl_count  <= 4'd0;
          end
          BAD_COUNT_HIGH: begin
            cl_client <= 6'(bad_client);
            cl_count  <= 4'(bench_random.range(9, 15));
          end
          default: begin
            cl_client <= 6'(bench_random.range(NUM_CLIENTS, 63));
            cl_count  <= 4'(bench_random.range(1, 8));
          end
        endcase
        bad_request = BAD_NONE;
      end else if (best >= 0) begin
        beat_driven = 1'b1;
        beat_good   = 1'b1;
        beat_client = best;
        beat_count  = best_size;
        cl_valid   <= 1'b1;
        cl_client  <= 6'(best);
        cl_count   <= 4'(best_size);
        // The backlog is popped through a plain handle, because the simulator
        // applies a queue method on a member of an element of an array whose
        // size is not a power of two to an empty copy and writes that back.
        chosen = source[best];
        for (int j = 0; j < best_size; j++) begin
          beat_blocks[j] = chosen.backlog.pop_front();
          cl_data[66*j +: 66] <= beat_blocks[j];
        end
        if (chosen.backlog.size() == 0)
          chosen.flush = 1'b0;
      end
    end
    ready_prev = ready_now;
    ready_seen = ready_seen | ready_now;
    if (verbose && served && (e % 1000 == 0 || (e > verbose_from && e < verbose_from + 60)))
      $display("cycle %0d: round %0d, accepted %0d, cl_ready %h, backlog of client 0 %0d, in flight %0d",
               e, model.current_round(), source[0].accepted_blocks, ready_now, source[0].backlog.size(),
               board[0].sent.size());

    // next management block
    // One draw a statement, because the order of draws inside one expression is left open.
    offer_now = 1'b0;
    if (mgmt_auto_percent > 0 && mgmt_offer.size() < 2 && served)
      offer_now = bench_random.chance(mgmt_auto_percent);
    if (offer_now) begin
      offer_channel = 1'(mgmt_auto_channel);
      if (mgmt_auto_channel < 0)
        offer_channel = 1'(bench_random.range(0, 1));
      offer_instance = 2'(bench_random.range(0, mgmt_auto_instances - 1));
      offer_payload  = bench_random.next64();
      offer_sync     = SYNC_CTRL;
      if (bench_random.chance(50))
        offer_sync = SYNC_DATA;
      mgmt_offer.push_back({offer_channel, offer_instance, offer_payload, offer_sync});
    end
    mgmt_taking = 1'b0;
    mgmt_valid    <= 1'b0;
    mgmt_instance <= junk[17:16];
    mgmt_channel  <= junk[20];
    mgmt_data     <= {junk[19:18], ~junk};
    if (mgmt_offer.size() > 0 && core_seen_low && core_high >= 35) begin
      mgmt_valid    <= 1'b1;
      mgmt_instance <= mgmt_offer[0][67:66];
      mgmt_channel  <= mgmt_offer[0][68];
      mgmt_data     <= mgmt_offer[0][65:0];
      if (mgmt_ready === 1'b1) begin
        mgmt_taking       = 1'b1;
        mgmt_taking_block = mgmt_offer[0];
      end
    end

    // next request
    case (req_mode)
      REQ_ZERO:    n = 0;
      REQ_ONE:     n = 1;
      REQ_PEAK: begin
        peak_full = bench_random.chance(80);
        n         = 8;
        if (!peak_full)
          n = bench_random.range(9, 15);
      end
      // At 200G a random request comes in one cycle of two, so that the
      // random phases stay below the 200G PHY's average of 3.125 blocks.
      REQ_RANDOM: begin
        n = bench_random.range(0, 15);
        if (cfg_phy_200g && bench_random.chance(50))
          n = 0;
      end
      REQ_JOINT:   n = joint_request();
      REQ_LANE:    n = lane_request();
      REQ_PLAN:    n = pad_plan.exists(e + 1) ? pad_plan[e + 1] : 0;
      REQ_LIMIT: begin
        n           = (limit_phase < limit_peak) ? 8 : 0;
        limit_phase = (limit_phase + 1) % 64;
      end
      default:     n = average_request();
    endcase
    req_driven      = 4'(n);
    req_lane_driven = req_mode == REQ_LANE;
    pcs_req        <= 4'(n);
  endfunction

  // Test tasks wait on cycle_done, not on the clock edge, so that they always act
  // after the edge's core_cycle() and never race it for the state it reads.
  // The event fires only in cycles that some task waits for, because each firing
  // costs the simulator another pass over the design's clock gates.
  event   cycle_done;
  longint core_falls    = 0;   // falling core_clk edges, counted before core_cycle()
  int     cycle_waiters = 0;   // tasks in next_cycle()
  longint wake_falls [$];      // falling edges at which wait_cycles() callers wake

  function automatic bit wake_due();
    foreach (wake_falls[i])
      if (wake_falls[i] <= core_falls)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge core_clk) begin
    core_falls = core_falls + 1;
    core_cycle();
    if (cycle_waiters > 0 || wake_due())
      -> cycle_done;
  end

  // PCS TRACE
  // With +pcs_trace every cycle whose PCS output is not all zero is printed on a
  // line of its own, so that two builds of the block can be compared on the
  // same run.
  bit pcs_trace = 1'b0;

  always @(negedge core_clk) begin
    if (pcs_trace && (pcs_count !== 4'd0 || pcs_data !== '0))
      $display("PCS %0d %0d %h", cyc, pcs_count, pcs_data);
  end

  final begin
    if (pcs_trace)
      $display("PCS end %0d", cyc);
  end

  // APB MASTER
  // One process runs and checks every access, so that callers stay small.
  typedef enum int {OP_WRITE, OP_WRITE_ERROR, OP_READ, OP_ANY_WRITE, OP_ANY_READ} apb_op_t;

  bit          apb_aborted;
  longint      apb_setup_cycle;
  real         apb_setup_time;
  longint      apb_done_cycle;
  int          apb_setup_round;
  bit          apb_request = 1'b0;
  bit          apb_done    = 1'b0;
  apb_op_t     apb_req_op;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_data;
  logic [31:0] apb_req_mask;
  bit          apb_req_now;
  logic [31:0] apb_result_data;
  bit          apb_result_err;

  // Whether an access overlapped a core reset and so left no effect.
  function automatic bit lost_to_reset(longint setup_cycle);
    return reset_start >= setup_cycle - 2 || !(core_seen_low && core_high >= 35);
  endfunction

  // Fields that the overhead carries, for a write opened at its setup, closed or cancelled.
  typedef enum int {FIELD_OPEN, FIELD_CLOSE, FIELD_CANCEL} field_step_t;

  function automatic void step_field(field_history h, field_step_t step, logic [31:0] value);
    case (step)
      FIELD_OPEN:  h.open(value, apb_setup_cycle);
      FIELD_CLOSE: h.close(apb_done_cycle);
      default:     h.cancel();
    endcase
  endfunction

  function automatic void step_fields(logic [11:0] addr, logic [31:0] data, field_step_t step);
    int index;
    bit cal;
    case (addr)
      A_CONFIG:     step_field(hist_rpf, step, 32'(data[8]));
      A_GROUP:      step_field(hist_group, step, 32'(data[19:0]));
      A_PHY_NUMBER: step_field(hist_phy, step, 32'(data[7:0]));
      A_INSTANCE: begin
        for (int i = 0; i < 4; i++)
          step_field(hist_instance[i], step, 32'(data[8*i +: 8]));
      end
      A_CAL_CTRL: begin
        step_field(hist_cr, step, 32'(data[1]));
        step_field(hist_ca, step, 32'(data[2]));
      end
      default: begin
        if ((addr >= A_CAL_A && addr < A_CAL_A + 320) || (addr >= A_CAL_B && addr < A_CAL_B + 320)) begin
          cal   = addr >= A_CAL_B;
          index = int'(addr - (cal ? A_CAL_B : A_CAL_A)) / 4;
          step_field(hist_cal[cal][index], step, 32'({data[7], 1'b0, data[5:0]}));
        end
      end
    endcase
  endfunction

  // Bench view of a completed write.
  function automatic void record_write(logic [11:0] addr, logic [31:0] data);
    int index;
    bit cal;
    if (lost_to_reset(apb_setup_cycle)) begin
      step_fields(addr, data, FIELD_CANCEL);
      return;
    end
    step_fields(addr, data, FIELD_CLOSE);
    case (addr)
      A_CONFIG:       cfg_phy_200g = data[0];
      A_CAL_REPEAT:   cfg_cal_repeat = int'(data[9:0]);
      A_PAD_INTERVAL: cfg_pad_interval = int'(data[17:0]);
      default: begin
        if (addr >= A_CLIENT_CFG && addr < A_CLIENT_CFG + 4 * NUM_CLIENTS) begin
          index = int'(addr - A_CLIENT_CFG) / 4;
          low_wm[index]  = int'(data[11:8]);
          high_wm[index] = int'(data[15:12]);
          if (data[0] && enable_state[index] != 1)
            board[index].enabled();
          enable_state[index] = data[0] ? 1 : 0;
          enable_since[index] = apb_done_cycle;
        end else if ((addr >= A_CAL_A && addr < A_CAL_A + 320) || (addr >= A_CAL_B && addr < A_CAL_B + 320)) begin
          cal   = addr >= A_CAL_B;
          index = int'(addr - (cal ? A_CAL_B : A_CAL_A)) / 4;
          cal_table[cal][index] = {data[7], 1'b0, data[5:0]};
          counted_slots[cal]    = -1;
          if (cal == model.cal_in_use)
            cal_quiet_until = apb_done_cycle + 2048;
          else
            switch_allowed_at = apb_done_cycle + 1024;
        end
      end
    endcase
  endfunction

  function automatic void mark_enable_change(logic [11:0] addr, logic [31:0] data);
    int index;
    if (addr >= A_CLIENT_CFG && addr < A_CLIENT_CFG + 4 * NUM_CLIENTS) begin
      index = int'(addr - A_CLIENT_CFG) / 4;
      if (enable_state[index] != int'(data[0]))
        enable_state[index] = 2;
    end
  endfunction

  function automatic void check_access();
    bit write;
    write = apb_req_op == OP_WRITE || apb_req_op == OP_WRITE_ERROR || apb_req_op == OP_ANY_WRITE;
    if (verbose)
      $display("cycle %0d: APB %s %h data %h, setup at %0d, done at %0d, PSLVERR %b%s", cyc, write ? "write" : "read",
               apb_req_addr, write ? apb_req_data : apb_result_data, apb_setup_cycle, apb_done_cycle,
               apb_result_err, apb_aborted ? ", cut by APB reset" : "");
    if (apb_aborted && apb_req_op != OP_ANY_WRITE && apb_req_op != OP_ANY_READ)
      fail($sformatf("APB access to %h cut by an APB reset", apb_req_addr));
    case (apb_req_op)
      OP_WRITE: begin
        if (apb_result_err)
          fail($sformatf("APB write to %h of %h ended with PSLVERR", apb_req_addr, apb_req_data));
      end
      OP_WRITE_ERROR: begin
        if (!apb_result_err)
          fail($sformatf("APB write to %h of %h did not end with PSLVERR", apb_req_addr, apb_req_data));
      end
      OP_READ: begin
        if (apb_result_err)
          fail($sformatf("APB read of %h ended with PSLVERR", apb_req_addr));
        if ((apb_result_data & apb_req_mask) !== (apb_req_data & apb_req_mask))
          fail($sformatf("register %h reads %h, want %h (mask %h)", apb_req_addr, apb_result_data,
                         apb_req_data, apb_req_mask));
      end
      default: ;
    endcase
    if (write && !apb_aborted && !apb_result_err)
      record_write(apb_req_addr, apb_req_data);
    else if (write)
      step_fields(apb_req_addr, apb_req_data, FIELD_CANCEL);
  endfunction

  initial begin
    int waits;
    forever begin
      wait (apb_request);
      apb_result_data = '0;
      apb_result_err  = 1'b0;
      apb_aborted     = 1'b0;
      if (apb_req_op == OP_WRITE)
        mark_enable_change(apb_req_addr, apb_req_data);
      if (!apb_req_now)
        @(negedge apb_clk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= apb_req_op == OP_WRITE || apb_req_op == OP_WRITE_ERROR || apb_req_op == OP_ANY_WRITE;
      apb_paddr   <= apb_req_addr;
      apb_pwdata  <= apb_req_data;
      @(posedge apb_clk);
      apb_setup_cycle = cyc;
      apb_setup_time  = $realtime;
      apb_setup_round = model.current_round();
      if (apb_req_op == OP_WRITE || apb_req_op == OP_WRITE_ERROR || apb_req_op == OP_ANY_WRITE)
        step_fields(apb_req_addr, apb_req_data, FIELD_OPEN);
      @(negedge apb_clk);
      apb_penable <= 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && !apb_aborted) begin
        if (!apb_rst_n) begin
          apb_aborted = 1'b1;
        end else begin
          waits++;
          if (waits > 40)
            fail($sformatf("APB access to %h got no apb_pready", apb_req_addr));
          @(negedge apb_clk);
        end
      end
      if (!apb_aborted) begin
        apb_result_data = apb_prdata;
        apb_result_err  = apb_pslverr;
        @(posedge apb_clk);
        apb_done_cycle = cyc;
        @(negedge apb_clk);
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'(bench_random.next64());
      apb_paddr   <= 12'(bench_random.next64());
      apb_pwdata  <= 32'(bench_random.next64());
      check_access();
      apb_request = 1'b0;
      apb_done    = 1'b1;
    end
  end

  task automatic apb_op(apb_op_t op, logic [11:0] addr, logic [31:0] data,
                        logic [31:0] mask = 32'hFFFF_FFFF, bit at_negedge = 1'b0);
    apb_req_op   = op;
    apb_req_addr = addr;
    apb_req_data = data;
    apb_req_mask = mask;
    apb_req_now  = at_negedge;
    apb_done     = 1'b0;
    apb_request  = 1'b1;
    wait (apb_done);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    apb_op(OP_WRITE, addr, data);
  endtask

  task automatic write_expect_error(logic [11:0] addr, logic [31:0] data);
    apb_op(OP_WRITE_ERROR, addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    apb_op(OP_READ, addr, 32'h0, 32'h0);
    data = apb_result_data;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    apb_op(OP_READ, addr, want, mask);
  endtask

  // WAITS
  task automatic next_cycle();
    cycle_waiters++;
    @(cycle_done);
    cycle_waiters--;
  endtask

  task automatic wait_cycles(longint count);
    longint wake;
    if (count <= 0)
      return;
    wake = core_falls + count;
    wake_falls.push_back(wake);
    while (core_falls < wake)
      @(cycle_done);
    foreach (wake_falls[i])
      if (wake_falls[i] == wake) begin
        wake_falls.delete(i);
        break;
      end
  endtask

  // Waits for the first cycle whose core_cycle() saw cyc at target or later.
  task automatic wait_until_cycle(longint target);
    while (cyc < target)
      wait_cycles(target - cyc);
  endtask

  task automatic wait_rounds(int count);
    int target;
    target = model.current_round() + count;
    while (model.current_round() < target)
      next_cycle();
  endtask

  task automatic wait_core_running();
    while (!(core_seen_low && core_high >= 40))
      next_cycle();
  endtask

  // CONFIGURATION HELPERS
  task automatic setup_phy(bit phy_200g, int cal_repeat, int pad_interval);
    if (phy_200g)
      write_reg(A_CONFIG, 32'h0000_0001);
    if (cal_repeat != 1023)
      write_reg(A_CAL_REPEAT, 32'(cal_repeat));
    if (pad_interval != 163830)
      write_reg(A_PAD_INTERVAL, 32'(pad_interval));
    model.configure(phy_200g, cal_repeat, pad_interval);
  endtask

  task automatic write_calendar(bit cal, int slot, int client);
    logic [31:0] value;
    value = (client < 0) ? 32'h0 : {24'h0, 1'b1, 1'b0, 6'(client)};
    write_reg((cal ? A_CAL_B : A_CAL_A) + 12'(4 * slot), value);
  endtask

  task automatic enable_client(int client, int low, int high);
    write_reg(A_CLIENT_CFG + 12'(4 * client), {16'h0, 4'(high), 4'(low), 7'h0, 1'b1});
  endtask

  task automatic disable_client(int client);
    write_reg(A_CLIENT_CFG + 12'(4 * client), {16'h0, 4'(high_wm[client]), 4'(low_wm[client]), 8'h00});
  endtask

  function automatic void start_source(int client, source_mode_t mode, int ppm = 0);
    if (client == mute_client)
      return;
    if (mode == SRC_GREEDY)
      any_greedy = 1'b1;
    source[client].mode     = mode;
    source[client].ppm      = ppm;
    source[client].paused   = 1'b0;
    source[client].stopping = 1'b0;
    source[client].started  = 1'b0;
    source[client].credit   = 0;
    ready_seen[client]      = 1'b0;
  endfunction

  // Sources end their packet and stop; then every written block is read.
  task automatic stop_and_drain();
    bit busy;
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (source[c].mode != SRC_OFF) begin
        source[c].paused      = 1'b0;
        source[c].whole_beats = 1'b0;
        source[c].stopping    = 1'b1;
        if (source[c].mode == SRC_GREEDY)
          source[c].mode = SRC_RATE;
        if (!source[c].started && source[c].backlog.size() == 0)
          source[c].mode = SRC_OFF;
      end
    for (int w = 0; w < 20000; w++) begin
      busy = 1'b0;
      for (int c = 0; c < NUM_CLIENTS; c++)
        if (source[c].mode != SRC_OFF || source[c].backlog.size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      if (req_mode == REQ_ZERO)
        req_mode = REQ_AVERAGE;
      next_cycle();
    end
    if (busy) begin
      string held;
      held = "";
      for (int c = 0; c < NUM_CLIENTS; c++)
        if (source[c].mode != SRC_OFF || source[c].backlog.size() > 0)
          held = {held, $sformatf(" %0d (%0d blocks)", c, source[c].backlog.size())};
      fail({"client sources still hold blocks 20000 cycles after they stopped: cl_ready stays low; clients", held});
    end
    wait_rounds(16);
    wait_cycles(20);
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 4);
  endtask

  // END-OF-RUN ACCOUNTING AGAINST THE COUNTERS
  longint count_deleted;
  longint count_inserted;
  longint count_underrun;
  longint count_dropped;
  longint count_protocol;
  longint count_late;

  task automatic read_counters();
    logic [31:0] data;
    read_reg(A_CNT_DELETED, data);
    count_deleted = longint'(data);
    read_reg(A_CNT_INSERTED, data);
    count_inserted = longint'(data);
    read_reg(A_CNT_UNDERRUN, data);
    count_underrun = longint'(data);
    read_reg(A_CNT_DROPPED, data);
    count_dropped = longint'(data);
    read_reg(A_CNT_PROTOCOL, data);
    count_protocol = longint'(data);
    read_reg(A_CNT_LATE, data);
    count_late = longint'(data);
    $display("counters: deleted %0d inserted %0d underrun %0d dropped %0d protocol %0d late %0d",
             count_deleted, count_inserted, count_underrun, count_dropped, count_protocol, count_late);
  endtask

  // exact_drops: no client was behind between packets, so every drop is known.
  task automatic final_accounting(bit exact_drops);
    longint sent_sum;
    longint rx_good;
    longint rx_errors;
    longint dropped_known;
    longint skipped;
    longint tx_idles;
    longint rx_idles;
    string  reason;
    logic [31:0] data;
    read_counters();
    sent_sum      = 0;
    rx_good       = 0;
    rx_errors     = 0;
    dropped_known = 0;
    skipped       = 0;
    tx_idles      = 0;
    rx_idles      = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      board[c].drop_tail();
      reason = board[c].leftover();
      if (reason != "")
        fail($sformatf("client %0d: %s", c, reason));
      board[c].settle_leftover();
      sent_sum      += board[c].sent_total;
      rx_good       += board[c].rx_total - board[c].rx_errors;
      rx_errors     += board[c].rx_errors;
      dropped_known += board[c].dropped;
      skipped       += board[c].skipped_idles;
      tx_idles      += board[c].tx_idles_consumed;
      rx_idles      += board[c].rx_idles;
    end
    if (count_late != 0)
      fail($sformatf("CNT_LATE is %0d", count_late));
    if (count_underrun != rx_errors)
      fail($sformatf("CNT_UNDERRUN is %0d, %0d error blocks were seen in assigned slots", count_underrun, rx_errors));
    if (count_protocol != protocol_expected)
      fail($sformatf("CNT_PROTOCOL is %0d, want %0d", count_protocol, protocol_expected));
    if (sent_sum - count_deleted - count_dropped + count_inserted != rx_good)
      fail($sformatf("blocks do not add up: sent %0d - deleted %0d - dropped %0d + inserted %0d != delivered %0d",
                     sent_sum, count_deleted, count_dropped, count_inserted, rx_good));
    if (count_dropped < dropped_known)
      fail($sformatf("CNT_DROPPED is %0d, the streams show %0d dropped", count_dropped, dropped_known));
    if (exact_drops && count_dropped != dropped_known)
      fail($sformatf("CNT_DROPPED is %0d, want %0d", count_dropped, dropped_known));
    if (count_deleted > tx_idles || count_inserted > rx_idles)
      fail($sformatf("CNT_IDLE_DELETED %0d or CNT_IDLE_INSERTED %0d exceeds the idles sent (%0d) or seen (%0d)",
                     count_deleted, count_inserted, tx_idles, rx_idles));
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (enable_state[c] != 1)
        continue;
      read_reg(A_CLIENT_CFG + 12'(4 * c), data);
      if (data[17] !== (board[c].since_clear_errors != 0))
        fail($sformatf("CLIENT_CFG[%0d].UNDERRUN is %b after %0d underruns", c, data[17], board[c].since_clear_errors));
      if (slots_of(model.cal_in_use, c) > 0 && data[16] !== 1'b1)
        fail($sformatf("CLIENT_CFG[%0d].BEHIND is 0 after the client stopped", c));
      if (data[15:0] !== {4'(high_wm[c]), 4'(low_wm[c]), 7'h0, 1'b1})
        fail($sformatf("CLIENT_CFG[%0d] reads %h", c, data));
    end
  endtask

  // RESET HELPERS
  // The resets fall after time 0 so that their asynchronous assertion acts.
  task automatic power_on();
    #(2.3);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(25.3);
    apb_rst_n = 1'b1;
    #(7.4);
    core_rst_n = 1'b1;
    wait_core_running();
    repeat (4)
      @(posedge apb_clk);
  endtask

  // arm: accesses on every core port in the first cycles after the reset ends.
  task automatic pulse_core_reset(real width_ns, bit arm = 1'b0);
    core_rst_n = 1'b0;
    arm_on_reset = arm;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  // CALENDAR LAYOUTS
  task automatic assign_slots(bit cal, int client, int first, int count, int step = 1);
    for (int k = 0; k < count; k++)
      write_calendar(cal, first + k * step, client);
  endtask

  // COMMON STEPS
  task automatic set_identity(logic [19:0] group_number, logic [31:0] instances, logic [7:0] phy_number);
    write_reg(A_GROUP, 32'(group_number));
    write_reg(A_INSTANCE, instances);
    write_reg(A_PHY_NUMBER, 32'(phy_number));
  endtask

  // Index of the client at each position, in proportion to the slot counts.
  function automatic void spread_order(int counts[$], ref int order[$]);
    int given[$];
    int total;
    int best;
    longint deficit;
    longint best_deficit;
    total = 0;
    foreach (counts[i]) begin
      total += counts[i];
      given.push_back(0);
    end
    order.delete();
    for (int k = 0; k < total; k++) begin
      best         = 0;
      best_deficit = -1000000;
      foreach (counts[i]) begin
        deficit = longint'(counts[i]) * (k + 1) - longint'(given[i]) * total;
        if (given[i] < counts[i] && deficit > best_deficit) begin
          best         = i;
          best_deficit = deficit;
        end
      end
      given[best]++;
      order.push_back(best);
    end
  endfunction

  // Spreads clients over positions first to first+total-1 in proportion to their slot counts.
  task automatic spread_calendar(bit cal, int first, int clients[$], int counts[$]);
    int order[$];
    spread_order(counts, order);
    foreach (order[k])
      write_calendar(cal, first + k, clients[order[k]]);
  endtask

  // WATERMARKS
  // The fewest slots that the client has in either calendar, 0 without slots.
  function automatic int fewest_slots(int client);
    int fewest;
    int count;
    fewest = 0;
    for (int cal = 0; cal < 2; cal++) begin
      count = slots_of(cal[0], client);
      if (count > 0 && (fewest == 0 || count < fewest))
        fewest = count;
    end
    return fewest;
  endfunction

  // Largest legal HIGH_WM for n slots, 12 - ceil(8/n).
  function automatic int high_most(int slots);
    if (slots <= 0)
      return 8;
    return 12 - (8 + slots - 1) / slots;
  endfunction

  // Landing limit for n slots, 12 - min(8, ceil(48/n)).
  function automatic int landing_limit(int slots);
    int rounds;
    if (slots <= 0)
      return 11;
    rounds = (48 + slots - 1) / slots;
    return 12 - ((rounds < 8) ? rounds : 8);
  endfunction

  // Rounds after the reader's at which an insertion or a restart lands.
  function automatic int landing_rounds(int low, int slots);
    int limit;
    limit = landing_limit(slots);
    return (jump_rounds(low) < limit) ? jump_rounds(low) : limit;
  endfunction

  // Fill below which a beat between packets is moved on.
  function automatic int compare_level(int low, int slots);
    int limit;
    limit = landing_limit(slots);
    return (low < limit) ? low : limit;
  endfunction

  function automatic int source_lead(int client);
    return landing_rounds(low_wm[client], fewest_slots(client));
  endfunction

  // Highest legal HIGH_WM up to 8, for the fewest slots the client has in either calendar.
  function automatic int high_limit(int client);
    int most;
    most = high_most(fewest_slots(client));
    return (most < 8) ? most : 8;
  endfunction

  // LOW_WM is drawn from 3, the lowest value of the register, up to one below the largest
  // HIGH_WM of the client's slot count. Values above the landing limit are drawn too, since
  // the limit then holds the compare and the landing round.
  function automatic int draw_low(int client);
    return setup_random.range(3, high_most(fewest_slots(client)) - 1);
  endfunction

  // HIGH_WM as asked, held to the legal range and above LOW_WM.
  function automatic int fit_high(int client, int low, int high);
    int most;
    most = high_most(fewest_slots(client));
    if (high > most)
      high = most;
    return (high > low) ? high : low + 1;
  endfunction

  task automatic enable_drawn(int client, int high = 8);
    int low;
    low = draw_low(client);
    enable_client(client, low, fit_high(client, low, high));
  endtask

  task automatic wait_calendar_settled();
    wait_until_cycle(cal_quiet_until);
  endtask

  task automatic enable_and_start(int clients[$], int high = 8);
    foreach (clients[i])
      enable_drawn(clients[i], high);
    wait_calendar_settled();
    foreach (clients[i])
      start_source(clients[i], SRC_RATE);
  endtask

  // Pauses a running source between packets (kind 1) or inside a packet (kind 2).
  task automatic pause_source(int client, int kind, int rounds);
    source[client].pause_request = kind;
    for (int w = 0; w < 5000 && !source[client].paused; w++)
      next_cycle();
    if (!source[client].paused)
      fail($sformatf("client %0d never reached the point of its pause", client));
    wait_rounds(rounds);
    if (kind == 1)
      source[client].traffic.start_next = 1'b1;
    source[client].paused = 1'b0;
  endtask

  // Requests a switch to the calendar that is not in use and waits until it is done.
  // A client that the new calendar removes can be stopped with the request: it keeps
  // its slots up to round R, so it must be served until its last packet has ended.
  task automatic do_switch(bit pause_pcs, bit check_refusals, bit cr, bit ca, int stop_client = -1);
    int          earliest;
    int          latest;
    bit          target;
    req_mode_t   saved;
    logic [11:0] entry_addr;
    target = !model.cal_in_use;
    saved  = req_mode;
    wait_until_cycle(switch_allowed_at);
    if (pause_pcs) begin
      req_mode = REQ_ZERO;
      wait_cycles(LATENCY + 2);
    end else begin
      while (model.frame_start_at_or_after(model.current_round()) - model.current_round() < 40)
        next_cycle();
    end
    switch_window = 1'b1;
    write_reg(A_CAL_CTRL, {28'h0, 1'b1, ca, cr, 1'b0});
    earliest = apb_setup_round;
    if (stop_client >= 0)
      source[stop_client].stopping = 1'b1;
    wait_cycles(64);
    latest = model.current_round();
    if (!model.request_switch(earliest, latest))
      fail($sformatf("bench error: the switch frame is not certain for rounds %0d to %0d", earliest, latest));
    $display("switch to calendar %s requested in rounds %0d to %0d, round R %0d", target ? "B" : "A",
             earliest, latest, model.switch_round);
    expect_reg(A_CAL_CTRL, {26'h0, 1'b1, 2'b00, ca, cr, !target});
    if (check_refusals) begin
      entry_addr = (target ? A_CAL_B : A_CAL_A) + 12'(4 * 5);
      write_expect_error(entry_addr, {24'h0, ~cal_table[target][5][7], 1'b0, ~cal_table[target][5][5:0]});
      expect_reg(entry_addr, 32'(cal_table[target][5]));
      write_expect_error(A_CAL_CTRL, {28'h0, 1'b1, !ca, !cr, 1'b0});
      expect_reg(A_CAL_CTRL, {26'h0, 1'b1, 2'b00, ca, cr, !target});
    end
    req_mode = saved;
    while (model.switch_pending)
      next_cycle();
    wait_cycles(64);
    switch_window = 1'b0;
    expect_reg(A_CAL_CTRL, {26'h0, 1'b0, 2'b00, ca, cr, target});
  endtask

  // Copies the bench's copy of one calendar into the other, writing changed entries only.
  task automatic copy_calendar(bit from_cal);
    for (int k = 0; k < 80; k++)
      if (cal_table[!from_cal][k] != cal_table[from_cal][k])
        write_reg((from_cal ? A_CAL_A : A_CAL_B) + 12'(4 * k), 32'(cal_table[from_cal][k]));
  endtask

  function automatic longint accepted_sum();
    longint total;
    total = 0;
    for (int c = 0; c < NUM_CLIENTS; c++)
      total += source[c].accepted_blocks;
    return total;
  endfunction

  // Every client with error blocks is named, so that one client's miss does not hide another's.
  function automatic string error_clients();
    string seen;
    seen = "";
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (board[c].rx_errors != 0) begin
        if (seen != "")
          seen = {seen, ", "};
        if (board[c].rx_errors == 1)
          seen = {seen, $sformatf("client %0d saw 1 error block", c)};
        else
          seen = {seen, $sformatf("client %0d saw %0d error blocks", c, board[c].rx_errors)};
      end
    return seen;
  endfunction

  function automatic void expect_no_underrun();
    string seen;
    seen = error_clients();
    if (seen != "")
      fail(seen);
  endfunction

  // Peak stretch: every permitted beat is full and the clients keep up at 8 blocks a cycle.
  task automatic peak_stretch(int cycles);
    longint accepted0;
    longint cycle0;
    real    rate;
    req_mode = REQ_PEAK;
    wait_cycles(300);
    accepted0 = accepted_sum();
    cycle0    = cyc;
    wait_cycles(cycles);
    rate = real'(accepted_sum() - accepted0) / real'(cyc - cycle0);
    $display("peak: %0.3f blocks accepted per cycle", rate);
    if (rate < 7.95)
      fail($sformatf("only %0.3f blocks a cycle accepted at peak", rate));
    req_mode = REQ_AVERAGE;
  endtask


  // MEASUREMENT WINDOW
  function automatic void open_window();
    window_cycles      = 0;
    window_blocks      = 0;
    window_inserted    = 0;
    window_errors      = 0;
    assigned_positions = 0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      window_accepted[c]  = 0;
      window_beats[c]     = 0;
      window_positions[c] = 0;
      window_backlog[c]   = source[c].backlog.size();
      window_held[c]      = source[c].backlog.size() + board[c].sent.size();
      window_ready[c]     = 0;
      window_idles[c]     = board[c].inserted;
    end
    measuring = 1'b1;
  endfunction

  // The backlog of a rate-locked source and its client's blocks not yet sent add up to a
  // sum that only inserted, deleted and dropped blocks change. The first restart leaves one
  // beat and LOW_WM + 2 rounds in it, and bursts of requests before the window can leave
  // more, so a backlog above the larger of the two means that the client fell short.
  function automatic longint backlog_bound(int client);
    longint slots;
    longint bound;
    slots = slots_of(1'b0, client);
    if (slots_of(1'b1, client) > slots)
      slots = slots_of(1'b1, client);
    bound = 8 + slots * longint'(low_wm[client] + 2);
    if (window_held[client] > bound)
      bound = window_held[client];
    if (source[client].ppm > 0)
      bound += (window_positions[client] * longint'(source[client].ppm) + MICRO - 1) / MICRO;
    return bound;
  endfunction

  // Every configured client against its calendar positions in the window.
  function automatic void check_client_rates();
    int     slots;
    longint bound;
    longint expected;
    longint tolerance;
    real    accepted_rate;
    real    calendar_rate;
    string  name;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      slots = slots_of(model.cal_in_use, c);
      if (slots == 0 || enable_state[c] != 1)
        continue;
      bound         = backlog_bound(c);
      expected      = window_positions[c] + window_positions[c] * longint'(source[c].ppm) / MICRO;
      tolerance     = bound + slots + 1;
      accepted_rate = real'(window_accepted[c]) / real'(window_cycles);
      calendar_rate = real'(window_positions[c]) / real'(window_cycles);
      name          = $sformatf("client %0d (%0d slots)", c, slots);
      if (slots == 1)
        name = $sformatf("client %0d (1 slot)", c);
      $display("%s: %0d blocks accepted for %0d positions (tolerance %0d), largest backlog %0d (bound %0d), %0d Idle blocks inserted, ready in %0d cycles",
               name, window_accepted[c], window_positions[c], tolerance, window_backlog[c], bound,
               board[c].inserted - window_idles[c], window_ready[c]);
      if (window_beats[c] == 0) begin
        fail_later($sformatf("%s sent nothing in the window of %0d cycles, which had %0d of its positions; cl_ready was high in %0d cycles",
                             name, window_cycles, window_positions[c], window_ready[c]));
        continue;
      end
      if (window_accepted[c] < expected - tolerance || window_accepted[c] > expected + tolerance)
        fail_later($sformatf("%s had %0.3f blocks a cycle accepted against its calendar rate of %0.3f (%0d blocks for %0d positions, tolerance %0d)",
                             name, accepted_rate, calendar_rate, window_accepted[c], window_positions[c], tolerance));
      if (window_backlog[c] > bound)
        fail_later($sformatf("%s: its source's backlog reached %0d blocks, bound %0d", name, window_backlog[c], bound));
    end
  endfunction

  // PHASES
  // A phase starts from a core reset, so that it has its own calendar and counters.
  task automatic next_phase(string name);
    req_mode          = REQ_ZERO;
    mgmt_auto_percent = 0;
    wait_cycles(LATENCY + 2);
    pulse_core_reset(20.0);
    while (!(core_seen_low && core_high >= 34))
      next_cycle();
    repeat (5)
      @(posedge apb_clk);
    $display("cycle %0d: phase %s", cyc, name);
  endtask

  // OVERHEAD GROUP AND PAD PAIR IN ONE REQUEST
  // Steered requests put the first block of a group that a pad pair follows at every
  // lane of requests of every size, and cut the rest at random.
  task automatic joint_phase(string mode_name, longint max_cycles);
    longint start;
    int     pairs;
    int     wanted;
    string  lanes;
    int     swap_at;
    int     swap_value;
    joint_targets.delete();
    for (int lane = 0; lane < 8; lane++)
      for (int size = lane + 1; size <= 8; size++)
        joint_targets.push_back(16 * lane + size);
    // Shuffled with the bench's own generator, so that every simulator cuts the same way.
    for (int k = joint_targets.size() - 1; k > 0; k--) begin
      swap_at                = bench_random.range(0, k);
      swap_value             = joint_targets[k];
      joint_targets[k]       = joint_targets[swap_at];
      joint_targets[swap_at] = swap_value;
    end
    joint_target_at = 0;
    joint_groups    = 0;
    joint_open      = 1'b0;
    joint_distance  = -1;
    joint_cuts.delete();
    for (int lane = 0; lane < 8; lane++) begin
      joint_offsets[lane] = 0;
      for (int size = 0; size <= 8; size++)
        joint_pairs[lane][size] = 1'b0;
    end
    wanted   = joint_targets.size();
    joint_on = 1'b1;
    req_mode = REQ_JOINT;
    start    = cyc;
    pairs    = 0;
    while (cyc - start < max_cycles && (pairs < wanted || joint_groups < wanted + 8)) begin
      next_cycle();
      pairs = 0;
      for (int lane = 0; lane < 8; lane++)
        for (int size = 1; size <= 8; size++)
          pairs += joint_pairs[lane][size];
    end
    req_mode = REQ_AVERAGE;
    wait_cycles(8);
    joint_on = 1'b0;
    lanes = "";
    for (int lane = 0; lane < 8; lane++)
      lanes = {lanes, $sformatf(" %0d", joint_offsets[lane])};
    $display("cycle %0d: %s: %0d overhead groups with a pad pair in %0d cycles; groups starting at lanes 0 to 7:%s",
             cyc, mode_name, joint_groups, cyc - start, lanes);
    $display("%s: %0d of %0d lane and request size pairs, %0d ways of cutting the group", mode_name, pairs,
             wanted, joint_cuts.num());
    for (int lane = 0; lane < 8; lane++)
      if (joint_offsets[lane] == 0)
        fail($sformatf("%s: no overhead group with a pad pair started at lane %0d of a request", mode_name, lane));
  endtask

  // MANAGEMENT CHANNELS
  // Blocks of one channel only, then of the other, then of both: each must leave
  // in its own channel's positions, and the other channel's positions carry Idle.
  task automatic mgmt_channel_phase();
    string counts;
    int    frame;
    req_mode            = REQ_AVERAGE;
    mgmt_auto_instances = model.num_instances;
    for (int step = 0; step < 3; step++) begin
      mgmt_auto_channel = (step == 2) ? -1 : 1 - step;
      mgmt_auto_percent = (step == 2) ? 30 : 100;
      frame = model.group_count / 8;
      while (model.group_count / 8 < frame + 2)
        next_cycle();
    end
    mgmt_auto_percent   = 0;
    mgmt_auto_channel   = -1;
    mgmt_auto_instances = 4;
    for (int w = 0; w < 3000 && (mgmt_offer.size() > 0 || mgmt_waiting() > 0); w++)
      next_cycle();
    if (mgmt_offer.size() > 0 || mgmt_waiting() > 0)
      fail("management blocks still wait after the channel phase");
    counts = "";
    for (int q = 0; q < 2 * model.num_instances; q++)
      counts = {counts, $sformatf(" %0d/%0d", mgmt_carried_by[q], mgmt_held_apart[q])};
    $display("management blocks carried / Idle beside the other channel's waiting block, by instance and channel:%s",
             counts);
    for (int q = 0; q < 2 * model.num_instances; q++) begin
      if (mgmt_carried_by[q] < 2)
        fail($sformatf("only %0d management blocks of instance %0d channel %0d went out", mgmt_carried_by[q],
                       q / 2, q % 2));
      if (mgmt_held_apart[q] == 0)
        fail($sformatf("instance %0d channel %0d never sent Idle while the other channel had a block waiting",
                       q / 2, q % 2));
    end
    req_mode = REQ_AVERAGE;
  endtask

  // ONE-SLOT CLIENT: PAUSE BETWEEN PACKETS, THEN START AND SEVEN DATA BLOCKS IN ONE BEAT
  // The pause after the last written block sweeps from shorter to longer than the fill.
  task automatic pause_then_burst(int client, int iterations, int step_cycles);
    client_source src;
    longint       errors0;
    src = source[client];
    src.traffic.odd_percent = 0;
    src.traffic.min_length  = 7;
    src.traffic.max_length  = 12;
    src.traffic.max_gap     = 2;
    errors0 = board[client].rx_errors;
    for (int k = 0; k < iterations; k++) begin
      src.pause_request = 1;
      for (int w = 0; w < 5000 && !src.paused; w++)
        next_cycle();
      for (int w = 0; w < 5000 && src.backlog.size() > 0; w++)
        next_cycle();
      if (!src.started) begin
        fail($sformatf("client %0d has had no grant since it was enabled", client));
        return;
      end
      if (!src.paused || src.backlog.size() > 0) begin
        fail($sformatf("client %0d never reached its pause between packets", client));
        return;
      end
      wait_cycles(k * step_cycles);
      src.traffic.start_next = 1'b1;
      for (int j = 0; j < 8; j++)
        src.produce_one();
      for (int w = 0; w < 5000 && src.backlog.size() > 0; w++)
        next_cycle();
      wait_rounds(7);
      src.paused = 1'b0;
      wait_rounds(5);
    end
    $display("client %0d: %0d pauses between packets, each followed by a beat of start and seven data blocks",
             client, iterations);
    if (board[client].rx_errors != errors0)
      fail($sformatf("client %0d saw %0d error blocks after pauses between packets", client,
                     board[client].rx_errors - errors0));
  endtask

  // ONE-SLOT CLIENT: UNDERRUN INSIDE A PACKET, THEN SHORT PACKETS
  // The client stops inside a packet until the reader has passed every written block,
  // then sends the rest of the packet (even iterations) or drops it and starts a new one.
  // Its packets are set to eight data blocks before it starts, so the paused packet is short.
  // The start block that ends the drops must be taken within one sweep of the grant pointer
  // after it is produced. It must leave landing_rounds() rounds after the round of the
  // last slot position requested by the edge that took it, or one round later, because the
  // edge at which the reader's round is read for the restart is not fixed.
  task automatic underrun_then_resume(int client, int iterations);
    client_source src;
    longint       errors0;
    longint       dropped0;
    longint       produced_edge;
    int           resume_round;
    int           landing;
    int           jump;
    longint       first_errors;
    src  = source[client];
    jump = landing_rounds(low_wm[client], slots_of(model.cal_in_use, client));
    first_errors = board[client].rx_errors;
    for (int k = 0; k < iterations; k++) begin
      src.pause_request = 2;
      for (int w = 0; w < 5000 && !src.paused; w++)
        next_cycle();
      for (int w = 0; w < 5000 && src.backlog.size() > 0; w++)
        next_cycle();
      if (!src.started) begin
        fail($sformatf("client %0d has had no grant since it was enabled", client));
        return;
      end
      if (!src.paused || src.backlog.size() > 0) begin
        fail($sformatf("client %0d never reached its pause inside a packet", client));
        return;
      end
      errors0  = board[client].rx_errors;
      dropped0 = board[client].dropped;
      wait_rounds(13 + k % 3);
      if (k % 2 == 1) begin
        src.traffic.in_packet  = 1'b0;
        src.traffic.start_next = 1'b1;
      end
      watch_client    = client;
      watch_taken     = 1'b0;
      watch_out_round = -1;
      produced_edge   = -1;
      resume_round    = model.current_round();
      src.paused      = 1'b0;
      while (model.current_round() < resume_round + 36 && watch_out_round < 0) begin
        next_cycle();
        if (produced_edge < 0 && !watch_taken)
          foreach (src.backlog[j])
            if (is_start(src.backlog[j]))
              produced_edge = cyc;
      end
      watch_client = -1;
      if (board[client].rx_errors != errors0 + 1)
        fail($sformatf("client %0d: an underrun inside a packet gave %0d error blocks, want 1", client,
                       board[client].rx_errors - errors0));
      if (board[client].dropped - dropped0 > 9 + src.traffic.max_gap)
        fail($sformatf("client %0d: %0d blocks dropped after one underrun, more than the packet it hit", client,
                       board[client].dropped - dropped0));
      if (!watch_taken || watch_out_round < 0) begin
        fail($sformatf("client %0d stays in underrun: its restarting start block %s in 36 rounds after it resumed",
                       client, watch_taken ? "did not leave" : "was not taken"));
        return;
      end
      landing = watch_out_round - watch_taken_round;
      $display("client %0d restart %0d: start produced at cycle %0d, taken at %0d in round %0d, sent in round %0d (%0d rounds after resuming in %0d)",
               client, k, produced_edge, watch_taken_edge, watch_taken_round, watch_out_round,
               watch_out_round - resume_round, resume_round);
      if (produced_edge >= 0 && watch_taken_edge - produced_edge > model.num_slots + 2)
        fail($sformatf("client %0d: restarting start block taken %0d cycles after it was produced, more than one pointer sweep",
                       client, watch_taken_edge - produced_edge));
      if (landing < jump || landing > jump + 1)
        fail($sformatf("client %0d: restarting start block taken in round %0d left in round %0d, want %0d or %0d rounds later",
                       client, watch_taken_round, watch_out_round, jump, jump + 1));
    end
    $display("client %0d: %0d underruns inside packets, %0d error blocks, %0d blocks dropped", client, iterations,
             board[client].rx_errors, board[client].dropped);
    if (board[client].rx_errors != first_errors + iterations)
      fail($sformatf("client %0d: %0d error blocks after %0d underruns inside packets", client,
                     board[client].rx_errors - first_errors, iterations));
  endtask

  // TEST 1: 400G WORKLOAD
  task automatic test_workload();
    int  clients[$];
    int  counts[$];
    real gbps;
    real start_ns;
    setup_phy(1'b0, 1023, 163830);
    set_identity(20'h2F0C1, 32'h0403_0201, 8'd5);
    clients = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17};
    counts  = '{16, 16, 8, 8, 8, 8, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1};
    take_roles(clients);
    spread_calendar(1'b0, 0, clients, counts);
    enable_and_start(clients);
    req_mode = REQ_AVERAGE;
    wait_cycles(1500);
    start_ns = $realtime;
    open_window();
    wait_cycles(20000);
    measuring = 1'b0;
    gbps = real'(window_blocks) * 66.0 / (real'(window_cycles) * period_ns);
    $display("window: %0d cycles, %0d slot positions, %0d client blocks, %0d Idle blocks inserted, %0d error blocks",
             window_cycles, assigned_positions, window_blocks, window_inserted, window_errors);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE client_gbps %0.2f", gbps);
    check_client_rates();
    if (window_errors != 0)
      fail($sformatf("%0d of %0d slot positions in the window carried an error block (%s)",
                     window_errors, assigned_positions, error_clients()));
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);

    // Every cycle's pcs_count and lanes were checked against the request LATENCY edges before.
    if (latency_misses != 0 || latency_answers == 0)
      fail($sformatf("request-to-block latency not shown: %0d answers at %0d edges, %0d at another distance",
                     latency_answers, LATENCY, latency_misses));
    if (finished || deferred_failure != "")
      return;
    $display("latency: %0d requests answered, each %0d edges after it was sampled", latency_answers, LATENCY);
    $display("FIGURE request_latency_cycles %0d", LATENCY);
  endtask

  // CLIENTS AT THEIR CALENDAR RATE IN WHOLE BEATS
  // Ten clients of 40, 8, 8, 4, 4, 2, 2, 1, 1 and 1 slots are spread over the 80
  // positions with the nine free ones among them, which puts the three one-slot clients
  // in three different write queues. Each source makes blocks at exactly its calendar
  // rate and sends only beats of eight, and the PCS asks for 6.25 blocks every cycle.
  // Over 5,000 cycles no source may back up beyond its bound, no error block may leave
  // and no client may be marked behind. A mark is seen as BEHIND, read from every client
  // in turn, or as blocks dropped.
  task automatic phase_calendar_rate_beats();
    int          clients[$];
    int          counts[$];
    int          spread_clients[$];
    int          spread_counts[$];
    int          bank_of_single [8];
    int          marks [NUM_CLIENTS];
    longint      dropped0 [NUM_CLIENTS];
    longint      counted_dropped;
    longint      counted_underrun;
    bit          polling;
    logic [31:0] data;
    string       text;
    clients = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    counts  = '{40, 8, 8, 4, 4, 2, 2, 1, 1, 1};
    take_roles(clients);
    next_phase("clients at their calendar rate in whole beats");
    setup_phy(1'b0, 1023, 163830);
    spread_clients = clients;
    spread_counts  = counts;
    spread_clients.push_back(-1);
    spread_counts.push_back(9);
    spread_calendar(1'b0, 0, spread_clients, spread_counts);
    foreach (bank_of_single[m])
      bank_of_single[m] = 0;
    for (int k = 0; k < 80; k++)
      foreach (clients[i])
        if (counts[i] == 1 && owner(1'b0, k) == clients[i])
          bank_of_single[k % 8]++;
    foreach (bank_of_single[m])
      if (bank_of_single[m] > 1)
        fail($sformatf("bench error: %0d one-slot clients share write queue %0d", bank_of_single[m], m));
    foreach (clients[i])
      enable_client(clients[i], 3, (counts[i] == 1) ? 4 : 8);
    wait_calendar_settled();
    foreach (clients[i]) begin
      start_source(clients[i], SRC_RATE);
      source[clients[i]].whole_beats = 1'b1;
    end
    req_mode = REQ_AVERAGE;
    wait_cycles(2000);

    // window
    read_counters();
    counted_dropped  = count_dropped;
    counted_underrun = count_underrun;
    foreach (clients[i]) begin
      marks[clients[i]]    = 0;
      dropped0[clients[i]] = board[clients[i]].dropped;
    end
    open_window();
    polling = 1'b1;
    fork
      begin
        wait_cycles(5000);
        polling = 1'b0;
      end
      while (polling)
        foreach (clients[i]) begin
          read_reg(A_CLIENT_CFG + 12'(4 * clients[i]), data);
          if (polling && data[16] === 1'b1)
            marks[clients[i]]++;
        end
    join
    measuring = 1'b0;
    $display("calendar rate in whole beats: %0d cycles, %0d slot positions, %0d client blocks, %0d error blocks",
             window_cycles, assigned_positions, window_blocks, window_errors);
    check_client_rates();
    read_counters();
    text = "";
    foreach (clients[i])
      if (marks[clients[i]] != 0 || board[clients[i]].dropped != dropped0[clients[i]])
        text = {text, $sformatf(" client %0d (%0d slots) read behind %0d times and dropped %0d blocks;", clients[i],
                                counts[i], marks[clients[i]], board[clients[i]].dropped - dropped0[clients[i]])};
    if (window_errors != 0)
      fail_later($sformatf("calendar rate in whole beats: %0d error blocks (%s)", window_errors, error_clients()));
    if (text != "" || count_dropped != counted_dropped || count_underrun != counted_underrun)
      fail_later($sformatf("calendar rate in whole beats: behind marks:%s CNT_DROPPED rose by %0d, CNT_UNDERRUN by %0d",
                           text, count_dropped - counted_dropped, count_underrun - counted_underrun));
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // EVERY POSITION ASSIGNED
  // Each phase below fills the 80 positions with twenty-four clients of 19, 11, 11,
  // 4 x 4, 2 x 6 and 1 x 11 slots, at most three one-slot clients in a write queue, and
  // the PCS asks for 6.25 blocks every cycle.
  localparam longint FULL_LEAD   = 1500;      // cycles from the first request to the window
  localparam longint FULL_WINDOW = 5000;

  function automatic string client_name(int client);
    int slots;
    slots = slots_of(1'b0, client);
    if (slots == 1)
      return $sformatf("client %0d (1 slot)", client);
    return $sformatf("client %0d (%0d slots)", client, slots);
  endfunction

  task automatic enable_full_calendar(int clients[$]);
    foreach (clients[i])
      enable_client(clients[i], 3, (slots_of(1'b0, clients[i]) == 1) ? 4 : 8);
    wait_calendar_settled();
  endtask

  // Fails on an error block, a behind or new underrun mark, or a rise of CNT_DROPPED or
  // CNT_UNDERRUN over the window. The marks are read from every client in turn.
  task automatic watch_full_calendar(string name, int clients[$], longint cycles);
    int          behind_marks [NUM_CLIENTS];
    int          underrun_marks [NUM_CLIENTS];
    bit          underrun_before [NUM_CLIENTS];
    longint      dropped0 [NUM_CLIENTS];
    longint      counted_dropped;
    longint      counted_underrun;
    bit          polling;
    logic [31:0] data;
    string       text;
    read_counters();
    counted_dropped  = count_dropped;
    counted_underrun = count_underrun;
    foreach (clients[i]) begin
      read_reg(A_CLIENT_CFG + 12'(4 * clients[i]), data);
      underrun_before[clients[i]] = data[17];
      behind_marks[clients[i]]    = 0;
      underrun_marks[clients[i]]  = 0;
      dropped0[clients[i]]        = board[clients[i]].dropped;
    end
    open_window();
    polling = 1'b1;
    fork
      begin
        wait_cycles(cycles);
        polling = 1'b0;
      end
      while (polling)
        foreach (clients[i]) begin
          read_reg(A_CLIENT_CFG + 12'(4 * clients[i]), data);
          if (polling && data[16] === 1'b1)
            behind_marks[clients[i]]++;
          if (polling && data[17] === 1'b1 && !underrun_before[clients[i]])
            underrun_marks[clients[i]]++;
        end
    join
    measuring = 1'b0;
    $display("%s: %0d cycles, %0d slot positions, %0d client blocks, %0d Idle blocks inserted, %0d error blocks",
             name, window_cycles, assigned_positions, window_blocks, window_inserted, window_errors);
    read_counters();
    text = "";
    foreach (clients[i])
      if (behind_marks[clients[i]] != 0 || underrun_marks[clients[i]] != 0 || board[clients[i]].dropped != dropped0[clients[i]])
        text = {text, $sformatf(" %s read behind %0d and underrun %0d times and dropped %0d blocks;",
                                client_name(clients[i]), behind_marks[clients[i]], underrun_marks[clients[i]],
                                board[clients[i]].dropped - dropped0[clients[i]])};
    if (window_errors != 0)
      fail_later($sformatf("%s: %0d error blocks (%s)", name, window_errors, error_clients()));
    if (text != "" || count_dropped != counted_dropped || count_underrun != counted_underrun)
      fail_later($sformatf("%s: marks:%s CNT_DROPPED rose by %0d, CNT_UNDERRUN by %0d",
                           name, text, count_dropped - counted_dropped, count_underrun - counted_underrun));
  endtask

  // A 19-SLOT CLIENT WITH A FULL BEAT AT EVERY GRANT
  // The clients take the fixed layout below, and every source holds a full beat at every
  // grant, in packets of up to 40 blocks with Idle gaps. Over the window each client must
  // be granted at least its calendar rate. Its fill can fall by at most its twelve rounds
  // of entries and one beat in flight, so that is the margin against the blocks read from
  // its slots, about 3% of the positions of the 11- and 19-slot clients.
  localparam int FULL_LAYOUT [80] = '{          // roles
    4,  8, 21, 13, 17,  4, 22, 23,  8,  4, 21,  1,  3,  6,  4,  9, 10,  8, 21,  4,
    19, 0,  4,  2,  8, 21,  4, 13, 17, 22, 23,  4,  8, 21,  5,  4,  7, 11, 12,  4,
    8, 21, 14, 15,  4, 16, 18, 20,  8,  4, 21, 13, 17,  4, 22, 23,  8, 21,  4,  1,
    3,  4,  8, 21,  6,  4,  9, 10, 19,  4,  8, 21, 13, 17,  4, 22, 23,  8, 21,  4};

  task automatic phase_full_beat_at_every_grant();
    int     clients[$];
    longint margin;
    for (int role = 0; role < NUM_CLIENTS; role++)
      clients.push_back(client_for(role));
    next_phase("a 19-slot client with a full beat at every grant");
    setup_phy(1'b0, 1023, 163830);
    for (int k = 0; k < 80; k++)
      write_calendar(1'b0, k, client_for(FULL_LAYOUT[k]));
    enable_full_calendar(clients);
    foreach (clients[i]) begin
      start_source(clients[i], SRC_GREEDY);
      source[clients[i]].whole_beats        = 1'b1;
      source[clients[i]].traffic.max_length = 38;
    end
    req_mode = REQ_AVERAGE;
    wait_cycles(FULL_LEAD);
    watch_full_calendar("full beat at every grant", clients, FULL_WINDOW);

    // grants against the calendar rate
    foreach (clients[i]) begin
      margin = 8 + 12 * slots_of(1'b0, clients[i]);
      $display("%s: %0d grants, %0d blocks accepted for %0d positions (margin %0d)", client_name(clients[i]),
               window_beats[clients[i]], window_accepted[clients[i]], window_positions[clients[i]], margin);
      if (window_accepted[clients[i]] < window_positions[clients[i]] - margin)
        fail_later($sformatf("full beat at every grant: %s had %0d grants and %0d blocks accepted for %0d positions, below its calendar rate (margin %0d)",
                             client_name(clients[i]), window_beats[clients[i]], window_accepted[clients[i]],
                             window_positions[clients[i]], margin));
    end
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // EVERY POSITION ASSIGNED AT THE SOURCES' OWN RATES
  // The slot mix above is given to the clients in an order that the seed shuffles and
  // spread over the positions, until no write queue holds more than three one-slot
  // clients. Each source runs 0 to 100 ppm above its calendar rate and sends a beat
  // whenever it holds eight blocks. Over the window no error block, underrun or behind
  // mark may show, and the client blocks leaving the PCS port must come to at least
  // 400.41 Gb/s.
  localparam int     FULL_COUNTS [NUM_CLIENTS] = '{1, 2, 1, 2, 19, 1, 2, 1, 11, 2, 2, 1,
                                                   1, 4, 1, 1, 1, 4, 1, 2, 1, 11, 4, 4};   // by role
  localparam real    FULL_GBPS_FLOOR  = 400.41;
  localparam longint FULL_RATE_WINDOW = 2000;

  task automatic phase_full_calendar_rates();
    int  clients[$];
    int  counts[$];
    int  order[$];
    int  swap_at;
    int  swap_value;
    int  queue_singles [8];
    bit  crowded;
    real gbps;
    for (int role = 0; role < NUM_CLIENTS; role++) begin
      clients.push_back(client_for(role));
      counts.push_back(FULL_COUNTS[role]);
    end
    next_phase("every position assigned at the sources' own rates");
    setup_phy(1'b0, 1023, 163830);

    // layout
    crowded = 1'b1;
    for (int attempt = 0; attempt < 100 && crowded; attempt++) begin
      for (int k = NUM_CLIENTS - 1; k > 0; k--) begin
        swap_at          = setup_random.range(0, k);
        swap_value       = clients[k];
        clients[k]       = clients[swap_at];
        clients[swap_at] = swap_value;
        swap_value       = counts[k];
        counts[k]        = counts[swap_at];
        counts[swap_at]  = swap_value;
      end
      spread_order(counts, order);
      foreach (queue_singles[m])
        queue_singles[m] = 0;
      foreach (order[k])
        if (counts[order[k]] == 1)
          queue_singles[k % 8]++;
      crowded = 1'b0;
      foreach (queue_singles[m])
        if (queue_singles[m] > 3)
          crowded = 1'b1;
    end
    if (crowded)
      fail("bench error: no layout with at most three one-slot clients in a write queue");
    foreach (order[k])
      write_calendar(1'b0, k, clients[order[k]]);

    enable_full_calendar(clients);
    foreach (clients[i]) begin
      start_source(clients[i], SRC_RATE, setup_random.range(0, 100));
      source[clients[i]].whole_beats = 1'b1;
    end
    req_mode = REQ_AVERAGE;
    wait_cycles(FULL_LEAD);
    watch_full_calendar("every position assigned", clients, FULL_RATE_WINDOW);
    gbps = real'(window_blocks) * 66.0 / (real'(window_cycles) * period_ns);
    $display("FIGURE full_calendar_gbps %0.2f", gbps);
    if (gbps < FULL_GBPS_FLOOR)
      fail_later($sformatf("every position assigned: %0.2f Gb/s of client blocks, below %0.2f", gbps, FULL_GBPS_FLOOR));
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // A WIDE CLIENT WHOSE BEATS CROWD ONE WRITE QUEUE
  // Every position is assigned, to twenty-four clients of 20, 11, 10, 4 x 4, 2 x 6 and
  // 1 x 11 slots, in the fixed layout below (client numbers, no roles), with at most
  // three one-slot clients in a write queue. The 20-slot client, client 21, puts up to
  // four blocks of a beat into one write queue. Each source runs 0 to 100 ppm above its
  // calendar rate and sends a beat whenever it holds eight blocks, in packets of up to
  // 40 blocks with Idle gaps, and the PCS asks for 6.25 blocks every cycle. The client
  // bus carries 1.28 times the calendar rates, so over the window no error block,
  // underrun, behind mark or drop may show, no source may back up beyond its bound, and
  // the client blocks leaving the PCS port must come to at least the throughput goal,
  // 412.0 Gb/s. Client 21 must also be granted at least its calendar rate in full beats,
  // less one beat and its twelve rounds of entries.
  localparam int WIDE_LAYOUT [80] = '{
    21, 13, 18,  0,  7, 21, 10, 14, 21, 13, 18,  5,  8, 21,  9, 11, 16, 21, 13, 18,
    19, 21,  1,  2, 13, 21, 18,  0,  7, 10, 21, 14, 13, 21,  3, 18,  4, 21,  6, 12,
    13, 15, 21, 17, 18, 20, 21, 22, 13, 23, 21,  0,  7, 18, 10, 21, 14, 13, 21,  5,
    18,  8, 21, 13,  9, 11, 21, 16, 19, 18, 13, 21,  0,  7, 10, 21, 14, 18, 13, 21};
  localparam real    WIDE_GBPS_FLOOR = 412.0;
  localparam longint WIDE_LEAD       = 3000;
  localparam longint WIDE_WINDOW     = 10000;
  localparam int     WIDE_CLIENT     = 21;

  // The wide client's layout, watermarks and sources, running from the first request.
  task automatic start_wide_layout(string name, ref int clients[$]);
    clients.delete();
    for (int c = 0; c < NUM_CLIENTS; c++)
      clients.push_back(c);
    next_phase(name);
    setup_phy(1'b0, 1023, 163830);
    for (int k = 0; k < 80; k++)
      write_calendar(1'b0, k, WIDE_LAYOUT[k]);
    enable_full_calendar(clients);
    foreach (clients[i]) begin
      start_source(clients[i], SRC_RATE, setup_random.range(0, 100));
      source[clients[i]].whole_beats        = 1'b1;
      source[clients[i]].traffic.max_length = 40;
    end
    req_mode = REQ_AVERAGE;
  endtask

  task automatic phase_wide_client();
    int     clients[$];
    longint inserted0 [NUM_CLIENTS];
    longint margin;
    real    gbps;
    start_wide_layout("a wide client whose beats crowd one write queue", clients);
    wait_cycles(WIDE_LEAD);
    foreach (clients[i])
      inserted0[clients[i]] = board[clients[i]].inserted;
    $display("FIGURE wide_window_start_ns %0.1f", $realtime);
    watch_full_calendar("wide client", clients, WIDE_WINDOW);
    $display("FIGURE wide_window_end_ns %0.1f", $realtime);
    foreach (clients[i])
      $display("%s: %0d grants with a beat, %0d blocks accepted for %0d positions, %0d Idle blocks inserted, backlog %0d",
               client_name(clients[i]), window_beats[clients[i]], window_accepted[clients[i]],
               window_positions[clients[i]], board[clients[i]].inserted - inserted0[clients[i]],
               source[clients[i]].backlog.size());
    check_client_rates();

    // the wide client in full beats against its calendar rate
    margin = 8 + 12 * slots_of(1'b0, WIDE_CLIENT);
    if (window_accepted[WIDE_CLIENT] < window_positions[WIDE_CLIENT] - margin)
      fail_later($sformatf("wide client: %s had %0d grants with a full beat, %0d blocks for %0d positions, below its calendar rate (margin %0d)",
                           client_name(WIDE_CLIENT), window_beats[WIDE_CLIENT], window_accepted[WIDE_CLIENT],
                           window_positions[WIDE_CLIENT], margin));

    gbps = real'(window_blocks) * 66.0 / (real'(window_cycles) * period_ns);
    $display("FIGURE wide_client_gbps %0.2f", gbps);
    if (gbps < WIDE_GBPS_FLOOR)
      fail_later($sformatf("wide client: %0.2f Gb/s of client blocks, below %0.2f", gbps, WIDE_GBPS_FLOOR));
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // THE OTHER CLIENTS STOP WHILE A HEAVY CLIENT IS INSIDE A LONG PACKET
  // The layout, watermarks and sources of the wide client phase. After the lead every
  // source but one ends the packet that it is in and then sends nothing, so the stopped
  // clients' fills fall through the urgent levels while their grants carry no beat.
  // Client 7, on positions 4, 28, 52 and 73, puts six blocks of a beat into write queue 4.
  // It stays inside a packet of WIDE_STOP_BLOCKS data blocks instead, and its source
  // goes on at its rate and sends what it holds at each grant. Its blocks wait at its
  // source, so until its terminate block has left the PCS port no error block, underrun,
  // behind mark or drop may show for it, and no error block or drop for the others.
  // BEHIND of client 7 is read in turn while its source holds blocks of the packet.
  localparam int     WIDE_STOP_CLIENT = 7;
  localparam int     WIDE_STOP_BLOCKS = 200;    // about 640 cycles at four slots
  localparam longint WIDE_STOP_LIMIT  = 4000;   // cycles from the stop

  task automatic phase_wide_stop();
    int           clients[$];
    int           client;
    longint       errors0 [NUM_CLIENTS];
    longint       dropped0 [NUM_CLIENTS];
    bit           reported [NUM_CLIENTS];
    longint       counted_dropped;
    longint       counted_underrun;
    longint       stop_cycle;
    longint       last_beat_cycle;
    longint       beats0;
    longint       accepted0;
    bit           held;
    bit           polling;
    bit           behind_seen;
    bit           done;
    logic [31:0]  data;
    client_source long_source;
    int           try_cut;
    int           try_low;
    int           try_blocks;
    int           try_lead;
    try_cut = 0; try_low = 0; try_blocks = WIDE_STOP_BLOCKS; try_lead = int'(WIDE_LEAD);
    void'($value$plusargs("try_cut=%d", try_cut));
    void'($value$plusargs("try_low=%d", try_low));
    void'($value$plusargs("try_blocks=%d", try_blocks));
    void'($value$plusargs("try_lead=%d", try_lead));
    start_wide_layout("the other clients stop while a heavy client is inside a long packet", clients);
    wait_cycles(try_lead);
    read_counters();
    counted_dropped  = count_dropped;
    counted_underrun = count_underrun;
    read_reg(A_CLIENT_CFG + 12'(4 * WIDE_STOP_CLIENT), data);
    if (data[17:16] !== 2'b00)
      fail_later($sformatf("wide stop: client %0d reads BEHIND %b and UNDERRUN %b before the stop",
                           WIDE_STOP_CLIENT, data[16], data[17]));

    // stop
    if (try_low > 0)
      for (int w = 0; w < 3000 && !(board[WIDE_STOP_CLIENT].sent.size() <= try_low && source[WIDE_STOP_CLIENT].backlog.size() > 0); w++)
        next_cycle();
    foreach (clients[i]) begin
      client              = clients[i];
      errors0[client]     = board[client].rx_errors;
      dropped0[client]    = board[client].dropped;
      reported[client]    = 1'b0;
      source[client].whole_beats = 1'b0;
      if (client == WIDE_STOP_CLIENT)
        continue;
      if (source[client].traffic.in_packet) begin
        source[client].stopping = 1'b1;
        if (try_cut > 0 && source[client].traffic.remaining > try_cut - 1)
          source[client].traffic.remaining = try_cut - 1;
      end
      else
        source[client].mode = SRC_OFF;
    end
    long_source = source[WIDE_STOP_CLIENT];
    long_source.traffic.min_length = try_blocks;
    long_source.traffic.max_length = try_blocks;
    if (long_source.traffic.in_packet)
      long_source.traffic.remaining = try_blocks;
    stop_cycle = cyc;
    beats0     = long_source.beats;
    accepted0  = long_source.accepted_blocks;
    $display("cycle %0d: wide stop: sources stop, client %0d has %0d blocks at its source and %0d written and not yet read",
             cyc, WIDE_STOP_CLIENT, long_source.backlog.size(), board[WIDE_STOP_CLIENT].sent.size());

    // long packet
    held            = 1'b1;
    polling         = 1'b1;
    behind_seen     = 1'b0;
    done            = 1'b0;
    last_beat_cycle = -1;
    fork
      while (polling) begin
        read_reg(A_CLIENT_CFG + 12'(4 * WIDE_STOP_CLIENT), data);
        if (polling && data[16] === 1'b1 && !behind_seen) begin
          behind_seen = 1'b1;
          fail_later($sformatf("wide stop: client %0d is behind inside its packet, %0d blocks at its source",
                               WIDE_STOP_CLIENT, long_source.backlog.size()));
        end
      end
      for (longint w = 0; w < WIDE_STOP_LIMIT && !done; w++) begin
        next_cycle();
        if (long_source.mode == SRC_RATE && long_source.traffic.in_packet)
          long_source.stopping = 1'b1;
        foreach (clients[i]) begin
          client = clients[i];
          if (reported[client] || (board[client].rx_errors == errors0[client] && board[client].dropped == dropped0[client]))
            continue;
          reported[client] = 1'b1;
          fail_later($sformatf("wide stop: %s sent %0d error blocks and had %0d blocks dropped, %0d cycles after the stop; %0d blocks at its source",
                               client_name(client), board[client].rx_errors - errors0[client],
                               board[client].dropped - dropped0[client], cyc - stop_cycle,
                               source[client].backlog.size()));
        end
        if (held && long_source.mode == SRC_OFF && long_source.backlog.size() == 0) begin
          held            = 1'b0;
          polling         = 1'b0;
          last_beat_cycle = cyc;
        end
        done = !held && (board[WIDE_STOP_CLIENT].sent.size() == 0 || cyc > last_beat_cycle + 256);
      end
      polling = 1'b0;
    join
    if (held)
      fail_later($sformatf("wide stop: client %0d still has %0d blocks of its long packet at its source %0d cycles after the stop",
                           WIDE_STOP_CLIENT, long_source.backlog.size(), WIDE_STOP_LIMIT));
    $display("wide stop: client %0d sent %0d beats of %0d blocks in all, its last %0d cycles after the stop",
             WIDE_STOP_CLIENT, long_source.beats - beats0, long_source.accepted_blocks - accepted0,
             last_beat_cycle - stop_cycle);
    read_counters();
    if (count_dropped != counted_dropped || count_underrun != counted_underrun)
      fail_later($sformatf("wide stop: CNT_DROPPED rose by %0d, CNT_UNDERRUN by %0d",
                           count_dropped - counted_dropped, count_underrun - counted_underrun));
    read_reg(A_CLIENT_CFG + 12'(4 * WIDE_STOP_CLIENT), data);
    if (data[17] !== 1'b0)
      fail_later($sformatf("wide stop: client %0d reads UNDERRUN 1", WIDE_STOP_CLIENT));
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // ONE-SLOT CLIENTS AT THEIR CALENDAR RATE
  // Ten clients of 8, 1, 2, 40, 1, 8, 2, 4, 4 and 1 slots are spread over the 80
  // positions with nine free ones. Each source makes blocks at exactly its calendar rate
  // from its first slot on and sends only beats of eight, the first opening a packet, with
  // HIGH_WM 4 for one slot. A one-slot client's first beat lands at a fill of 4 and lifts
  // fill and source backlog together to 12 rounds. Its grants that are not urgent come at
  // HIGH_WM with a full beat, and an Idle block deleted beyond one round leaves its next
  // urgent grant short. Over 12,000 cycles from the first request no error block may leave
  // and no client may be marked behind or take an underrun.
  task automatic phase_one_slot_rate();
    int          clients[$];
    int          counts[$];
    int          spread_clients[$];
    int          spread_counts[$];
    int          marks [NUM_CLIENTS];
    longint      errors0 [NUM_CLIENTS];
    longint      start_cycle;
    longint      first_error;
    int          first_round;
    longint      counted_dropped;
    longint      counted_underrun;
    longint      counted_deleted;
    bit          polling;
    logic [31:0] data;
    string       text;
    clients = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    counts  = '{8, 1, 2, 40, 1, 8, 2, 4, 4, 1};
    take_roles(clients);
    next_phase("one-slot clients at their calendar rate");
    setup_phy(1'b0, 1023, 163830);
    spread_clients = clients;
    spread_counts  = counts;
    spread_clients.push_back(-1);
    spread_counts.push_back(9);
    spread_calendar(1'b0, 0, spread_clients, spread_counts);
    foreach (clients[i])
      enable_client(clients[i], 3, (counts[i] == 1) ? 4 : 8);
    wait_calendar_settled();
    read_counters();
    counted_dropped  = count_dropped;
    counted_underrun = count_underrun;
    counted_deleted  = count_deleted;
    foreach (clients[i]) begin
      marks[clients[i]]   = 0;
      errors0[clients[i]] = board[clients[i]].rx_errors;
      start_source(clients[i], SRC_RATE);
      source[clients[i]].whole_beats       = 1'b1;
      source[clients[i]].traffic.start_next = 1'b1;
    end
    req_mode    = REQ_AVERAGE;
    start_cycle = cyc;
    first_error = -1;
    first_round = -1;
    open_window();
    polling = 1'b1;
    fork
      begin
        while (cyc < start_cycle + 12000) begin
          next_cycle();
          if (first_error < 0 && window_errors != 0) begin
            first_error = cyc;
            first_round = model.current_round();
          end
        end
        polling = 1'b0;
      end
      while (polling)
        foreach (clients[i]) begin
          read_reg(A_CLIENT_CFG + 12'(4 * clients[i]), data);
          // A client is behind from its enabling until its first start block.
          if (polling && (data[17] === 1'b1 || (data[16] === 1'b1 && !board[clients[i]].drop_mode)))
            marks[clients[i]]++;
        end
    join
    measuring = 1'b0;
    read_counters();
    $display("one-slot clients at their rate: %0d cycles, %0d client blocks, %0d error blocks, %0d Idle blocks deleted, %0d inserted",
             window_cycles, window_blocks, window_errors, count_deleted - counted_deleted, window_inserted);
    text = "";
    foreach (clients[i])
      if (marks[clients[i]] != 0 || board[clients[i]].rx_errors != errors0[clients[i]])
        text = {text, $sformatf(" client %0d (%0d slots) read behind or underrun %0d times with %0d error blocks;",
                                clients[i], counts[i], marks[clients[i]], board[clients[i]].rx_errors - errors0[clients[i]])};
    if (window_errors != 0)
      fail_later($sformatf("one-slot clients at their rate: first error block %0d cycles after the first request (round %0d),%s",
                           first_error - start_cycle, first_round, text));
    else if (text != "" || count_dropped != counted_dropped || count_underrun != counted_underrun)
      fail_later($sformatf("one-slot clients at their rate:%s CNT_DROPPED rose by %0d, CNT_UNDERRUN by %0d",
                           text, count_dropped - counted_dropped, count_underrun - counted_underrun));
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // TEST 2: ONE 400G CLIENT ON ALL 80 SLOTS
  task automatic test_one_client();
    int client;
    client = client_for(5);
    setup_phy(1'b0, 1023, 163830);
    set_identity(20'h00001, 32'h0000_0000, 8'd1);
    assign_slots(1'b0, client, 0, 80);
    enable_and_start('{client});
    req_mode = REQ_AVERAGE;
    wait_cycles(400);
    peak_stretch(1000);
    wait_cycles(200);
    req_mode = REQ_ZERO;
    wait_cycles(30);
    req_mode = REQ_ONE;
    next_cycle();
    req_mode = REQ_ZERO;
    wait_cycles(30);
    req_mode = REQ_RANDOM;
    wait_cycles(400);
    req_mode = REQ_AVERAGE;
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // TEST 3: SIXTEEN 25G CLIENTS, FIVE SLOTS EACH IN ONE BANK
  task automatic test_sixteen_clients();
    int     clients[$];
    longint accepted0;
    longint positions0;
    longint cycle0;
    real    rate_in;
    real    rate_out;
    setup_phy(1'b0, 1023, 163830);
    for (int m = 0; m < 8; m++)
      for (int j = 0; j < 5; j++) begin
        write_calendar(1'b0, m + 16 * j, client_for(8 + 2 * m));
        write_calendar(1'b0, m + 8 + 16 * j, client_for(9 + 2 * m));
      end
    for (int c = 8; c < 24; c++)
      clients.push_back(client_for(c));
    enable_and_start(clients);
    req_mode = REQ_AVERAGE;
    wait_cycles(500);
    accepted0  = accepted_sum();
    positions0 = assigned_positions;
    cycle0     = cyc;
    wait_cycles(3000);
    rate_in  = real'(accepted_sum() - accepted0) / real'(cyc - cycle0);
    rate_out = real'(assigned_positions - positions0) / real'(cyc - cycle0);
    $display("sixteen clients: %0.3f blocks a cycle accepted, %0.3f sent", rate_in, rate_out);
    if (rate_in < rate_out - 0.03 || rate_out < 6.2)
      fail($sformatf("sixteen clients fall behind: %0.3f in, %0.3f out", rate_in, rate_out));
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // TEST 4: TWO 200G CLIENTS ON ALTERNATING SLOTS
  task automatic test_two_clients();
    setup_phy(1'b0, 1023, 163830);
    for (int k = 0; k < 80; k++)
      write_calendar(1'b0, k, client_for((k % 2 == 0) ? 20 : 21));
    enable_and_start('{client_for(20), client_for(21)});
    req_mode = REQ_AVERAGE;
    wait_cycles(400);
    peak_stretch(1000);
    wait_cycles(300);
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // A client left behind drops the tail of its last packet, which the
  // scoreboard cannot tell from lost blocks. Waits until every client of
  // the list has restarted with a start block, for at most 3,000 cycles.
  task automatic wait_restarted(int clients[$]);
    int dropping;
    for (int w = 0; w < 3000; w++) begin
      dropping = 0;
      foreach (clients[i])
        dropping += board[clients[i]].drop_mode;
      if (dropping == 0)
        break;
      next_cycle();
    end
  endtask

  // 200G AT THE REQUEST LIMIT
  // The PCS asks for eight blocks in every cycle whose 64-cycle window stays
  // within the 200G average, and for none otherwise, so a round takes five
  // cycles during a burst. Sources run 2% slow and pause for 30 to 400
  // cycles at random, inside packets too, so that clients keep meeting round
  // starts with their next write close to the reader. No write may be late.
  task automatic phase_limit_bursts_200g(longint cycles);
    int       clients[$];
    int       counts[$];
    longint   resume_at [NUM_CLIENTS];
    tb_random pause_random;
    int       pauses;
    next_phase("200G at the request limit, sources pausing");
    setup_phy(1'b1, 1023, 163830);
    clients = '{2, 3, 4, 5, 6, 7, 8, 9};
    counts  = '{1, 1, 2, 2, 4, 6, 8, 8};
    take_roles(clients);

    // eight positions of the forty stay unassigned
    clients.push_back(-1);
    counts.push_back(8);
    spread_calendar(1'b0, 0, clients, counts);
    void'(clients.pop_back());
    foreach (clients[i])
      enable_client(clients[i], 3, high_limit(clients[i]));
    wait_calendar_settled();
    foreach (clients[i]) begin
      start_source(clients[i], SRC_RATE, -20000);
      resume_at[clients[i]] = 0;
    end

    // bursts and pauses
    limit_peak   = 25;
    limit_phase  = 0;
    req_mode     = REQ_LIMIT;
    pause_random = new(seed * 64 + 23);
    pauses       = 0;
    repeat (cycles) begin
      next_cycle();
      foreach (clients[i]) begin
        if (source[clients[i]].paused) begin
          if (cyc >= resume_at[clients[i]])
            source[clients[i]].paused = 1'b0;
        end else if (pause_random.range(1, 150) == 1) begin
          source[clients[i]].paused = 1'b1;
          resume_at[clients[i]]     = cyc + longint'(pause_random.range(30, 400));
          pauses++;
        end
      end
    end
    $display("200G at the request limit: %0d pauses in %0d cycles, %s", pauses, cycles,
             (error_clients() == "") ? "no underrun" : error_clients());

    // smaller requests until every client has restarted
    req_mode = REQ_RANDOM;
    foreach (clients[i])
      source[clients[i]].paused = 1'b0;
    wait_restarted(clients);
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // TEST 5: ONE-SLOT CLIENTS WITH A GREEDY SCHEDULER
  task automatic test_greedy();
    longint rounds0;
    int     steady;
    int     first;
    int     second;
    steady = client_for(0);
    first  = client_for(7);
    second = client_for(9);
    setup_phy(1'b0, 1023, 163830);
    for (int k = 0; k < 24; k++)
      write_calendar(1'b0, k, (k == 13) ? first : (k == 14) ? second : steady);
    enable_drawn(steady);
    enable_drawn(first, 4);
    enable_drawn(second, 4);
    wait_calendar_settled();
    start_source(steady, SRC_RATE);
    start_source(first, SRC_GREEDY);
    start_source(second, SRC_GREEDY);
    source[first].traffic.min_length = 2;
    source[first].traffic.max_length = 12;
    source[second].traffic.max_gap   = 10;
    req_mode = REQ_AVERAGE;
    wait_cycles(300);
    rounds0 = model.current_round();
    wait_cycles(1500);
    $display("greedy one-slot clients: %0d and %0d blocks accepted over %0d rounds",
             source[first].accepted_blocks, source[second].accepted_blocks, model.current_round() - rounds0);
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
    if (count_deleted == 0)
      fail("no idle was deleted for the greedy client above its high watermark");
  endtask

  // An 80G client on positions 0 to 7 and 8, 16, ... 64 sends a full beat at every
  // permission. Its next eight blocks fall one in each bank and eight in bank 0 in turn.
  // A 75G client on positions 9 to 15 and 17, 25, ... 73 does the same in bank 1. So the
  // share of a beat in bank 0 or 1 depends on the write position, and each client keeps
  // up with its slots only if a grant reserves the share of its own next beat.
  // Beats in consecutive cycles are counted but not required, because two consecutive
  // beats always carry nine blocks for bank 0 and a design may hold the second back.
  task automatic phase_back_to_back();
    longint rounds0;
    longint accepted0 [2];
    int     clients [2];
    clients[0] = client_for(13);
    clients[1] = client_for(2);
    next_phase("80G and 75G clients with a full beat at every permission");
    setup_phy(1'b0, 1023, 163830);
    assign_slots(1'b0, clients[0], 0, 8);
    assign_slots(1'b0, clients[0], 8, 8, 8);
    assign_slots(1'b0, clients[1], 9, 7);
    assign_slots(1'b0, clients[1], 17, 8, 8);
    foreach (clients[i])
      enable_drawn(clients[i]);
    wait_calendar_settled();
    foreach (clients[i])
      start_source(clients[i], SRC_GREEDY);
    req_mode = REQ_AVERAGE;
    wait_cycles(300);
    rounds0 = model.current_round();
    foreach (clients[i])
      accepted0[i] = source[clients[i]].accepted_blocks;
    wait_cycles(800);
    foreach (clients[i])
      $display("client %0d: %0d blocks accepted over %0d rounds, %0d beats, %0d full beats in consecutive cycles",
               clients[i], source[clients[i]].accepted_blocks - accepted0[i], model.current_round() - rounds0,
               source[clients[i]].beats, back_to_back[clients[i]]);
    expect_no_underrun();
    stop_and_drain();
    final_accounting(1'b1);
  endtask

  // DELETION ACROSS BEATS AT A HIGH FILL
  // One client of 80 slots with LOW_WM 3 and HIGH_WM 4, and a greedy source of long
  // packets whose gaps of 1 to 12 blocks often run on from the beat that ends a packet
  // into the next beat, which mostly comes in the next cycle. Its tokens give it 1.28
  // times its calendar rate in full beats and its blocks are mostly data, so after the
  // first rounds its fill stays at the top of the window, far above HIGH_WM at every beat.
  // The Deletion rule then deletes every Idle block between packets of every beat (n is
  // 80), and the Insertion rule does not act. Over the window no Idle block may leave for
  // the client between packets, CNT_IDLE_INSERTED may not rise, and CNT_IDLE_DELETED must
  // rise, with beats sent in consecutive cycles.
  task automatic phase_deletion_across_beats();
    int          client;
    longint      between0;
    longint      consecutive0;
    longint      accepted0;
    logic [31:0] deleted0;
    logic [31:0] inserted0;
    logic [31:0] deleted1;
    logic [31:0] inserted1;
    client = client_for(5);
    next_phase("Idle blocks between packets deleted across beats at a high fill");
    setup_phy(1'b0, 1023, 163830);
    assign_slots(1'b0, client, 0, 80);
    enable_client(client, 3, 4);
    wait_calendar_settled();
    source[client].traffic.min_length = 24;
    source[client].traffic.max_length = 60;
    source[client].traffic.min_gap    = 1;
    source[client].traffic.max_gap    = 12;
    start_source(client, SRC_GREEDY);
    req_mode = REQ_AVERAGE;
    wait_cycles(800);
    read_reg(A_CNT_DELETED, deleted0);
    read_reg(A_CNT_INSERTED, inserted0);
    between0     = between_idles_out[client];
    consecutive0 = back_to_back[client];
    accepted0    = source[client].accepted_blocks;
    wait_cycles(2000);
    read_reg(A_CNT_DELETED, deleted1);
    read_reg(A_CNT_INSERTED, inserted1);
    $display("deletion across beats: %0d blocks accepted, %0d beats in consecutive cycles, %0d Idle blocks deleted, %0d inserted, %0d out between packets",
             source[client].accepted_blocks - accepted0, back_to_back[client] - consecutive0,
             deleted1 - deleted0, inserted1 - inserted0, between_idles_out[client] - between0);
    if (between_idles_out[client] != between0)
      fail_later($sformatf("deletion across beats: %0d Idle blocks left for client %0d between packets at a fill above HIGH_WM",
                           between_idles_out[client] - between0, client));
    if (inserted1 != inserted0)
      fail_later($sformatf("deletion across beats: CNT_IDLE_INSERTED rose by %0d at a fill above HIGH_WM", inserted1 - inserted0));
    if (deleted1 == deleted0 || back_to_back[client] == consecutive0)
      fail_later($sformatf("deletion across beats: the case did not occur (%0d Idle blocks deleted, %0d beats in consecutive cycles)",
                           deleted1 - deleted0, back_to_back[client] - consecutive0));
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // RESTART WITH A JUMP AFTER THE CLIENT IS ENABLED AGAIN
  // A two-slot client at 200G on positions 9 and 28, with CAL_REPEAT 23 and PAD_INTERVAL
  // 2427, is disabled once the reader has passed its writes and enabled again at eight
  // cycles of the 40-cycle sweep of the grant pointer. Two greedy eight-slot clients keep
  // out of its write queues (1 and 4), so that its queues never hold a grant back. It
  // sends a full beat at every permission, and its first start block restarts it with a
  // jump that leaves room for about one beat, far below the window that its room has
  // grown to. At enable cycle 7 it is granted again while that jump is in the
  // first room stage, and such beats must fit the room after the jump.
  task automatic phase_restart_jump();
    int jumping;
    int others [2];
    int spots[$];
    int offsets[$];
    spots   = '{0, 2, 3, 5, 6, 7, 8, 10};
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7};
    jumping   = client_for(2);
    others[0] = client_for(0);
    others[1] = client_for(1);
    next_phase("a client enabled again restarting with a jump");
    setup_phy(1'b1, 23, 2427);
    write_calendar(1'b0, 9, jumping);
    write_calendar(1'b0, 28, jumping);
    foreach (spots[i]) begin
      write_calendar(1'b0, spots[i], others[0]);
      write_calendar(1'b0, spots[i] + 16, others[1]);
    end
    foreach (others[i])
      enable_client(others[i], 3, 8);
    enable_client(jumping, 3, 8);
    wait_calendar_settled();
    foreach (others[i]) begin
      start_source(others[i], SRC_GREEDY);
      source[others[i]].whole_beats = 1'b1;
    end
    req_mode = REQ_AVERAGE;
    wait_rounds(13);
    disable_client(jumping);
    foreach (offsets[turn]) begin
      wait_rounds(2);
      while (cyc % 40 != offsets[turn])
        next_cycle();
      enable_client(jumping, 3, 8);
      start_source(jumping, SRC_GREEDY);
      source[jumping].whole_beats = 1'b1;
      wait_cycles(40);
      source[jumping].whole_beats = 1'b0;
      source[jumping].stopping    = 1'b1;
      for (int w = 0; w < 2000 && (source[jumping].mode != SRC_OFF || source[jumping].backlog.size() > 0); w++)
        next_cycle();
      wait_rounds(13);
      disable_client(jumping);
    end
    stop_and_drain();
    read_counters();
    if (count_late != 0 || board[jumping].rx_errors != 0)
      fail($sformatf("restart with a jump: CNT_LATE %0d, client %0d had %0d error blocks", count_late, jumping,
                     board[jumping].rx_errors));
    final_accounting(1'b0);
  endtask

  // RESTART OF A NEWLY ENABLED CLIENT WITH A HIGH LOW_WM
  // The client is behind after it is enabled, so its first start block restarts it at
  // LOW_WM + 1 rounds after the reader's, held to the landing limit of its slot count, or
  // one round later as in underrun_then_resume. Its source then stops at the end of its
  // packet.
  task automatic landing_after_enable(int client, int low, int high);
    client_source src;
    int           slots;
    int           want;
    int           landing;
    slots = slots_of(model.cal_in_use, client);
    want  = landing_rounds(low, slots);
    enable_client(client, low, high);
    watch_client    = client;
    watch_taken     = 1'b0;
    watch_out_round = -1;
    start_source(client, SRC_RATE);
    for (int w = 0; w < 5000 && watch_out_round < 0; w++)
      next_cycle();
    watch_client = -1;
    source[client].stopping = 1'b1;
    if (watch_out_round < 0) begin
      fail($sformatf("client %0d: its first start block %s within 5000 cycles of its enable", client,
                     watch_taken ? "did not leave" : "was not taken"));
      return;
    end
    landing = watch_out_round - watch_taken_round;
    $display("client %0d of %0d slots, LOW_WM %0d: first start block taken in round %0d, sent in round %0d",
             client, slots, low, watch_taken_round, watch_out_round);
    if (landing < want || landing > want + 1)
      fail($sformatf("client %0d: first start block after its enable left %0d rounds after it was taken, want %0d or %0d",
                     client, landing, want, want + 1));

    // A later phase with this client starts its traffic afresh.
    src = source[client];
    for (int w = 0; w < 5000 && (src.mode != SRC_OFF || src.backlog.size() > 0); w++)
      next_cycle();
    src.traffic = new(client, seed);
  endtask

  // TEST 6: PAUSES BETWEEN AND INSIDE PACKETS
  // The one-slot client on position 39 pauses inside a packet too, with every block of its
  // slot at lane 3, so that the reader's packet state of the client passes from request to
  // request only through that lane. Its packets are short, so that it reaches its pause and
  // its end soon. A client of three slots is enabled with a LOW_WM above its landing limit
  // meanwhile, so that its restart is held to that limit. Both calendars get the entries
  // of these two clients here, and the rest of calendar B is written while the pauses run.
  task automatic test_pauses();
    int pausing [4];   // 20, 10, 1 and 4 slots
    int held;
    int limited;
    int low;
    for (int role = 0; role < 4; role++)
      pausing[role] = client_for(role);
    held    = client_for(15);
    limited = client_for(5);
    setup_phy(1'b0, 8, 163830);
    assign_slots(1'b0, pausing[0], 0, 20);
    assign_slots(1'b0, pausing[1], 20, 10);
    write_calendar(1'b0, 30, pausing[2]);
    assign_slots(1'b0, pausing[3], 31, 4);
    for (int cal = 0; cal < 2; cal++) begin
      write_calendar(cal[0], 39, held);
      assign_slots(cal[0], limited, 40, 3, 10);
    end
    source[held].traffic.min_length = 8;
    source[held].traffic.max_length = 8;
    source[held].traffic.max_gap    = 2;
    enable_and_start('{pausing[0], pausing[1], pausing[2], pausing[3], held});
    lane_slot     = 39;
    lane_target   = 3;
    lane_distance = -1;
    lane_served   = 0;
    lane_sent     = 0;
    lane_missed   = 0;
    req_mode      = REQ_LANE;
    low = setup_random.range(landing_limit(3), high_most(3) - 1);
    fork
      landing_after_enable(limited, low, low + 1);
      wait_cycles(2000);
    join
    fork
      pause_source(pausing[0], 1, 30);
      pause_source(held, 2, 15);
      begin
        copy_calendar(1'b0);
        write_calendar(1'b1, 35, pausing[3]);
        assign_slots(1'b1, pausing[2], 36, 3);
      end
    join
    wait_cycles(300);
    fork
      pause_source(pausing[1], 2, 20);
      pause_source(pausing[2], 2, 15);
      pause_source(pausing[3], 1, 14);
    join
    wait_cycles(400);
    do_switch(1'b0, 1'b0, 1'b0, 1'b0);
    wait_cycles(600);
    stop_and_drain();
    final_accounting(1'b0);
    if (board[pausing[0]].rx_errors != 0 || board[pausing[3]].rx_errors != 0)
      fail("a pause between packets gave error blocks");
    if (board[pausing[1]].rx_errors != 1 || board[pausing[2]].rx_errors != 1 || board[held].rx_errors != 1)
      fail($sformatf("pauses inside packets gave %0d, %0d and %0d error blocks, want 1 each",
                     board[pausing[1]].rx_errors, board[pausing[2]].rx_errors, board[held].rx_errors));
    if (board[pausing[1]].dropped == 0 || board[pausing[2]].dropped == 0 || board[held].dropped == 0)
      fail("nothing was dropped after the pauses inside packets");
    expect_lane_held();
  endtask

  // Two one-slot clients at 200G, alone in their banks beside a 40G client in two others:
  // one pauses between packets, the other underruns inside packets. The 40G client's
  // source runs 5% slow and keeps LOW_WM at 3, so that it often writes three rounds ahead
  // or less. A behind client waits only for such a client in its own write queues, so
  // the restarts of the underrunning client must still be taken within one pointer sweep.
  task automatic phase_one_slot_pauses();
    int pausing;
    int underrunning;
    int slow;
    pausing      = client_for(4);
    underrunning = client_for(5);
    slow         = client_for(6);
    next_phase("one-slot clients pausing and underrunning");
    setup_phy(1'b1, 1023, 163830);
    write_calendar(1'b0, 0, pausing);
    write_calendar(1'b0, 1, underrunning);
    for (int k = 0; k < 4; k++) begin
      write_calendar(1'b0, 8 * k + 2, slow);
      write_calendar(1'b0, 8 * k + 3, slow);
    end
    source[underrunning].traffic.odd_percent = 0;
    source[underrunning].traffic.min_length  = 8;
    source[underrunning].traffic.max_length  = 8;
    source[underrunning].traffic.max_gap     = 2;
    enable_client(slow, 3, 8);
    enable_and_start('{pausing, underrunning});
    start_source(slow, SRC_RATE, -50000);
    req_mode = REQ_AVERAGE;
    wait_cycles(300);
    fork
      pause_then_burst(pausing, 10, 10);
      underrun_then_resume(underrunning, 12);
    join
    stop_and_drain();
    final_accounting(1'b0);
    if (board[pausing].rx_errors != 0 || board[slow].rx_errors != 0)
      fail($sformatf("clients %0d and %0d saw %0d and %0d error blocks", pausing, slow, board[pausing].rx_errors,
                     board[slow].rx_errors));
  endtask

  // ONE-SLOT CLIENT BEHIND BESIDE IDLE CLIENTS
  // A one-slot client on position 0 with LOW_WM 3 and HIGH_WM 4 underruns early in a long
  // packet while the clients around it, one of four slots and three of 22 to 27, stay enabled
  // but have stopped sending, so that the owner of every visited position is idle. The
  // four-slot client holds position 71, which the grant pointer visits in the cycle before
  // position 0, and puts two blocks of every beat into write queue 0 through position 8.
  // After the pause the client sends the rest of the packet, which is dropped, and its
  // next start block must restart it. The phase fails when its source holds blocks and
  // cl_ready stays low for 3,000 cycles, about 37 sweeps of the grant pointer.
  task automatic phase_behind_beside_idle();
    int          single;
    int          others[$];
    bit          busy;
    longint      last_ready;
    longint      longest;
    longint      grants;
    longint      others_ready;
    longint      resumed;
    logic [31:0] data;
    single = client_for(0);
    others = '{1, 2, 3, 4};
    take_roles(others);
    next_phase("one-slot client behind beside idle clients");
    setup_phy(1'b0, 1023, 163830);
    write_calendar(1'b0, 0, single);
    for (int k = 1; k < 80; k++)
      if (k != 8 && k != 26 && k != 44 && k != 71)
        write_calendar(1'b0, k, others[1 + k % 3]);
    write_calendar(1'b0, 8, others[0]);
    write_calendar(1'b0, 26, others[0]);
    write_calendar(1'b0, 44, others[0]);
    write_calendar(1'b0, 71, others[0]);
    source[single].traffic.odd_percent = 0;
    source[single].traffic.min_length  = 120;
    source[single].traffic.max_length  = 120;
    enable_client(single, 3, 4);
    enable_and_start(others);
    start_source(single, SRC_RATE);
    req_mode = REQ_AVERAGE;
    wait_cycles(1000);

    // pause early in a packet, others stop at their packet ends
    for (int w = 0; w < 3000 && !(source[single].traffic.in_packet && source[single].traffic.remaining >= 100); w++)
      next_cycle();
    source[single].pause_request = 2;
    foreach (others[i])
      source[others[i]].stopping = 1'b1;
    for (int w = 0; w < 3000; w++) begin
      busy = 1'b0;
      foreach (others[i])
        if (source[others[i]].mode != SRC_OFF || source[others[i]].backlog.size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      next_cycle();
    end
    if (busy)
      fail("the clients beside the one-slot client did not stop sending within 3,000 cycles");

    // underrun inside a packet
    for (int w = 0; w < 5000 && !(source[single].paused && source[single].backlog.size() == 0); w++)
      next_cycle();
    if (!source[single].paused || source[single].backlog.size() > 0)
      fail($sformatf("client %0d never reached its pause inside a packet", single));
    wait_rounds(15);
    read_reg(A_CLIENT_CFG + 12'(4 * single), data);
    if (data[16] !== 1'b1 || data[17] !== 1'b1)
      fail($sformatf("client %0d is not marked behind after its underrun (CLIENT_CFG %h)", single, data));

    // rest of the packet, then the restart
    source[single].paused = 1'b0;
    resumed    = cyc;
    last_ready = cyc;
    longest    = 0;
    grants     = 0;
    others_ready = 0;
    while (cyc - resumed < 12000 && board[single].drop_mode) begin
      next_cycle();
      foreach (others[i])
        if (cl_ready[others[i]] === 1'b1)
          others_ready++;
      if (cl_ready[single] === 1'b1) begin
        grants++;
        last_ready = cyc;
      end else if (source[single].backlog.size() == 0) begin
        last_ready = cyc;
      end
      if (cyc - last_ready > longest)
        longest = cyc - last_ready;
      if (cyc - last_ready > 3000)
        break;
    end
    $display("client %0d behind beside idle clients: %0d ready cycles in %0d after resuming (idle clients %0d), longest wait with blocks held %0d cycles, backlog %0d",
             single, grants, cyc - resumed, others_ready, longest, source[single].backlog.size());
    if (cyc - last_ready > 3000)
      fail($sformatf("client %0d behind beside idle clients: cl_ready low for %0d cycles while its source holds %0d blocks",
                     single, cyc - last_ready, source[single].backlog.size()));
    if (board[single].drop_mode)
      fail($sformatf("client %0d behind beside idle clients: no start block restarted it in %0d cycles",
                     single, cyc - resumed));
    stop_and_drain();
    final_accounting(1'b0);
    if (board[single].rx_errors != 1)
      fail($sformatf("client %0d behind beside idle clients: %0d error blocks, want 1", single,
                     board[single].rx_errors));
    if (board[single].dropped == 0)
      fail($sformatf("client %0d behind beside idle clients: nothing of the paused packet was dropped", single));
  endtask

  // TWO BEHIND ONE-SLOT CLIENTS HELD ONE AFTER ANOTHER
  // At 200G the grant pointer visits positions 31, 0, 9 and 18 in four cycles in a row.
  // Two-slot owners on 31 and 8 and on 9 and 10 put four blocks of a beat into write
  // queues 0 and 2 in the cycles before one-slot clients on 0 and 18 are visited, so
  // neither fits at its own position. The client on 0 has no source and stays behind,
  // so it is held for at every pass. The client on 18 is behind after it is enabled and
  // again after it underruns inside a packet, and must be held for after the other one
  // both times until a start block restarts it. With one other behind heavy client and
  // no urgent client, its wait with blocks held, or before its source has started, is at
  // most NS + 15 cycles.
  task automatic held_until_restart(int client, int first, string step);
    longint start;
    longint last_ready;
    longint longest;
    longint grants;
    longint first_ready;
    start       = cyc;
    last_ready  = cyc;
    longest     = 0;
    grants      = 0;
    first_ready = 0;
    while (cyc - start < 3000 && board[client].drop_mode) begin
      next_cycle();
      if (cl_ready[first] === 1'b1)
        first_ready++;
      if (cl_ready[client] === 1'b1) begin
        grants++;
        last_ready = cyc;
      end else if (source[client].started && source[client].backlog.size() == 0) begin
        last_ready = cyc;
      end
      if (cyc - last_ready > longest)
        longest = cyc - last_ready;
    end
    $display("client %0d held after client %0d, %s: %0d ready cycles in %0d (client %0d: %0d), longest wait with blocks held %0d cycles, backlog %0d",
             client, first, step, grants, cyc - start, first, first_ready, longest, source[client].backlog.size());
    if (longest > 40 + 15)
      fail($sformatf("client %0d held after client %0d, %s: cl_ready low for %0d cycles with blocks held, bound %0d",
                     client, first, step, longest, 40 + 15));
    if (board[client].drop_mode)
      fail($sformatf("client %0d held after client %0d, %s: no start block restarted it in %0d cycles", client, first,
                     step, cyc - start));
  endtask

  task automatic phase_two_behind_heavy();
    int          stopped;
    int          underrunning;
    int          fillers[$];
    int          pairs[$];
    logic [31:0] data;
    stopped      = client_for(0);
    underrunning = client_for(1);
    pairs        = '{2, 3};
    fillers      = '{4, 5, 6};
    take_roles(pairs);
    take_roles(fillers);
    next_phase("two behind one-slot clients held one after another");
    setup_phy(1'b1, 1023, 163830);
    write_calendar(1'b0, 0, stopped);
    write_calendar(1'b0, 18, underrunning);
    write_calendar(1'b0, 31, pairs[0]);
    write_calendar(1'b0, 8, pairs[0]);
    write_calendar(1'b0, 9, pairs[1]);
    write_calendar(1'b0, 10, pairs[1]);
    for (int k = 1; k < 40; k++)
      if (!(k inside {8, 9, 10, 18, 31}))
        write_calendar(1'b0, k, fillers[k % 3]);
    source[underrunning].traffic.odd_percent = 0;
    source[underrunning].traffic.min_length  = 32;
    source[underrunning].traffic.max_length  = 32;
    enable_client(stopped, 3, 4);
    enable_client(underrunning, 3, 4);
    foreach (pairs[i])
      enable_drawn(pairs[i]);
    foreach (fillers[i])
      enable_drawn(fillers[i]);
    wait_calendar_settled();
    start_source(underrunning, SRC_RATE);
    req_mode = REQ_AVERAGE;
    held_until_restart(underrunning, stopped, "after its enable");

    // underrun early in a packet
    for (int w = 0; w < 1000 && !(source[underrunning].traffic.in_packet && source[underrunning].traffic.remaining >= 24); w++)
      next_cycle();
    source[underrunning].pause_request = 2;
    for (int w = 0; w < 1000 && !(source[underrunning].paused && source[underrunning].backlog.size() == 0); w++)
      next_cycle();
    if (!source[underrunning].paused || source[underrunning].backlog.size() > 0)
      fail($sformatf("client %0d never reached its pause inside a packet", underrunning));
    wait_rounds(15);
    read_reg(A_CLIENT_CFG + 12'(4 * underrunning), data);
    if (data[16] !== 1'b1 || data[17] !== 1'b1)
      fail($sformatf("client %0d is not marked behind after its underrun (CLIENT_CFG %h)", underrunning, data));

    // rest of the packet, then the restart
    source[underrunning].paused = 1'b0;
    held_until_restart(underrunning, stopped, "after its underrun");
    stop_and_drain();
    final_accounting(1'b0);
    if (board[underrunning].rx_errors != 1)
      fail($sformatf("client %0d held after client %0d: %0d error blocks, want 1", underrunning, stopped,
                     board[underrunning].rx_errors));
    if (board[underrunning].dropped == 0)
      fail($sformatf("client %0d held after client %0d: nothing of the paused packet was dropped", underrunning,
                     stopped));
  endtask

  // Every running client with slots in the calendar in use is served at about its
  // rate over the wait, since it is offered about n grants in every NS cycles.
  task automatic expect_served(longint cycles);
    longint accepted0 [NUM_CLIENTS];
    int     round0;
    int     slots;
    longint want;
    for (int c = 0; c < NUM_CLIENTS; c++)
      accepted0[c] = source[c].accepted_blocks;
    round0 = model.current_round();
    wait_cycles(cycles);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      slots = slots_of(model.cal_in_use, c);
      if (source[c].mode != SRC_RATE || source[c].paused || source[c].stopping || slots == 0)
        continue;
      want = longint'(slots) * longint'(model.current_round() - round0) / 2;
      if (source[c].accepted_blocks - accepted0[c] < want)
        fail($sformatf("client %0d of %0d slots had %0d blocks accepted in %0d rounds", c, slots,
                       source[c].accepted_blocks - accepted0[c], model.current_round() - round0));
    end
  endtask

  // TEST 7: CALENDAR SWITCHES
  // Calendar B of the first switch is written in the quiet time after the writes to
  // calendar A, and each later calendar while the switch before it is served.
  task automatic test_switches();
    logic [31:0] data;
    int          kept [2];
    int          stopped;
    int          added [2];
    kept[0]  = client_for(0);
    kept[1]  = client_for(1);
    stopped  = client_for(2);
    added[0] = client_for(21);
    added[1] = client_for(5);
    setup_phy(1'b0, 8, 5000);
    set_identity(20'h0ABCD, 32'h0807_0605, 8'd9);
    assign_slots(1'b0, kept[0], 0, 10);
    assign_slots(1'b0, kept[1], 10, 10);
    assign_slots(1'b0, stopped, 20, 10);
    copy_calendar(1'b0);
    assign_slots(1'b1, added[0], 30, 10);
    assign_slots(1'b1, added[1], 50, 8);
    enable_and_start('{kept[0], kept[1], stopped});
    req_mode = REQ_AVERAGE;
    wait_cycles(500);

    // add two clients
    foreach (added[i])
      enable_drawn(added[i]);
    foreach (added[i])
      start_source(added[i], SRC_RATE);
    do_switch(1'b0, 1'b1, 1'b1, 1'b0);
    fork
      expect_served(500);
      begin
        assign_slots(1'b0, added[0], 30, 10);
        assign_slots(1'b0, kept[1], 40, 6);
      end
    join

    // resize a client, and remove a running one that stops with the request
    do_switch(1'b0, 1'b0, 1'b1, 1'b1, added[1]);
    fork
      expect_served(500);
      begin
        assign_slots(1'b1, kept[1], 40, 6);
        for (int k = 50; k < 58; k++)
          write_calendar(1'b1, k, -1);
        assign_slots(1'b1, kept[0], 20, 10);
      end
    join
    if (source[added[1]].mode != SRC_OFF || source[added[1]].backlog.size() != 0)
      fail("the client removed by the switch still holds blocks after round R");

    // remove a stopped client, its slots go to a running one
    source[stopped].stopping = 1'b1;
    for (int w = 0; w < 5000 && (source[stopped].mode != SRC_OFF || source[stopped].backlog.size() > 0); w++)
      next_cycle();
    wait_rounds(16);
    disable_client(stopped);
    do_switch(1'b0, 1'b1, 1'b0, 1'b1);
    expect_served(700);
    if (board[kept[0]].rx_errors != 0)
      fail("the client given a stopped client's slots saw error blocks");
    read_reg(A_CAL_CTRL, data);
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // SHORT SLOT LISTS THAT CHANGE LENGTH AT A SWITCH
  // Two clients trade seven and eight slots at every switch. Their positions lie nine
  // apart, so that the grant pointer visits them in consecutive cycles and each client is
  // permitted in runs, 80 cycles apart. The PCS is held with a few positions of round
  // R - 14 left, and the request that ends it, after which the switch is scheduled, is let
  // go at a chosen offset from the first two beats of a run of the client whose list grows.
  // Those beats are taken from the source's next blocks, so that its rate stays exact.
  // Each switch takes the next offset, so the sweep covers the edge at which the switch
  // becomes scheduled in both calendar directions.
  task automatic short_list_switch(int grow, int offset);
    bit     target;
    int     earliest;
    int     latest;
    int     edge_round;
    longint run_start;
    longint let_go;
    int     ready_run;
    bit     pushed;
    target = !model.cal_in_use;
    wait_until_cycle(switch_allowed_at);
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    switch_window = 1'b1;
    write_reg(A_CAL_CTRL, 32'h0000_0008);
    earliest = apb_setup_round;
    wait_cycles(64);
    latest = model.current_round();
    if (!model.request_switch(earliest, latest))
      fail($sformatf("bench error: the switch frame is not certain for rounds %0d to %0d", earliest, latest));
    edge_round = model.switch_round - SWITCH_MARGIN - 1;

    // hold the PCS with four or five positions of round R - 14 left
    req_mode = REQ_AVERAGE;
    while (!(model.round == edge_round && model.stage == IN_SLOTS && model.num_slots - model.slot <= 16)) begin
      if (model.round > edge_round)
        fail("bench error: round R - 14 passed before the PCS was held");
      next_cycle();
    end
    req_mode = REQ_ONE;
    while (model.num_slots - model.slot > 5)
      next_cycle();
    pad_plan.delete();
    req_mode = REQ_PLAN;

    // first cycle of a run of three permissions or more, after a cycle without
    run_start = -1;
    ready_run = 0;
    for (int w = 0; w < 300 && run_start < 0; w++) begin
      next_cycle();
      ready_run = (cl_ready[grow] === 1'b1) ? ready_run + 1 : 0;
      if (ready_run == 3 && w > 20)
        run_start = cyc - 2;
    end
    if (run_start < 0)
      fail($sformatf("bench error: client %0d was not permitted while the PCS was held", grow));

    // two full beats at the next run, sampled at run_start + 82 and + 83
    let_go = run_start + 82 + offset;
    pad_plan[let_go] = 8;
    pushed = 1'b0;
    while (!pushed || cyc < let_go) begin
      next_cycle();
      if (!pushed && cyc >= run_start + 80) begin
        if (cyc != run_start + 80 || cl_ready[grow] !== 1'b1)
          fail($sformatf("bench error: client %0d has no run of permissions 80 cycles after cycle %0d", grow, run_start));
        for (int k = 0; k < 16; k++)
          source[grow].produce_one();
        source[grow].credit -= 16 * MICRO;
        pushed = 1'b1;
      end
    end
    req_mode = REQ_AVERAGE;
    pad_plan.delete();
    if (model.round != edge_round + 1)
      fail("bench error: the request let go did not end round R - 14");
    $display("switch to calendar %s, round R %0d: client %0d with beats at cycles %0d and %0d, round R - 14 ended at cycle %0d",
             target ? "B" : "A", model.switch_round, grow, run_start + 82, run_start + 83, let_go);
    while (model.switch_pending)
      next_cycle();
    wait_cycles(64);
    switch_window = 1'b0;
    expect_reg(A_CAL_CTRL, {31'h0, target});
  endtask

  task automatic phase_short_list_switches();
    int clients [2];
    clients[0] = client_for(0);
    clients[1] = client_for(1);
    next_phase("short slot lists that change length at a switch");
    setup_phy(1'b0, 4, 4000);
    for (int k = 0; k < 8; k++) begin
      write_calendar(1'b0, 9 * k, clients[0]);
      write_calendar(1'b1, 9 * k + 1, clients[1]);
      if (k < 7) begin
        write_calendar(1'b1, 9 * k, clients[0]);
        write_calendar(1'b0, 9 * k + 1, clients[1]);
      end
    end
    foreach (clients[i])
      enable_client(clients[i], 3, 8);
    wait_calendar_settled();
    foreach (clients[i])
      start_source(clients[i], SRC_RATE);
    req_mode = REQ_AVERAGE;
    wait_cycles(400);
    for (int offset = -6; offset <= 0; offset++)
      short_list_switch(clients[model.cal_in_use ? 0 : 1], offset);
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // ONE SLOT LEFT AFTER A SWITCH
  // A client of seven slots with the reset watermarks runs at its rate, and the switch
  // leaves it one. Its source pauses inside a packet just before round R, so that the
  // client underruns and restarts around the switch. After the switch its source always
  // holds a full beat, so that only cl_ready holds it. Its own room is then twelve blocks
  // at most, so cl_ready may only be high while at most four of its blocks are on their
  // way or waiting in the slot buffer, and one more that the egress pipeline may hold.
  // Its blocks are not counted while the client drops them.
  task automatic phase_one_slot_after_switch();
    int     shrink;
    int     other;
    longint over;
    shrink = client_for(2);
    other  = client_for(3);
    next_phase("a client of seven slots left with one by a switch");
    setup_phy(1'b0, 4, 4000);
    for (int k = 0; k < 7; k++)
      write_calendar(1'b0, 9 * k, shrink);
    write_calendar(1'b1, 0, shrink);
    for (int cal = 0; cal < 2; cal++)
      assign_slots(cal[0], other, 60, 20);
    enable_client(shrink, 3, 8);
    enable_client(other, 3, 8);
    wait_calendar_settled();
    start_source(shrink, SRC_RATE);
    start_source(other, SRC_RATE);
    req_mode = REQ_AVERAGE;
    wait_cycles(400);
    fork
      do_switch(1'b1, 1'b0, 1'b0, 1'b0);
      begin
        while (!model.switch_fixed || model.current_round() < model.switch_round - 3)
          next_cycle();
        pause_source(shrink, 2, 4);
      end
    join
    start_source(shrink, SRC_GREEDY);
    over = 0;
    for (int w = 0; w < 1000; w++) begin
      next_cycle();
      if (cl_ready[shrink] === 1'b1 && !board[shrink].drop_mode && board[shrink].sent.size() > 5)
        over++;
    end
    if (over != 0)
      fail_later($sformatf("client %0d of one slot was ready in %0d cycles with more than five of its blocks not yet sent",
                           shrink, over));
    stop_and_drain();
    final_accounting(1'b0);
  endtask

  // TEST 8: RESETS
  task automatic small_traffic();
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    assign_slots(1'b0, client_for(0), 0, 10);
    assign_slots(1'b0, client_for(1), 10, 10);
    enable_and_start('{client_for(0), client_for(1)});
    wait_cycles(70);
    req_mode = REQ_AVERAGE;
  endtask

  // Arms a request, a beat and a management block for the first cycles after the core reset.
  function automatic void arm_first_accesses();
    req_mode = REQ_PEAK;
    mgmt_offer.push_back({1'b1, 2'd1, 64'(bench_random.next64()), 2'b01});
    bad_request = BAD_NOT_PERMITTED;
    bad_client  = client_for(3);
  endfunction

  // The core leaves reset at edge 34. The first APB access is set up at the fourth apb_clk
  // edge after it and must be served; with early set, a read at the second edge may end
  // either way instead.
  task automatic first_accesses_after_core_reset(bit early = 1'b0);
    bit     served_write;
    real    left;
    real    offset;
    longint first_take;
    served_write = 1'b0;
    wait (core_rst_n && core_seen_low && core_high >= 34);
    left = leave_time;
    @(posedge apb_clk);
    if ($realtime <= left)
      @(posedge apb_clk);
    if (!early)
      repeat (2) @(posedge apb_clk);
    @(negedge apb_clk);
    if (apb_request)
      fail("bench error: the APB side is still busy when the first access after the core reset is due");
    if (early) begin
      apb_op(OP_ANY_READ, A_ID, 32'h0, 32'hFFFF_FFFF, 1'b1);
      if (apb_result_err ? apb_result_data !== 32'h0 : apb_result_data !== 32'h0F5E_0100)
        fail($sformatf("the read at the second apb_clk edge after the core reset gave %h, PSLVERR %b",
                       apb_result_data, apb_result_err));
    end else begin
      apb_op(OP_WRITE, A_PHY_NUMBER, 32'h0000_0042, 32'hFFFF_FFFF, 1'b1);
      served_write = 1'b1;
    end
    offset = apb_setup_time - left;
    if (offset <= (early ? 1.0 : 3.0) * apb_period_ns || offset > (early ? 2.0 : 4.0) * apb_period_ns)
      fail($sformatf("bench error: the first access after the core reset was set up %0.2f ns after edge 34", offset));
    while (core_high < 40)
      next_cycle();
    req_mode = REQ_ZERO;

    // Later accesses wait until the APB side has surely seen the end of the reset.
    while (core_high < 100)
      next_cycle();
    if (mgmt_queue[3].size() != 1)
      fail("the management block offered at edge 36 after the core reset was not taken");
    else begin
      first_take = mgmt_queue[3][0].accepted;
      if (first_take != reset_end + 2)
        fail($sformatf("the first management block was taken at edge %0d after the reset, want 36",
                       first_take - reset_end + 34));
    end
    expect_reg(A_PHY_NUMBER, served_write ? 32'h0000_0042 : 32'h0000_0001);
    expect_reg(A_GROUP, 32'h0);
    expect_reg(A_CNT_PROTOCOL, 32'(protocol_expected));
    if (protocol_expected != 1)
      fail("bench error: the beat at edge 36 was not sent");
  endtask

  task automatic core_reset_during_write(real delay_ns, real width_ns);
    logic [31:0] rdata;
    bit          err;
    fork
      begin
        apb_op(OP_ANY_WRITE, A_GROUP, 32'h0005_A5A5);
        err = apb_result_err;
      end
      begin
        #(delay_ns);
        pulse_core_reset(width_ns, 1'b1);
      end
    join
    if (apb_aborted)
      fail("APB write cut by a core reset did not end");
    $display("core reset of %0.1f ns during an APB write: PSLVERR %b", width_ns, err);
    first_accesses_after_core_reset();
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] group_before;
    bit          err;
    longint      setup_cycle;
    setup_phy(1'b0, 1023, 163830);
    small_traffic();
    wait_cycles(300);

    // short core resets during APB writes
    core_reset_during_write(22.0, 5.0);
    small_traffic();
    wait_cycles(300);
    core_reset_during_write(41.0, 15.0);
    small_traffic();
    wait_cycles(300);

    // a long core reset alone, with APB accesses while it lasts
    fork
      begin
        pulse_core_reset(300.0, 1'b1);
      end
      begin
        #(40.0);
        apb_op(OP_WRITE_ERROR, A_GROUP, 32'h0003_3333);
        apb_op(OP_ANY_READ, A_ID, 32'h0);
        if (!apb_result_err)
          fail("an APB read while the core is in reset did not end with PSLVERR");
        first_accesses_after_core_reset(1'b1);
      end
    join
    small_traffic();
    wait_cycles(300);

    // an APB reset alone, cutting a write, then an access at APB edge 3
    read_reg(A_GROUP, group_before);
    fork
      apb_op(OP_ANY_WRITE, A_GROUP, 32'h000C_0FFE);
      begin
        #(27.0);
        apb_rst_n = 1'b0;
        #(35.0);
        apb_rst_n = 1'b1;
      end
    join
    setup_cycle = apb_setup_cycle;
    while (apb_high < 2)
      @(posedge apb_clk);
    apb_op(OP_ANY_READ, A_GROUP, 32'h0);
    rdata = apb_result_data;
    if (apb_result_err)
      fail("the APB read at edge 3 after the APB reset was not served");
    if (rdata != group_before && rdata != 32'h000C_0FFE)
      fail($sformatf("GROUP reads %h after an APB reset cut its write", rdata));
    hist_group.write(32'h000C_0FFE, setup_cycle, cyc);
    hist_group.write(rdata, cyc, cyc);
    expect_reg(A_CAL_REPEAT, 32'd1023);
    expect_reg(A_PHY_NUMBER, hist_phy.certain(cyc));
    expect_reg(A_CLIENT_CFG + 12'(4 * client_for(0)),
               {16'h0, 4'(high_wm[client_for(0)]), 4'(low_wm[client_for(0)]), 8'h01}, 32'h0000_FFFF);
    wait_cycles(500);
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // TEST 9: CLIENTS FAST AND SLOW
  // Two clients of n = 20 slots at 200G run 2% fast and 2% slow. At 100 ppm the window
  // would show about one deleted and one inserted Idle block, well inside the tolerances
  // below, so a rate adapter that never acted would pass. Requests stay within the 200G
  // PHY's average.
  //
  // Tolerances from the rate adaptation rules. Over the window, each count differs from
  // the offset's share of the client's blocks by the change in what the client holds
  // between its source and the reader. The source and the ingress hold at most two beats
  // (16 blocks). The fill counts whole rounds between the reader's round and the next
  // write, so the slot buffer holds from one round below the fill's lowest value to one
  // round above its highest, less a block. The fast client's fill stays at HIGH_WM - 1 or
  // HIGH_WM, since it lands at HIGH_WM - 1 and every beat that arrives at HIGH_WM loses its
  // Idle blocks, a round of 20 blocks being more than a beat. The slow client's fill stays
  // from one round below its compare level up to its landing round, both held to the
  // landing limit. The fast client's HIGH_WM lies one round above its landing round and the
  // slow client's two, so that neither client both deletes and inserts and the counters,
  // which add up all clients, can be compared.
  localparam int  PPM_SLOTS  = 20;
  localparam int  PPM_OFFSET = 20000;
  longint         ppm_window = 8000;

  task automatic test_ppm();
    longint deleted0;
    longint inserted0;
    longint produced0;
    longint consumed0;
    longint idle_diff0 [2];
    longint idle_diff1 [2];
    real    share;
    real    expect_deleted;
    real    expect_inserted;
    real    delete_margin;
    real    insert_margin;
    longint deleted;
    longint inserted;
    int     fast;
    int     slow;
    int     low;
    int     spread;
    fast = client_for(10);
    slow = client_for(11);
    setup_phy(1'b1, 1023, 163830);
    for (int k = 0; k < 40; k++)
      write_calendar(1'b0, k, (k % 2 == 0) ? fast : slow);
    low = setup_random.range(3, landing_limit(PPM_SLOTS) - 1);
    enable_client(fast, low, landing_rounds(low, PPM_SLOTS) + 1);
    low = setup_random.range(3, high_most(PPM_SLOTS) - 1);
    enable_client(slow, low, landing_rounds(low, PPM_SLOTS) + 2);
    wait_calendar_settled();
    start_source(fast, SRC_RATE, PPM_OFFSET);
    start_source(slow, SRC_RATE, -PPM_OFFSET);
    source[fast].traffic.max_gap = 8;
    source[slow].traffic.max_gap = 8;
    req_mode = REQ_RANDOM;
    wait_cycles(600);
    read_counters();
    deleted0  = count_deleted;
    inserted0 = count_inserted;
    produced0 = source[fast].produced;
    consumed0 = board[slow].rx_total;
    idle_diff0[0] = board[fast].rx_idles - board[fast].tx_idles_consumed;
    idle_diff0[1] = board[slow].rx_idles - board[slow].tx_idles_consumed;
    wait_cycles(ppm_window);
    read_counters();
    deleted         = count_deleted - deleted0;
    inserted        = count_inserted - inserted0;
    share           = real'(PPM_OFFSET) / real'(MICRO);
    expect_deleted  = real'(source[fast].produced - produced0) * share / (1.0 + share);
    expect_inserted = real'(board[slow].rx_total - consumed0) * share;
    delete_margin   = real'((1 + 2) * PPM_SLOTS + 16);
    spread          = landing_rounds(low_wm[slow], PPM_SLOTS) - compare_level(low_wm[slow], PPM_SLOTS) + 1;
    insert_margin   = real'((spread + 2) * PPM_SLOTS + 16);
    idle_diff1[0] = board[fast].rx_idles - board[fast].tx_idles_consumed - idle_diff0[0];
    idle_diff1[1] = board[slow].rx_idles - board[slow].tx_idles_consumed - idle_diff0[1];
    $display("ppm: LOW_WM %0d and %0d; deleted %0d (expected %0.1f, margin %0.0f), inserted %0d (expected %0.1f, margin %0.0f); streams: fast %0d, slow %0d idles",
             low_wm[fast], low_wm[slow], deleted, expect_deleted, delete_margin, inserted, expect_inserted,
             insert_margin, idle_diff1[0], idle_diff1[1]);
    if (real'(deleted) < expect_deleted - delete_margin || real'(deleted) > expect_deleted + delete_margin)
      fail("idle deletions do not follow the fast client's offset");
    if (real'(inserted) < expect_inserted - insert_margin || real'(inserted) > expect_inserted + insert_margin)
      fail("idle insertions do not follow the slow client's offset");
    if (real'(-idle_diff1[0]) < expect_deleted - delete_margin || real'(-idle_diff1[0]) > expect_deleted + delete_margin)
      fail("the fast client's stream does not lose the idles of its offset");
    if (real'(idle_diff1[1]) < expect_inserted - insert_margin || real'(idle_diff1[1]) > expect_inserted + insert_margin)
      fail("the slow client's stream does not gain the idles of its offset");
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // TEST 10: 200G, OVERHEAD FRAMES, MULTIFRAMES AND PADS
  task automatic test_200g();
    int clients[$];
    int counts[$];
    setup_phy(1'b1, 0, 200);
    set_identity(20'hF0F0F, 32'h4433_2211, 8'd13);
    clients = '{0, 1, 2, 3, 4, 5};
    counts  = '{16, 10, 8, 4, 1, 1};
    take_roles(clients);
    spread_calendar(1'b0, 0, clients, counts);
    counts  = '{8, 10, 8, 4, 5, 5};
    spread_calendar(1'b1, 0, clients, counts);
    enable_and_start(clients);
    mgmt_auto_percent = 3;
    req_mode = REQ_RANDOM;
    wait_cycles(2000);
    write_reg(A_CONFIG, 32'h0000_0101);
    write_reg(A_CAL_CTRL, 32'h0000_0002);
    wait_cycles(1500);
    do_switch(1'b1, 1'b1, 1'b1, 1'b1);
    write_reg(A_GROUP, 32'h0001_2345);
    req_mode = REQ_AVERAGE;
    open_window();
    while (model.group_count < 3 * 256 + 20)
      next_cycle();
    measuring = 1'b0;
    $display("window: %0d cycles, %0d slot positions, %0d client blocks, %0d Idle blocks inserted, %0d error blocks",
             window_cycles, assigned_positions, window_blocks, window_inserted, window_errors);
    check_client_rates();
    if (deferred_failure != "")
      fail(deferred_failure);

    // pad pairs beside overhead groups
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    write_reg(A_PAD_INTERVAL, 32'd128);
    wait_cycles(70);
    model.configure(1'b1, 0, 128);
    joint_phase("200G", 3000);
    mgmt_auto_percent = 0;
    if (pads_seen == 0 || overhead_seen == 0)
      fail("no pad or overhead block was seen");
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // 200G AFTER A 400G SETUP
  // Calendar A is written at 400G and keeps an entry of the five-slot client at position 74
  // when the mode changes to 200G, which uses positions 0 to 39 only. The client must lose no
  // block to that entry, and no write may be dropped.
  task automatic phase_200g_after_400g_setup();
    int client;
    int other;
    int positions[$];
    next_phase("200G after a 400G setup");
    client    = client_for(0);
    other     = client_for(1);
    positions = '{3, 12, 21, 27, 36};
    foreach (positions[i])
      write_calendar(1'b0, positions[i], client);
    positions = '{7, 17, 31};
    foreach (positions[i])
      write_calendar(1'b0, positions[i], other);
    write_calendar(1'b0, 74, client);
    write_reg(A_CONFIG, 32'h0000_0001);
    model.configure(1'b1, 1023, 163830);

    // A change of PHY_MODE is no more hitless than a write to the calendar in use.
    wait_until_cycle(apb_done_cycle + 2048);
    enable_client(client, 3, 8);
    start_source(client, SRC_RATE);
    req_mode = REQ_RANDOM;
    wait_cycles(1500);
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // MANAGEMENT PORT AFTER A CHANGE TO 200G
  // A FIFO of instance 2 is filled at 400G while the PCS is idle and stays full at 200G,
  // where instances 0 and 1 must still take management blocks and send them.
  task automatic phase_mgmt_after_200g_change();
    next_phase("management port after a change to 200G");
    setup_phy(1'b0, 2, 163830);
    for (int j = 0; j < MGMT_DEPTH; j++)
      mgmt_offer.push_back({1'b0, 2'd2, 32'hFEED_0200 + 32'(j), 32'(bench_random.next64()), 2'b01});
    for (int w = 0; w < 100 && mgmt_offer.size() > 0; w++)
      next_cycle();
    wait_cycles(4);
    if (mgmt_queue[4].size() != MGMT_DEPTH || mgmt_ready !== 1'b0)
      fail($sformatf("the section FIFO of instance 2 took %0d blocks, mgmt_ready %b", mgmt_queue[4].size(),
                     mgmt_ready));
    write_reg(A_CONFIG, 32'h0000_0001);
    model.configure(1'b1, 2, 163830);

    // The blocks stay in the FIFO of instance 2, which 200G never reads.
    mgmt_queue[4].delete();
    req_mode            = REQ_RANDOM;
    mgmt_auto_instances = 2;
    mgmt_auto_percent   = 20;
    wait_cycles(600);
    mgmt_auto_percent = 0;
    for (int w = 0; w < 3000 && (mgmt_offer.size() > 0 || mgmt_waiting() > 0); w++)
      next_cycle();
    if (mgmt_offer.size() > 0)
      fail("mgmt_ready stays low at 200G while the FIFO of instance 2 is full");
    if (mgmt_waiting() > 0)
      fail("management blocks taken at 200G were not sent");
    $display("200G: %0d management blocks of instances 0 and 1 carried beside the full FIFO of instance 2",
             mgmt_carried);
    mgmt_auto_instances = 4;
  endtask

  // SWITCHES AFTER A PHY_MODE WRITE IN TRAFFIC
  // Requests stop with part of an overhead group requested, PHY_MODE changes and
  // requests go on, so that the group is cut between the two modes. The stream model
  // does not follow that, so the switch after it is judged at the PCS port alone.
  // Calendar B owns position 0 and A does not, and no client sends, so a round of B
  // starts with an Idle block and a round of A with an error block.
  function automatic bit is_block0(logic [65:0] block);
    return block[1:0] == SYNC_CTRL && block[9:2] == 8'h4B && block[37:34] == 4'h5;
  endfunction

  // One request of one block is driven already when the task sees the model.
  task automatic stop_inside_group(int blocks);
    req_mode = REQ_ONE;
    for (int w = 0; w < 2000; w++) begin
      next_cycle();
      if (blocks == 1 && model.stage == AT_BOUNDARY && model.round == model.next_group_round)
        break;
      if (blocks > 1 && model.stage == IN_OVERHEAD && model.ordinal == blocks - 1)
        break;
    end
    req_mode    = REQ_ZERO;
    free_stream = 1'b1;
  endtask

  task automatic switch_after_mode_write(bit start_200g, int blocks);
    string       name;
    logic [31:0] value;
    int          size;
    int          period;
    int          first;
    int          groups;
    int          switch_group;
    bit          block0;
    bit          round_b;
    name = $sformatf("PHY_MODE %0d with %0d blocks of an overhead group requested", !start_200g, blocks);
    next_phase($sformatf("switch after %s", name));
    setup_phy(start_200g, 1, 262143);
    assign_slots(1'b1, client_for(0), 0, 4);
    req_mode = REQ_AVERAGE;
    wait_cycles(200);
    stop_inside_group(blocks);
    write_reg(A_CONFIG, {31'h0, !start_200g});
    wait_cycles(LATENCY);
    req_mode = REQ_AVERAGE;

    // slot lists of both calendars derived again
    wait_until_cycle(apb_done_cycle + 2048);
    free_blocks.delete();
    free_recording = 1'b1;
    write_reg(A_CAL_CTRL, 32'h0000_0008);
    value = 32'h20;
    for (int w = 0; w < 20 && value[5]; w++)
      read_reg(A_CAL_CTRL, value);
    wait_cycles(LATENCY + 2);
    free_recording = 1'b0;
    req_mode       = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    free_stream = 1'b0;
    if (value[5] || !value[0])
      fail($sformatf("after %s the switch to calendar B did not end (CAL_CTRL %h)", name, value));

    // Every round follows a group, since CAL_REPEAT is 1.
    size   = start_200g ? 4 : 2;
    period = size + (start_200g ? 80 : 40);
    first  = 1;
    while (first < free_blocks.size() && !(is_block0(free_blocks[first]) && !is_block0(free_blocks[first - 1])))
      first++;
    groups       = 0;
    switch_group = -1;
    for (int at = first; at + period <= free_blocks.size(); at += period) begin
      block0  = is_block0(free_blocks[at]);
      round_b = !is_error(free_blocks[at + size]);
      for (int i = 1; i < size; i++)
        if (is_block0(free_blocks[at + i]) != block0)
          fail($sformatf("after %s an overhead group mixes block 0 with other blocks", name));
      if (block0 != (groups % 8 == 0))
        fail($sformatf("after %s block 0 groups are not 8 groups apart (group %0d)", name, groups));
      if (block0 && free_blocks[at][10] != round_b)
        fail($sformatf("after %s a block 0 group carries C %b before a round of calendar %s", name,
                       free_blocks[at][10], round_b ? "B" : "A"));
      if (round_b && switch_group < 0) begin
        switch_group = groups;
        if (!block0)
          fail($sformatf("after %s round R of the switch to calendar B follows block %0d of its frame, not block 0",
                         name, groups % 8));
      end
      groups++;
    end
    if (switch_group < 0)
      fail($sformatf("after %s no round of calendar B in %0d groups", name, groups));
    else if (!finished)
      $display("%s: round R follows a block 0 group with C 1, %0d groups judged", name, groups);
  endtask

  // A group cut after three of four blocks, or after two of two, is the case where
  // a group size taken from the new mode ends the group zero times, or twice.
  task automatic phase_mode_write_switches();
    switch_after_mode_write(1'b0, 3);
    switch_after_mode_write(1'b1, 2);
  endtask

  // POSITION MOVED IN THE CALENDAR IN USE
  // Within 2,048 cycles of such a write every slot may carry Idle or error blocks, but
  // never the blocks of a client other than the owner of its position.
  int     moved_slot       = -1;
  int     moved_from       = -1;
  longint moved_done       = -1;      // edge at which the write completed on the APB
  bit     owner_check      = 1'b0;
  longint moved_old_blocks = 0;       // old owner's blocks in the position, requested before that edge
  longint moved_new_blocks = 0;

  function automatic bit owners_only();
    return owner_check;
  endfunction

  // Every client block carries its client number in payload bits 63:56, except a data
  // block whose payload is 0x1E.
  function automatic void check_slot_owner(position_t p, logic [65:0] block, longint t);
    int holder;
    int tag;
    holder = owner(p.cal, p.slot);
    if (holder < 0) begin
      if (block !== ERROR_BLOCK)
        fail($sformatf("unassigned slot %0d of round %0d sends %h", p.slot, p.round, block));
      return;
    end
    if (is_idle(block) || is_error(block) || block[65:2] == 64'h1E)
      return;
    tag = int'(block[65:58]);
    if (p.slot == moved_slot && tag == moved_from && (moved_done < 0 || t < moved_done)) begin
      moved_old_blocks++;
      return;
    end
    if (tag != holder)
      fail($sformatf("slot %0d of round %0d belongs to client %0d and sends %h of client %0d, requested %0d cycles after the write to CAL_A[%0d] completed",
                     p.slot, p.round, holder, block, tag, t - moved_done, moved_slot));
    if (p.slot == moved_slot && moved_done >= 0 && t >= moved_done)
      moved_new_blocks++;
  endfunction

  task automatic phase_owner_moved_in_use();
    int clients[$];
    int counts[$];
    int seen;
    next_phase("a position moved in the calendar in use");
    setup_phy(1'b0, 1023, 163830);
    clients = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    counts  = '{10, 8, 6, 4, 4, 2, 2, 1, 1};
    take_roles(clients);
    spread_calendar(1'b0, 0, clients, counts);
    enable_and_start(clients);
    req_mode = REQ_AVERAGE;
    wait_cycles(600);

    // third position of the ten-slot client to the eight-slot client
    moved_from = clients[0];
    seen       = 0;
    for (int k = 0; k < 38 && moved_slot < 0; k++) begin
      if (owner(1'b0, k) == moved_from)
        seen++;
      if (seen == 3)
        moved_slot = k;
    end
    owner_check = 1'b1;
    write_calendar(1'b0, moved_slot, clients[1]);
    moved_done = apb_done_cycle;
    wait_until_cycle(moved_done + 2048);
    $display("position %0d moved from client %0d to client %0d: %0d blocks of the old owner requested before the write completed, %0d of the new owner after",
             moved_slot, moved_from, clients[1], moved_old_blocks, moved_new_blocks);
    if (moved_new_blocks == 0)
      fail($sformatf("position %0d carried no block of its new owner within 2,048 cycles of the write", moved_slot));
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
  endtask

  // TEST 11: OVERHEAD AND REGISTERS AT 400G
  task automatic check_reset_values();
    logic [31:0] data;
    expect_reg(A_ID, 32'h0F5E_0100);
    expect_reg(12'h003, 32'h0F5E_0100);
    expect_reg(A_CONFIG, 32'h0);
    expect_reg(A_GROUP, 32'h0);
    expect_reg(A_INSTANCE, 32'h0);
    expect_reg(A_PHY_NUMBER, 32'h1);
    expect_reg(A_CAL_REPEAT, 32'd1023);
    expect_reg(A_PAD_INTERVAL, 32'd163830);
    expect_reg(A_CAL_CTRL, 32'h0);
    for (logic [11:0] a = A_CNT_DELETED; a <= A_CNT_LATE; a += 4)
      expect_reg(a, 32'h0);
    for (int c = 0; c < NUM_CLIENTS; c += 7) begin
      read_reg(A_CLIENT_CFG + 12'(4 * c), data);
      if (data !== 32'h0000_8300)
        fail($sformatf("CLIENT_CFG[%0d] reads %h after reset", c, data));
    end
    for (int k = 0; k < 80; k += 13) begin
      expect_reg(A_CAL_A + 12'(4 * k), 32'h0);
      expect_reg(A_CAL_B + 12'(4 * k), 32'h0);
    end
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses[$];
    logic [31:0] rdata;
    bit          err;
    addresses = '{12'h01C, 12'h024, 12'h03C, 12'h058, 12'h0FC, 12'h180, 12'h1FC, 12'h200,
                  12'h3FC, 12'h540, 12'h5FC, 12'h740, 12'h7FC, 12'h800, 12'hFFC};
    foreach (addresses[i]) begin
      apb_op(OP_ANY_READ, addresses[i], 32'h0);
      if (!apb_result_err || apb_result_data !== 32'h0)
        fail($sformatf("read of unmapped address %h gave %h, PSLVERR %b", addresses[i], apb_result_data,
                       apb_result_err));
      apb_op(OP_WRITE_ERROR, addresses[i], 32'hFFFF_FFFF);
    end
  endtask

  task automatic check_masks();
    write_reg(A_ID, 32'h1234_5678);
    expect_reg(A_ID, 32'h0F5E_0100);
    write_reg(A_CONFIG, 32'hFFFF_FFFE);
    expect_reg(A_CONFIG, 32'h0000_0100);
    write_reg(A_GROUP, 32'hFFFF_FFFF);
    expect_reg(A_GROUP, 32'h000F_FFFF);
    write_reg(A_INSTANCE, 32'hFFFF_FFFF);
    expect_reg(A_INSTANCE, 32'hFFFF_FFFF);
    write_reg(A_PHY_NUMBER, 32'hFFFF_FFFF);
    expect_reg(A_PHY_NUMBER, 32'h0000_00FF);
    write_reg(A_CAL_REPEAT, 32'hFFFF_FFFF);
    expect_reg(A_CAL_REPEAT, 32'h0000_03FF);
    write_reg(A_PAD_INTERVAL, 32'hFFFF_FFFF);
    expect_reg(A_PAD_INTERVAL, 32'h0003_FFFF);
    write_reg(A_CAL_CTRL, 32'hFFFF_FFF7);
    expect_reg(A_CAL_CTRL, 32'h0000_0006);
    write_reg(A_CAL_A + 12'(4 * 79), 32'hFFFF_FFFF);
    expect_reg(A_CAL_A + 12'(4 * 79), 32'h0000_00BF);
    write_reg(A_CAL_B + 12'(4 * 3), 32'hFFFF_FF7F);
    expect_reg(A_CAL_B + 12'(4 * 3), 32'h0000_003F);
    write_reg(A_CLIENT_CFG + 12'(4 * (NUM_CLIENTS - 1)), 32'hFFFE_BA00);
    expect_reg(A_CLIENT_CFG + 12'(4 * (NUM_CLIENTS - 1)), 32'h0000_BA00, 32'hFFFE_FFFF);
    write_reg(A_CNT_PROTOCOL, 32'h0);
    write_reg(A_CAL_A + 12'(4 * 79), 32'h0);
    write_reg(A_CAL_B + 12'(4 * 3), 32'h0);
    write_reg(A_CLIENT_CFG + 12'(4 * (NUM_CLIENTS - 1)), 32'h0000_8300);
    write_reg(A_CAL_CTRL, 32'h0);
  endtask

  // After a core reset every calendar entry reads 0 again, in back-to-back transfers:
  // each setup phase follows the completing edge of the access before, with no idle
  // cycle between them.
  task automatic calendar_after_reset();
    next_phase("calendar entries after a core reset");
    expect_reg(A_CAL_A, 32'h0);
    for (int k = 0; k < 80; k++) begin
      if (k > 0)
        apb_op(OP_READ, A_CAL_A + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, 1'b1);
      apb_op(OP_READ, A_CAL_B + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, 1'b1);
    end
    apb_op(OP_WRITE, A_CAL_B + 12'(4 * 79), 32'h0000_0097, 32'hFFFF_FFFF, 1'b1);
    apb_op(OP_READ, A_CAL_B + 12'(4 * 79), 32'h0000_0097, 32'hFFFF_FFFF, 1'b1);
    apb_op(OP_WRITE, A_CAL_B + 12'(4 * 79), 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_op(OP_READ, A_CAL_B + 12'(4 * 79), 32'h0, 32'hFFFF_FFFF, 1'b1);
  endtask

  // PAD_INTERVAL WRITTEN NEAR A BOUNDARY
  // The clients are idle, so an assigned slot sends Idle and a pad pair shows as two
  // error blocks where Idle blocks were due.
  function automatic bit pad_block_fits(position_t p, logic [65:0] block);
    case (p.kind)
      POS_PAD:      return block === ERROR_BLOCK;
      POS_OVERHEAD: return block !== ERROR_BLOCK && (p.blk >= 3 || block !== IDLE_BLOCK);
      default:      return block === ((owner(p.cal, p.slot) < 0) ? ERROR_BLOCK : IDLE_BLOCK);
    endcase
  endfunction

  // Serves the kept requests from start with the new value taken after old_decisions
  // decisions, and matches the kept outputs. closing holds, per pad decision, the edge
  // of the request with the last slot block of the round before it (-1 before the trial).
  // With check_fields the overhead blocks get the full check, in stream order.
  function automatic bit pad_replay(fxs_stream_model start, int old_decisions, int value, bit check_fields,
                                    output fxs_stream_model finish, ref longint closing [$]);
    fxs_stream_model replay;
    int              at;
    bit              fits;
    replay = start.clone();
    replay.change_pad_interval(old_decisions, value);
    closing.delete();
    if (replay.stage == AT_BOUNDARY || replay.stage == IN_OVERHEAD)
      closing.push_back(-1);
    at   = 0;
    fits = 1'b1;
    foreach (pad_requests[i]) begin
      replay.serve(pad_requests[i]);
      for (int j = 0; j < replay.served_count; j++) begin
        if (at >= pad_blocks.size() || !pad_block_fits(replay.served[j], pad_blocks[at]))
          fits = 1'b0;
        else if (check_fields && replay.served[j].kind == POS_OVERHEAD)
          check_overhead(replay.served[j], pad_blocks[at], pad_request_edges[i]);
        at++;
        if (replay.served[j].kind == POS_SLOT && replay.served[j].slot == replay.num_slots - 1)
          closing.push_back(pad_request_edges[i]);
      end
    end
    if (at != pad_blocks.size())
      fits = 1'b0;
    finish = replay;
    return fits;
  endfunction

  // The stream is held before the first boundary whose pad pair the old and the new value
  // decide differently. The write starts, and the request with the last slot block of the
  // round before that boundary is sampled offset edges after the setup phase, after lead
  // requests of eight blocks. The outputs are then matched with the new value taken from
  // each boundary in turn, and only a change that the rule allows may fit.
  task automatic pad_write_near_boundary(int value, int offset, int lead, int hold);
    fxs_stream_model old_ahead;
    fxs_stream_model new_ahead;
    fxs_stream_model start;
    fxs_stream_model finish;
    position_t       old_position;
    position_t       new_position;
    longint          closing [$];
    longint          setup_before;
    longint          setup;
    longint          done;
    longint          close_edge;
    longint          first;
    int              last_slot;
    int              distance;
    int              advance;
    int              target;
    int              chosen_change;
    int              decisions;
    int              chosen_count;
    int              pending;
    string           fitting;

    // first boundary decided differently
    old_ahead = model.clone();
    new_ahead = model.clone();
    new_ahead.change_pad_interval((model.stage == AT_BOUNDARY || model.stage == IN_OVERHEAD) ? 1 : 0, value);
    last_slot = -1;
    distance  = -1;
    for (int d = 0; d < 2000 && distance < 0; d++) begin
      old_position = old_ahead.next_position();
      new_position = new_ahead.next_position();
      if (old_position.kind != new_position.kind)
        distance = last_slot + 1;
      else if (old_position.kind == POS_SLOT && old_position.slot == old_ahead.num_slots - 1)
        last_slot = d;
    end
    if (distance <= 0)
      fail($sformatf("bench error: no boundary within 2,000 blocks is decided differently by PAD_INTERVAL %0d", value));

    // hold the stream 8 x lead to 8 x lead + 8 blocks before the closing request's end
    advance = distance - (8 * lead + 8);
    if (advance < 0) begin
      lead    = (distance - 1) / 8;
      advance = distance - (8 * lead + 8);
    end
    // The request of edge cyc + 1 is driven already.
    pad_plan.delete();
    first = cyc + 2;
    for (int n = 0; n < advance; n += 8)
      pad_plan[first++] = (advance - n > 8) ? 8 : advance - n;
    req_mode = REQ_PLAN;
    wait_until_cycle(first + LATENCY + 2);

    // the write and the closing request
    start = model.clone();
    pad_requests.delete();
    pad_request_edges.delete();
    pad_blocks.delete();
    pad_trial    = 1'b1;
    setup_before = apb_setup_cycle;
    fork
      write_reg(A_PAD_INTERVAL, 32'(value));
    join_none
    while (apb_setup_cycle == setup_before)
      next_cycle();
    setup      = apb_setup_cycle;
    close_edge = setup + offset;
    if (close_edge - lead <= cyc + 1)
      close_edge = cyc + 2 + lead;
    for (longint e = close_edge - lead; e <= close_edge + 400; e++)
      pad_plan[e] = 8;
    while (!apb_done || cyc < close_edge + 24 || cyc < apb_done_cycle + hold)
      next_cycle();
    done = apb_done_cycle;
    pad_plan.delete();
    wait_cycles(LATENCY + 2);
    pad_trial = 1'b0;
    req_mode  = REQ_ZERO;

    // match the outputs, one change of value at a time
    // Find the closing requests with the old value kept for a pad pair still undecided at
    // the start. That boundary was closed before the trial, and the new value can decide it
    // differently, which would move every later block away from the plan.
    pending = (start.stage == AT_BOUNDARY || start.stage == IN_OVERHEAD) ? 1 : 0;
    void'(pad_replay(start, pending, value, 1'b0, finish, closing));
    decisions     = closing.size();
    target        = -1;
    chosen_change = -1;
    fitting       = "";
    foreach (closing[d])
      if (closing[d] == close_edge)
        target = d;
    if (target < 0)
      fail($sformatf("bench error: the request planned for cycle %0d did not close a round", close_edge));
    for (int change = 0; change <= decisions; change++) begin
      if (!pad_replay(start, change, value, 1'b0, finish, closing))
        continue;
      fitting = {fitting, $sformatf(" %0d", change)};
      if (change > 0 && closing[change - 1] > done)
        continue;
      if (change < closing.size() && closing[change] <= setup)
        continue;
      if (chosen_change < 0) begin
        chosen_change = change;
        chosen_count  = finish.pad_count;
      end else if (finish.pad_count != chosen_count || finish.pad_change_at >= 0) begin
        fail($sformatf("bench error: changes %0d and %0d both fit the trial but leave pad counts %0d and %0d",
                       chosen_change, change, chosen_count, finish.pad_count));
      end
    end
    $display("cycle %0d: PAD_INTERVAL %0d, setup at %0d, done at %0d, boundary %0d closed at %0d; changes that fit:%s",
             cyc, value, setup, done, target, close_edge, fitting);
    if (chosen_change < 0)
      fail($sformatf("PAD_INTERVAL written to %0d with setup at cycle %0d and completion at %0d: no boundary from which the new value acts fits the pad pairs seen (changes that fit:%s)",
                     value, setup, done, fitting == "" ? " none" : fitting));
    if (chosen_change > target)
      pad_old_offsets.push_back(int'(close_edge - setup));
    else
      pad_new_offsets.push_back(int'(close_edge - setup));
    void'(pad_replay(start, chosen_change, value, 1'b1, finish, closing));
    model = finish;
  endtask

  // One value is never reached by the pad count in this phase, so that the boundary from
  // which the new value acts shows in the pad pairs and leaves a single pad count. The
  // small value is held until the count built up under the large one has been paid off,
  // so that a count left wrong by an earlier write shows in where the pairs stop.
  task automatic pad_interval_phase();
    int values [2];
    int offset;
    $display("cycle %0d: phase PAD_INTERVAL written near a boundary", cyc);
    values = '{20000, 160};
    pad_old_offsets.delete();
    pad_new_offsets.delete();
    for (int trial = 0; trial < 18; trial++) begin
      offset = (trial < 15) ? trial : 16 + 10 * (trial - 15);
      pad_write_near_boundary(values[trial % 2], offset, (trial % 3 == 2) ? 9 : trial % 3, (trial % 2 == 1) ? 160 : 24);
    end
    $display("cycle %0d: PAD_INTERVAL: closing requests %p edges after the setup phase used the old value, %p the new",
             cyc, pad_old_offsets, pad_new_offsets);
    if (pad_old_offsets.size() == 0 || pad_new_offsets.size() == 0)
      fail("PAD_INTERVAL trials did not cross the edge at which the write reaches the sequencer");
  endtask

  task automatic test_overhead();
    logic [31:0] data;
    longint      clear_setup;
    longint      clear_done;
    longint      least;
    longint      most;
    int          clients[$];
    int          taken;
    check_reset_values();
    check_unmapped();
    check_masks();
    setup_phy(1'b0, 2, 300);
    set_identity(20'h5A5A5, 32'hDDCC_BBAA, 8'd20);
    write_reg(A_CONFIG, 32'h0000_0100);
    clients = '{client_for(0), client_for(1), client_for(2)};
    assign_slots(1'b0, clients[0], 0, 10);
    assign_slots(1'b0, clients[1], 10, 10);
    write_reg(A_CAL_A + 12'(4 * 20), 32'h0000_00A8);
    assign_slots(1'b0, clients[2], 21, 9);
    for (int k = 0; k < 80; k += 4)
      write_reg(A_CAL_B + 12'(4 * k), 32'(bench_random.next64()) & 32'h0000_00BF);
    enable_client(clients[2], 3, 8);
    expect_reg(A_CLIENT_CFG + 12'(4 * clients[2]), 32'h0001_8301);
    enable_and_start(clients);
    mgmt_auto_percent = 4;
    req_mode = REQ_AVERAGE;
    wait_cycles(1500);

    // fields changed while the overhead runs
    write_reg(A_GROUP, 32'h000A_BCDE);
    write_reg(A_INSTANCE, 32'h0102_0304);
    write_reg(A_CAL_CTRL, 32'h0000_0004);
    wait_cycles(800);
    write_reg(A_PHY_NUMBER, 32'd255);
    write_reg(A_CONFIG, 32'h0000_0000);
    write_reg(A_CAL_B + 12'(4 * 7), 32'h0000_0085);
    wait_cycles(1200);

    // protocol errors at the client port
    for (int k = 0; k < 4; k++) begin
      bad_client  = client_for(NUM_CLIENTS - 1);
      bad_request = BAD_NOT_PERMITTED;
      wait_cycles(3);
      bad_client  = clients[0];
      bad_request = BAD_COUNT_ZERO;
      wait_cycles(3);
      bad_client  = clients[1];
      bad_request = BAD_COUNT_HIGH;
      wait_cycles(3);
      bad_request = BAD_CLIENT;
      wait_cycles(3);
    end
    wait_cycles(20);
    expect_reg(A_CNT_PROTOCOL, 32'(protocol_expected));

    // a full management FIFO holds the port
    mgmt_auto_percent = 0;
    for (int w = 0; w < 5000 && mgmt_offer.size() > 0; w++)
      next_cycle();
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    if (mgmt_waiting() != 0)
      req_mode = REQ_AVERAGE;
    for (int w = 0; w < 5000 && mgmt_waiting() != 0; w++)
      next_cycle();
    if (mgmt_waiting() != 0)
      fail("management blocks taken long ago never went out in overhead blocks");
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    for (int j = 0; j < 8; j++)
      mgmt_offer.push_back({1'b1, 2'd2, 32'hFEED_0000 + 32'(j), 32'(bench_random.next64()), 2'b10});
    mgmt_offer.push_back({1'b0, 2'd0, 64'h0000_0000_CAFE_0000, 2'b01});
    wait_cycles(80);
    taken = mgmt_queue[5].size();
    if (taken < 4 || taken > 5)
      fail($sformatf("the management FIFO took %0d blocks while nothing left it", taken));
    if (mgmt_ready !== 1'b0)
      fail("mgmt_ready is high with a full management FIFO");
    if (mgmt_queue[0].size() != 0)
      fail("a block for another instance and channel was taken while one FIFO was full");
    req_mode = REQ_AVERAGE;
    for (int w = 0; w < 5000 && mgmt_offer.size() > 0; w++)
      next_cycle();
    if (mgmt_offer.size() > 0)
      fail("the management port stayed closed after the FIFO drained");
    mgmt_channel_phase();

    // an underrun, then the sticky bit cleared
    pause_source(clients[2], 2, 20);
    wait_cycles(300);
    read_reg(A_CLIENT_CFG + 12'(4 * clients[2]), data);
    if (data[17] !== 1'b1)
      fail("CLIENT_CFG.UNDERRUN is not set after an underrun");
    // A client whose watermarks are close together can underrun again
    // between the clear and the read, and a new underrun sets the bit.
    board[clients[2]].since_clear_errors = 0;
    write_reg(A_CLIENT_CFG + 12'(4 * clients[2]),
              {16'h0002, 4'(high_wm[clients[2]]), 4'(low_wm[clients[2]]), 8'h01});
    read_reg(A_CLIENT_CFG + 12'(4 * clients[2]), data);
    if (data[17] !== 1'b0 && board[clients[2]].since_clear_errors == 0)
      fail("CLIENT_CFG.UNDERRUN is not cleared by writing 1");
    wait_cycles(300);

    // a pad interval below 128 is taken as 128; the new value acts from the next boundary
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 2);
    write_reg(A_PAD_INTERVAL, 32'd100);
    wait_cycles(70);
    model.configure(1'b0, 2, 100);
    mgmt_auto_percent = 10;
    joint_phase("400G", 4000);
    mgmt_auto_percent = 0;
    req_mode = REQ_AVERAGE;
    wait_cycles(150);
    stop_and_drain();
    final_accounting(1'b0);
    write_reg(A_CNT_UNDERRUN, 32'h0);
    expect_reg(A_CNT_UNDERRUN, 32'h0);

    // a counter write amid counted events keeps only the later ones
    req_mode = REQ_AVERAGE;
    wait_cycles(200);
    write_reg(A_CNT_INSERTED, 32'h0);
    clear_setup = apb_setup_cycle;
    clear_done  = apb_done_cycle;
    wait_cycles(300);
    req_mode = REQ_ZERO;
    wait_cycles(LATENCY + 4);
    read_reg(A_CNT_INSERTED, data);
    least = inserted_total - inserted_ring[(clear_done + LATENCY) % 4096];
    most  = inserted_total - inserted_ring[clear_setup % 4096];
    if (longint'(data) < least || longint'(data) > most || least == most)
      fail($sformatf("CNT_IDLE_INSERTED is %0d after a clear amid insertions, want %0d to %0d", data, least, most));

    pad_interval_phase();
  endtask

  // One-slot clients on neighbouring positions start together, so that their fills fall to 3
  // at the same round starts and their urgent grants meet. Only one of them may be ready.
  task automatic one_slot_neighbours(int first, int clients[$]);
    foreach (clients[i]) begin
      write_calendar(1'b0, first + i, clients[i]);
      enable_client(clients[i], 3, high_limit(clients[i]));
    end
    wait_calendar_settled();
    foreach (clients[i])
      start_source(clients[i], SRC_RATE);
  endtask

  // PEAK WRITES
  // The PCS asks for eight blocks a cycle for as long as the 64-cycle average
  // allows, then for none. Client 0 owns calendar position 0, the first read
  // of bank 0 in every round, and eight slots, so that each of its beats
  // starts a round. One-slot clients fill bank 0's write queue with beats of
  // eight blocks. Client 0 sends long packets and pauses inside them for two
  // rounds, which leaves its next write in the round after the reader's at
  // later round starts, where the Behind rule still takes its beats in
  // flight. Those are the closest writes. Underruns are counted but not
  // judged here: the run is about late writes, and a client held at that
  // fill can underrun by the Behind rule.
  task automatic test_peak_writes();
    bit  phy_200g;
    int  slots;
    int  clients[$];
    int  counts[$];
    int  given[$];
    int  one_slot;
    int  placed;
    int  best;
    int  peak_cycles;
    longint deficit;
    longint best_deficit;
    phy_200g = $test$plusargs("phy_200g");
    slots    = phy_200g ? 40 : 80;
    setup_phy(phy_200g, 1023, 163830);
    if (phy_200g) begin
      clients = '{0, 1, 2, 3, 4};
      counts  = '{7, 8, 8, 6, 6};
    end else begin
      clients = '{0, 1, 2, 3, 4, 5, 6};
      counts  = '{7, 16, 16, 8, 8, 8, 7};
    end
    foreach (counts[i])
      given.push_back(0);

    // bank 0 positions
    write_calendar(1'b0, 0, 0);
    one_slot = 10;
    for (int k = 8; k < slots; k += 8) begin
      write_calendar(1'b0, k, one_slot);
      clients.push_back(one_slot);
      one_slot++;
    end

    // other positions, each client spread evenly
    placed = 0;
    for (int k = 1; k < slots; k++) begin
      if (k % 8 == 0)
        continue;
      best         = 0;
      best_deficit = -1000000;
      foreach (counts[i]) begin
        deficit = longint'(counts[i]) * (placed + 1) - longint'(given[i]) * (slots - slots / 8);
        if (given[i] < counts[i] && deficit > best_deficit) begin
          best         = i;
          best_deficit = deficit;
        end
      end
      given[best]++;
      write_calendar(1'b0, k, clients[best]);
      placed++;
    end

    limit_peak = phy_200g ? 25 : 50;
    if ($value$plusargs("peak_cycles=%d", peak_cycles))
      limit_peak = peak_cycles;
    source[0].traffic.min_length = 100;
    source[0].traffic.max_length = 160;
    enable_and_start(clients);
    req_mode = REQ_AVERAGE;
    wait_cycles(800);
    limit_phase = 0;
    req_mode    = REQ_LIMIT;
    for (int k = 0; k < 8; k++) begin
      wait_cycles(400);
      pause_source(0, 2, 2);
    end
    wait_cycles(400);

    // Clients may still be behind, and their next start blocks end that.
    // At 200G the requests keep to that PHY's average.
    req_mode = phy_200g ? REQ_RANDOM : REQ_AVERAGE;
    wait_cycles(1500);
    wait_restarted(clients);
    stop_and_drain();
    $display("peak writes: %s", (error_clients() == "") ? "no underrun" : error_clients());
    final_accounting(1'b0);
  endtask

  // TEST 12: A 50G CLIENT BESIDE A 5G CLIENT IN ONE BANK
  // The 50G client owns positions 8, 12, ... 44, so four of its next eight blocks go to
  // bank 0, where the 5G client owns position 0. The 50G client first sends nothing, then a
  // full beat at every permission, and the 5G client at its rate must never underrun. Each
  // window gives the 5G client a fresh packet and gap pattern.
  task automatic test_lockout();
    longint ready_cycles;
    longint accepted0;
    longint rounds0;
    string  variant_name;
    int     wide;
    int     narrow;
    int     window;
    wide   = client_for(6);
    narrow = client_for(7);
    window = 400;
    setup_phy(1'b0, 1023, 163830);
    for (int k = 8; k <= 44; k += 4)
      write_calendar(1'b0, k, wide);
    write_calendar(1'b0, 0, narrow);
    one_slot_neighbours(1, '{client_for(13), client_for(14), client_for(15), client_for(16), client_for(17)});
    enable_drawn(wide);
    enable_drawn(narrow);
    wait_calendar_settled();
    start_source(narrow, SRC_RATE);
    req_mode = REQ_AVERAGE;
    wait_cycles(200);
    for (int variant = 0; variant < 8; variant++) begin
      variant_name = "silent";
      if (variant == 4)
        start_source(wide, SRC_GREEDY);
      if (variant >= 4)
        variant_name = "sending";
      source[narrow].traffic.rand_gen = new(seed * 16 + longint'(variant) + 7);
      source[narrow].traffic.max_gap  = (variant % 2 == 0) ? 4 : 12;
      ready_cycles = 0;
      accepted0    = source[narrow].accepted_blocks;
      rounds0      = model.current_round();
      for (int w = 0; w < window; w++) begin
        next_cycle();
        if (cl_ready[wide] === 1'b1)
          ready_cycles++;
      end
      $display("%s 50G client: ready in %0d of %0d cycles; 5G client: %0d blocks over %0d rounds, %0d error blocks",
               variant_name, ready_cycles, window, source[narrow].accepted_blocks - accepted0,
               model.current_round() - rounds0, board[narrow].rx_errors);
      if (board[narrow].rx_errors != 0)
        fail($sformatf("the 5G client underran beside the %s 50G client", variant_name));
    end
    stop_and_drain();
    expect_no_underrun();
    final_accounting(1'b1);
  endtask

  // RUN SELECTION
  task automatic run_test(string name);
    case (name)
      // single directed phases, for runs by hand; sign-off runs each of them inside a run below
      "full_beat":     begin watchdog_ns = 60000; phase_full_beat_at_every_grant(); end
      "full_calendar": begin watchdog_ns = 60000; phase_full_calendar_rates(); end
      "one_slot_rate": begin watchdog_ns = 60000; phase_one_slot_rate(); end
      "deletion_across_beats": begin watchdog_ns = 20000; phase_deletion_across_beats(); end
      "wide_client":   begin watchdog_ns = 30000; phase_wide_client(); end
      "wide_stop":     begin watchdog_ns = 20000; phase_wide_stop(); end
      "workload":   begin watchdog_ns = 120000; test_workload(); phase_calendar_rate_beats(); phase_one_slot_rate(); phase_full_beat_at_every_grant(); end
      "one_client": begin watchdog_ns = 30000;  test_one_client(); phase_deletion_across_beats(); end
      "sixteen":    begin watchdog_ns = 30000;  test_sixteen_clients(); end
      "two_200g":   begin watchdog_ns = 40000;  test_two_clients(); phase_limit_bursts_200g(5000); phase_mgmt_after_200g_change(); end
      "greedy":     begin watchdog_ns = 40000;  test_greedy(); phase_back_to_back(); phase_restart_jump(); end
      "pauses":     begin watchdog_ns = 60000;  test_pauses(); phase_one_slot_pauses(); phase_behind_beside_idle(); phase_two_behind_heavy(); end
      "switches":   begin watchdog_ns = 50000;  test_switches(); phase_short_list_switches(); phase_one_slot_after_switch(); end
      "resets":     begin watchdog_ns = 50000;  test_resets(); end
      "ppm":        begin watchdog_ns = 100000; test_ppm(); phase_full_calendar_rates(); phase_wide_client(); phase_wide_stop(); end
      "200g":       begin watchdog_ns = 50000;  test_200g(); phase_200g_after_400g_setup(); phase_mode_write_switches(); end
      "overhead":   begin watchdog_ns = 70000;  test_overhead(); calendar_after_reset(); end
      "lockout":    begin watchdog_ns = 30000;  test_lockout(); phase_owner_moved_in_use(); end
      "peak_writes": begin watchdog_ns = 40000; test_peak_writes(); end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    string  text;
    real    period;
    model        = new();
    bench_random = new(1);
    hist_rpf     = new(0);
    hist_group   = new(0);
    hist_phy     = new(1);
    hist_cr      = new(0);
    hist_ca      = new(0);
    for (int i = 0; i < 4; i++)
      hist_instance[i] = new(0);
    for (int k = 0; k < 80; k++) begin
      hist_cal[0][k] = new(0);
      hist_cal[1][k] = new(0);
    end
    verbose = $test$plusargs("verbose");
    lenient = $test$plusargs("lenient");
    void'($value$plusargs("verbose_from=%d", verbose_from));
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      bench_random = new(seed);
    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    void'($value$plusargs("mute_client=%d", mute_client));
    if ($test$plusargs("pcs_trace"))
      pcs_trace = 1'b1;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      source[c] = new(c, seed);
      board[c]  = new(c);
    end
    draw_clients();
    bench_core_reset();
    power_on();
    run_test(test_name);
    lenient = 1'b0;
    if (deferred_failure != "")
      fail(deferred_failure);
    if (!finished) begin
      finished = 1'b1;
      $display("run %s: %0d core cycles", test_name, cyc);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
