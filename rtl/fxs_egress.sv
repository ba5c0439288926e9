// Egress: sequencer, slot buffer banks, rotation, read adaptation and overhead.
module fxs_egress
  import fxs_pkg::*;
#(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // PCS
  input  logic [3:0]                       pcs_req,
  output logic [BUS_W-1:0]                 pcs_data,
  output logic [3:0]                       pcs_count,

  // MANAGEMENT SIDE PORT
  input  logic                             mgmt_valid,
  input  logic [1:0]                       mgmt_instance,
  input  logic                             mgmt_channel,
  input  logic [BLOCK_W-1:0]               mgmt_data,
  output logic                             mgmt_ready,

  // CONFIGURATION
  input  logic                             cfg_phy_mode,
  input  logic                             cfg_rpf,
  input  logic [19:0]                      cfg_group,
  input  logic [31:0]                      cfg_instance,
  input  logic [7:0]                       cfg_phy_number,
  input  logic [9:0]                       cfg_cal_repeat,
  input  logic [17:0]                      cfg_pad_interval,
  input  logic                             cfg_cr,
  input  logic                             cfg_ca,
  input  logic [6:0]                       cal_index,
  input  logic                             cal_a_write,
  input  logic                             cal_b_write,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_a,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_b,
  input  logic                             switch_req,

  // SLOT BUFFER WRITES
  input  logic [NUM_BANKS*LANES-1:0]       wq_valid,
  input  logic [LANES*ROW_W-1:0]           wq_row,
  input  logic [LANES*ROUND_W-1:0]         wq_round,
  input  logic [BUS_W-1:0]                 wq_block,
  output logic [NUM_BANKS*QUEUE_W-1:0]     queue_used,

  // READER POSITION AND CALENDAR SELECTION
  output logic [ROUND_W-1:0]               rd_round,
  output logic                             round_start,
  output logic                             cur_cal,
  output logic                             sw_valid,
  output logic [ROUND_W-1:0]               sw_round,
  output logic                             sw_cal,

  // STATUS AND COUNTS
  output logic                             cal_in_use,
  output logic                             switch_pending,
  output logic [NUM_CLIENTS-1:0]           underrun_set,
  output logic [3:0]                       cnt_idle_inserted,
  output logic [3:0]                       cnt_underrun,
  output logic [4:0]                       cnt_late,
  output logic                             cnt_protocol_mgmt
);

  // SEQUENCER
  logic [3:0]         plan_count;
  logic [6:0]         plan_pos;
  logic [6:0]         plan_remain;
  logic [7:0]         plan_base;
  logic [2:0]         plan_group;
  logic [2:0]         plan_oh;
  logic [2:0]         plan_group_next;
  logic [2:0]         plan_oh_next;
  logic [ROUND_W-1:0] plan_round;
  logic [ROUND_W-1:0] plan_round_next;
  logic               plan_cal;
  logic               plan_cal_next;

  fxs_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .pcs_req          (pcs_req),
    .cfg_phy_mode     (cfg_phy_mode),
    .cfg_cal_repeat   (cfg_cal_repeat),
    .cfg_pad_interval (cfg_pad_interval),
    .switch_req       (switch_req),
    .rd_round         (rd_round),
    .round_start      (round_start),
    .cur_cal          (cur_cal),
    .sw_valid         (sw_valid),
    .sw_round         (sw_round),
    .sw_cal           (sw_cal),
    .switch_pending   (switch_pending),
    .plan_count       (plan_count),
    .plan_pos         (plan_pos),
    .plan_remain      (plan_remain),
    .plan_base        (plan_base),
    .plan_group       (plan_group),
    .plan_oh          (plan_oh),
    .plan_group_next  (plan_group_next),
    .plan_oh_next     (plan_oh_next),
    .plan_round       (plan_round),
    .plan_round_next  (plan_round_next),
    .plan_cal         (plan_cal),
    .plan_cal_next    (plan_cal_next)
  );

  assign cal_in_use = cur_cal;

  // POSITION DECODE
  logic [NUM_BANKS-1:0]         bank_read;
  logic [NUM_BANKS*ROW_W-1:0]   bank_row;
  logic [NUM_BANKS*4-1:0]       bank_entry;
  logic [NUM_BANKS*ROUND_W-1:0] bank_round;
  logic [NUM_BANKS-1:0]         bank_cal;
  logic [3:0]                   lane_count;
  logic [LANES*2-1:0]           lane_kind;
  logic [LANES*3-1:0]           lane_bank;
  logic [LANES*2-1:0]           lane_inst;
  logic [LANES-1:0]             lane_cal;
  logic [LANES-1:0]             lane_group_end;

  fxs_position_decode u_decode (
    .clk             (clk),
    .reset           (reset),
    .plan_count      (plan_count),
    .plan_pos        (plan_pos),
    .plan_remain     (plan_remain),
    .plan_base       (plan_base),
    .plan_group      (plan_group),
    .plan_oh         (plan_oh),
    .plan_group_next (plan_group_next),
    .plan_oh_next    (plan_oh_next),
    .plan_round      (plan_round),
    .plan_round_next (plan_round_next),
    .plan_cal        (plan_cal),
    .plan_cal_next   (plan_cal_next),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_entry      (bank_entry),
    .bank_round      (bank_round),
    .bank_cal        (bank_cal),
    .lane_count      (lane_count),
    .lane_kind       (lane_kind),
    .lane_bank       (lane_bank),
    .lane_inst       (lane_inst),
    .lane_cal        (lane_cal),
    .lane_group_end  (lane_group_end)
  );

  // SLOT BUFFER FLUSH
  // A write to the calendar in use leaves the old owner's blocks in the
  // position written, and a change of PHY_MODE leaves blocks in positions
  // that the new mode reads in other rounds or not at all. Those positions
  // are emptied, and their writes are dropped for FLUSH_CYCLES. Every client
  // is behind from the write on, so only a restart beat already granted is
  // still placed with the old slot lists, and it reaches the macros well
  // within that time. No beat is granted on the new lists before it ends.
  localparam int FLUSH_CYCLES = 63;

  logic       mode_q;
  logic       flush_all;
  logic       flush_one;
  logic [5:0] flush_left;
  logic       flushing;

  always_ff @(posedge clk) begin
    if (reset)
      mode_q <= 1'b0;
    else
      mode_q <= cfg_phy_mode;
  end

  assign flush_all = cfg_phy_mode != mode_q;
  assign flush_one = (cal_a_write && (!cur_cal || (sw_valid && !sw_cal)))
                     || (cal_b_write && (cur_cal || (sw_valid && sw_cal)));

  always_ff @(posedge clk) begin
    if (reset)
      flush_left <= '0;
    else if (flush_all || flush_one)
      flush_left <= 6'(FLUSH_CYCLES);
    else if (flush_left != '0)
      flush_left <= flush_left - 6'd1;
  end

  assign flushing = flush_left != '0;

  // SLOT BUFFER BANKS
  logic [NUM_BANKS*64-1:0]          bank_payload;
  logic [NUM_BANKS*2-1:0]           bank_header;
  logic [NUM_BANKS-1:0]             bank_full;
  logic [NUM_BANKS*CAL_ENTRY_W-1:0] bank_slot_entry;
  logic [NUM_BANKS*4-1:0]           bank_late;

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_bank
    logic [BANK_ROWS-1:0] flush_rows;

    for (genvar r = 0; r < BANK_ROWS; r++) begin : g_flush
      assign flush_rows[r] = flush_all || (flush_one && cal_index == 7'(m + NUM_BANKS * r));
    end

    fxs_slot_bank #(
      .BANK (m)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .wq_valid      (wq_valid[LANES*m +: LANES]),
      .wq_row        (wq_row),
      .wq_round      (wq_round),
      .wq_block      (wq_block),
      .queue_used    (queue_used[QUEUE_W*m +: QUEUE_W]),
      .late_count    (bank_late[4*m +: 4]),
      .flush_rows    (flush_rows),
      .flushing      (flushing),
      .rd_en         (bank_read[m]),
      .rd_row        (bank_row[ROW_W*m +: ROW_W]),
      .rd_entry      (bank_entry[4*m +: 4]),
      .rd_round      (bank_round[ROUND_W*m +: ROUND_W]),
      .rd_cal        (bank_cal[m]),
      .cal_a         (cal_a),
      .cal_b         (cal_b),
      .rd_payload    (bank_payload[64*m +: 64]),
      .rd_header     (bank_header[2*m +: 2]),
      .rd_full       (bank_full[m]),
      .rd_slot_entry (bank_slot_entry[CAL_ENTRY_W*m +: CAL_ENTRY_W])
    );
  end

  // LATE WRITES OVER ALL BANKS
  logic [4:0] late_sum;

  always_comb begin
    late_sum = '0;
    for (int m = 0; m < NUM_BANKS; m++)
      late_sum = late_sum + {1'b0, bank_late[4*m +: 4]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      cnt_late <= '0;
    else
      cnt_late <= late_sum;
  end

  // ROTATION
  logic [3:0]                     pos_count;
  logic [LANES*2-1:0]             pos_kind;
  logic [LANES*2-1:0]             pos_inst;
  logic [LANES-1:0]               pos_cal;
  logic [LANES-1:0]               pos_group_end;
  logic [BUS_W-1:0]               pos_block;
  logic [LANES-1:0]               pos_full;
  logic [LANES*CAL_ENTRY_W-1:0]   pos_slot_entry;

  fxs_rotate u_rotate (
    .clk             (clk),
    .reset           (reset),
    .lane_count      (lane_count),
    .lane_kind       (lane_kind),
    .lane_bank       (lane_bank),
    .lane_inst       (lane_inst),
    .lane_cal        (lane_cal),
    .lane_group_end  (lane_group_end),
    .bank_payload    (bank_payload),
    .bank_header     (bank_header),
    .bank_full       (bank_full),
    .bank_slot_entry (bank_slot_entry),
    .pos_count       (pos_count),
    .pos_kind        (pos_kind),
    .pos_inst        (pos_inst),
    .pos_cal         (pos_cal),
    .pos_group_end   (pos_group_end),
    .pos_block       (pos_block),
    .pos_full        (pos_full),
    .pos_slot_entry  (pos_slot_entry)
  );

  // OVERHEAD
  logic [MAX_INSTANCES*BLOCK_W-1:0] oh_block;
  logic                             oh_first;
  logic [MAX_INSTANCES-1:0]         oh_taken;
  logic [MAX_INSTANCES-1:0]         oh_taken_cal;
  logic                             oh_group_done;

  fxs_oh_gen u_oh_gen (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .mgmt_valid        (mgmt_valid),
    .mgmt_instance     (mgmt_instance),
    .mgmt_channel      (mgmt_channel),
    .mgmt_data         (mgmt_data),
    .mgmt_ready        (mgmt_ready),
    .cnt_protocol_mgmt (cnt_protocol_mgmt),
    .cfg_phy_mode      (cfg_phy_mode),
    .cfg_rpf           (cfg_rpf),
    .cfg_group         (cfg_group),
    .cfg_instance      (cfg_instance),
    .cfg_phy_number    (cfg_phy_number),
    .cfg_cr            (cfg_cr),
    .cfg_ca            (cfg_ca),
    .cal_a             (cal_a),
    .cal_b             (cal_b),
    .oh_taken          (oh_taken),
    .oh_taken_cal      (oh_taken_cal),
    .oh_group_done     (oh_group_done),
    .oh_block          (oh_block),
    .oh_first          (oh_first)
  );

  // READ ADAPTATION AND OUTPUT
  fxs_read_adapt #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_read_adapt (
    .clk               (clk),
    .reset             (reset),
    .pos_count         (pos_count),
    .pos_kind          (pos_kind),
    .pos_inst          (pos_inst),
    .pos_cal           (pos_cal),
    .pos_group_end     (pos_group_end),
    .pos_block         (pos_block),
    .pos_full          (pos_full),
    .pos_slot_entry    (pos_slot_entry),
    .oh_block          (oh_block),
    .oh_first          (oh_first),
    .oh_taken          (oh_taken),
    .oh_taken_cal      (oh_taken_cal),
    .oh_group_done     (oh_group_done),
    .pcs_data          (pcs_data),
    .pcs_count         (pcs_count),
    .underrun_set      (underrun_set),
    .cnt_idle_inserted (cnt_idle_inserted),
    .cnt_underrun      (cnt_underrun)
  );

endmodule
