// Ingress path from the client bus to the slot buffer write lanes.
module fxs_ingress
  import fxs_pkg::*;
#(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // CLIENT BUS
  input  logic                             cl_valid,
  input  logic [5:0]                       cl_client,
  input  logic [3:0]                       cl_count,
  input  logic [527:0]                     cl_data,
  output logic [NUM_CLIENTS-1:0]           cl_ready,

  // CONFIGURATION
  input  logic                             cfg_phy_mode,
  input  logic [NUM_CLIENTS-1:0]           cfg_client_enable,
  input  logic [NUM_CLIENTS*4-1:0]         cfg_low_wm,
  input  logic [NUM_CLIENTS*4-1:0]         cfg_high_wm,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_a,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_b,
  input  logic                             cal_a_write,
  input  logic                             cal_b_write,

  // READER POSITION AND CALENDAR SELECTION
  input  logic [ROUND_W-1:0]               rd_round,
  input  logic                             round_start,
  input  logic                             cur_cal,
  input  logic                             sw_valid,
  input  logic [ROUND_W-1:0]               sw_round,
  input  logic                             sw_cal,
  input  logic [NUM_CLIENTS-1:0]           underrun_set,
  input  logic [NUM_BANKS*QUEUE_W-1:0]     queue_used,

  // SLOT BUFFER WRITE LANES
  output logic [NUM_BANKS*LANES-1:0]       wq_valid,
  output logic [LANES*ROW_W-1:0]           wq_row,
  output logic [LANES*ROUND_W-1:0]         wq_round,
  output logic [BUS_W-1:0]                 wq_block,

  // STATUS AND COUNTS
  output logic [NUM_CLIENTS-1:0]           client_behind,
  output logic [3:0]                       cnt_idle_deleted,
  output logic [3:0]                       cnt_dropped,
  output logic                             cnt_protocol_beat
);

  localparam int NC = NUM_CLIENTS;

  // CALENDAR WRITES AS THE SLOT LISTS SEE THEM
  // A change of PHY_MODE counts as a write to both calendars, so that the
  // lists are derived again for the positions of the new mode and every
  // client restarts on them, as after a write to the calendar in use.
  logic mode_q;
  logic mode_change;
  logic lists_a_write;
  logic lists_b_write;

  always_ff @(posedge clk) begin
    if (reset)
      mode_q <= 1'b0;
    else
      mode_q <= cfg_phy_mode;
  end

  assign mode_change   = cfg_phy_mode != mode_q;
  assign lists_a_write = cal_a_write || mode_change;
  assign lists_b_write = cal_b_write || mode_change;

  // SLOT LISTS
  logic [1:0]                     list_valid;
  logic [2*NUM_SLOTS*SLOT_W-1:0]  list_order;
  logic [2*NC*SLOT_W-1:0]         list_base;
  logic [2*NC*SLOT_W-1:0]         list_count;
  logic [2*NC*NUM_BANKS*SHARE_W-1:0] list_share;
  logic                           cross_valid;
  logic                           cross_from;
  logic [NC*NUM_BANKS*SHARE_W-1:0] cross_share;

  fxs_cal_lists #(
    .NUM_CLIENTS (NC)
  ) u_cal_lists (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .cal_a       (cal_a),
    .cal_b       (cal_b),
    .cal_a_write (lists_a_write),
    .cal_b_write (lists_b_write),
    .cur_cal     (cur_cal),
    .cfg_phy_mode (cfg_phy_mode),
    .list_valid  (list_valid),
    .list_order  (list_order),
    .list_base   (list_base),
    .list_count  (list_count),
    .list_share  (list_share),
    .cross_valid (cross_valid),
    .cross_from  (cross_from),
    .cross_share (cross_share)
  );

  // CLIENT BUS INPUT
  logic                 beat_valid;
  logic [CLIENT_W-1:0]  beat_client;
  logic [3:0]           beat_count;
  logic [BUS_W-1:0]     beat_data;
  logic [NC-1:0]        ready_next;
  logic [NC-1:0]        ready_last;
  logic [NC-1:0]        grant_due;
  logic [NC-1:0]        grant_unused;

  fxs_client_in #(
    .NUM_CLIENTS (NC)
  ) u_client_in (
    .clk               (clk),
    .reset             (reset),
    .cl_valid          (cl_valid),
    .cl_client         (cl_client),
    .cl_count          (cl_count),
    .cl_data           (cl_data),
    .cl_ready          (cl_ready),
    .ready_next        (ready_next),
    .ready_last        (ready_last),
    .grant_due         (grant_due),
    .grant_unused      (grant_unused),
    .beat_valid        (beat_valid),
    .beat_client       (beat_client),
    .beat_count        (beat_count),
    .beat_data         (beat_data),
    .cnt_protocol_beat (cnt_protocol_beat)
  );

  // RATE ADAPTATION
  logic                 place_valid;
  logic [LANES-1:0]     place_keep;
  logic [BUS_W-1:0]     place_data;
  logic [SLOT_W-1:0]    place_index;
  logic [ROUND_W-1:0]   place_round;
  logic [ROUND_W-1:0]   place_sw_round;
  logic                 place_crossing;
  logic [3:0]           place_rounds_before;
  logic                 place_first_cal;
  logic                 place_sw_cal;
  logic [SLOT_W-1:0]    place_n_first;
  logic [SLOT_W-1:0]    place_n_sw;
  logic [SLOT_W-1:0]    place_base_first;
  logic [SLOT_W-1:0]    place_base_sw;
  logic [NC*NUM_BANKS*SHARE_W-1:0] demand_share;
  logic [NC-1:0]        demand_single;
  logic [NC*3-1:0]      token_cap;
  logic [NUM_BANKS*4-1:0] beat_bound;
  logic [NC-1:0]        eligible;
  logic [NC-1:0]        urgent;
  logic [NC-1:0]        low_fill;
  logic [NC-1:0]        write_packet;

  fxs_rate_adapt #(
    .NUM_CLIENTS (NC)
  ) u_rate_adapt (
    .clk               (clk),
    .reset             (reset),
    .cfg_phy_mode      (cfg_phy_mode),
    .cfg_client_enable (cfg_client_enable),
    .cfg_low_wm        (cfg_low_wm),
    .cfg_high_wm       (cfg_high_wm),
    .cal_a_write       (lists_a_write),
    .cal_b_write       (lists_b_write),
    .rd_round          (rd_round),
    .round_start       (round_start),
    .cur_cal           (cur_cal),
    .sw_valid          (sw_valid),
    .sw_round          (sw_round),
    .sw_cal            (sw_cal),
    .underrun_set      (underrun_set),
    .list_valid        (list_valid),
    .list_count        (list_count),
    .list_base         (list_base),
    .list_share        (list_share),
    .cross_valid       (cross_valid),
    .cross_from        (cross_from),
    .cross_share       (cross_share),
    .list_order        (list_order),
    .beat_valid        (beat_valid),
    .beat_client       (beat_client),
    .beat_count        (beat_count),
    .beat_data         (beat_data),
    .ready_q           (cl_ready),
    .ready_last        (ready_last),
    .grant_now         (ready_next),
    .grant_due         (grant_due),
    .eligible          (eligible),
    .urgent            (urgent),
    .low_fill          (low_fill),
    .bus_valid         (cl_valid),
    .bus_client        (cl_client),
    .bus_count         (cl_count),
    .write_packet      (write_packet),
    .place_valid       (place_valid),
    .place_keep        (place_keep),
    .place_data        (place_data),
    .place_index       (place_index),
    .place_round       (place_round),
    .place_sw_round    (place_sw_round),
    .place_crossing    (place_crossing),
    .place_rounds_before (place_rounds_before),
    .place_first_cal   (place_first_cal),
    .place_sw_cal      (place_sw_cal),
    .place_n_first     (place_n_first),
    .place_n_sw        (place_n_sw),
    .place_base_first  (place_base_first),
    .place_base_sw     (place_base_sw),
    .demand_share      (demand_share),
    .demand_single     (demand_single),
    .token_cap         (token_cap),
    .beat_bound        (beat_bound),
    .client_behind     (client_behind),
    .cnt_idle_deleted  (cnt_idle_deleted),
    .cnt_dropped       (cnt_dropped)
  );

  // GRANTS AND QUEUE RESERVATION
  fxs_reserve #(
    .NUM_CLIENTS (NC)
  ) u_reserve (
    .clk          (clk),
    .reset        (reset),
    .cfg_phy_mode (cfg_phy_mode),
    .cal_a        (cal_a),
    .cal_b        (cal_b),
    .cur_cal      (cur_cal),
    .sw_valid     (sw_valid),
    .sw_cal       (sw_cal),
    .demand_share  (demand_share),
    .demand_single (demand_single),
    .token_cap     (token_cap),
    .eligible      (eligible),
    .urgent        (urgent),
    .low_fill      (low_fill),
    .write_packet  (write_packet),
    .grant_unused  (grant_unused),
    .behind        (client_behind),
    .ready_q       (cl_ready),
    .ready_last    (ready_last),
    .beat_valid    (beat_valid),
    .beat_count    (beat_count),
    .beat_bound    (beat_bound),
    .wq_valid      (wq_valid),
    .ready_next    (ready_next)
  );

  // DISTRIBUTION
  fxs_distributor u_distributor (
    .clk             (clk),
    .reset           (reset),
    .place_valid     (place_valid),
    .place_keep      (place_keep),
    .place_data      (place_data),
    .place_index     (place_index),
    .place_round     (place_round),
    .place_sw_round  (place_sw_round),
    .place_crossing  (place_crossing),
    .place_rounds_before (place_rounds_before),
    .place_first_cal (place_first_cal),
    .place_sw_cal    (place_sw_cal),
    .place_n_first   (place_n_first),
    .place_n_sw      (place_n_sw),
    .place_base_first (place_base_first),
    .place_base_sw   (place_base_sw),
    .list_order      (list_order),
    .wq_valid        (wq_valid),
    .wq_row          (wq_row),
    .wq_round        (wq_round),
    .wq_block        (wq_block)
  );

  // The queue reservation keeps its own projection of every write queue, so
  // the banks' fill only serves as a check that they never exceed it.
  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_queue_check
    logic [QUEUE_W-1:0] used;

    assign used = queue_used[m*QUEUE_W +: QUEUE_W];

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (used <= QUEUE_W'(QUEUE_DEPTH));
      end
    end
  end

endmodule
