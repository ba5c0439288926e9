// Per-client writer contexts, rate adaptation and ready generation.
module fxs_rate_adapt
  import fxs_pkg::*;
#(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                                 clk,
  input  logic                                 reset,

  // CONFIGURATION
  input  logic                                 cfg_phy_mode,
  input  logic [NUM_CLIENTS-1:0]               cfg_client_enable,
  input  logic [NUM_CLIENTS*4-1:0]             cfg_low_wm,
  input  logic [NUM_CLIENTS*4-1:0]             cfg_high_wm,
  input  logic                                 cal_a_write,
  input  logic                                 cal_b_write,

  // READER POSITION AND CALENDAR SELECTION
  input  logic [ROUND_W-1:0]                   rd_round,
  input  logic                                 round_start,
  input  logic                                 cur_cal,
  input  logic                                 sw_valid,
  input  logic [ROUND_W-1:0]                   sw_round,
  input  logic                                 sw_cal,
  input  logic [NUM_CLIENTS-1:0]               underrun_set,

  // SLOT LISTS
  input  logic [1:0]                           list_valid,
  input  logic [2*NUM_CLIENTS*SLOT_W-1:0]      list_count,
  input  logic [2*NUM_CLIENTS*SLOT_W-1:0]      list_base,
  input  logic [2*NUM_CLIENTS*NUM_BANKS*SHARE_W-1:0] list_share,
  input  logic                                 cross_valid,
  input  logic                                 cross_from,
  input  logic [NUM_CLIENTS*NUM_BANKS*SHARE_W-1:0] cross_share,
  input  logic [2*NUM_SLOTS*SLOT_W-1:0]        list_order,

  // ACCEPTED BEAT AND GRANTS
  input  logic                                 bus_valid,     // the client bus in the cycle before sampling
  input  logic [CLIENT_W-1:0]                  bus_client,
  input  logic [3:0]                           bus_count,
  input  logic                                 beat_valid,
  input  logic [CLIENT_W-1:0]                  beat_client,
  input  logic [3:0]                           beat_count,
  input  logic [BUS_W-1:0]                     beat_data,
  input  logic [NUM_CLIENTS-1:0]               ready_q,
  input  logic [NUM_CLIENTS-1:0]               ready_last,
  input  logic [NUM_CLIENTS-1:0]               grant_now,
  input  logic [NUM_CLIENTS-1:0]               grant_due,     // grants whose beat is due in the input register
  output logic [NUM_CLIENTS-1:0]               eligible,
  output logic [NUM_CLIENTS-1:0]               urgent,
  output logic [NUM_CLIENTS-1:0]               low_fill,      // writes two rounds ahead of the reader or less
  output logic [NUM_CLIENTS-1:0]               write_packet,  // inside a packet at its write position

  // BEAT TO PLACE
  output logic                                 place_valid,
  output logic [LANES-1:0]                     place_keep,
  output logic [BUS_W-1:0]                     place_data,
  output logic [SLOT_W-1:0]                    place_index,
  output logic [ROUND_W-1:0]                   place_round,
  output logic [ROUND_W-1:0]                   place_sw_round,
  output logic                                 place_crossing,
  output logic [3:0]                           place_rounds_before,
  output logic                                 place_first_cal,
  output logic                                 place_sw_cal,
  output logic [SLOT_W-1:0]                    place_n_first,
  output logic [SLOT_W-1:0]                    place_n_sw,
  output logic [SLOT_W-1:0]                    place_base_first,
  output logic [SLOT_W-1:0]                    place_base_sw,

  // DEMAND OF EACH CLIENT'S NEXT BEATS, FOR THE QUEUE RESERVATION
  output logic [NUM_CLIENTS*NUM_BANKS*SHARE_W-1:0] demand_share,  // share of one beat in each bank
  output logic [NUM_CLIENTS-1:0]               demand_single,   // one slot in every calendar it may write
  output logic [NUM_CLIENTS*3-1:0]             token_cap,       // tokens kept, ceil(n/4) from 2 to 7
  output logic [NUM_BANKS*4-1:0]               beat_bound,      // blocks per bank of the beat in the input register

  // STATUS AND COUNTS
  output logic [NUM_CLIENTS-1:0]               client_behind,
  output logic [3:0]                           cnt_idle_deleted,
  output logic [3:0]                           cnt_dropped
);

  localparam int NC = NUM_CLIENTS;

  function automatic logic [ROUND_W-1:0] round_add(input logic [ROUND_W-1:0] a, input logic [ROUND_W-1:0] b);
    logic [ROUND_W:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    round_add = (sum >= (ROUND_W+1)'(ROUND_MOD)) ? ROUND_W'(sum - (ROUND_W+1)'(ROUND_MOD)) : sum[ROUND_W-1:0];
  endfunction

  function automatic logic [ROUND_W-1:0] round_sub(input logic [ROUND_W-1:0] a, input logic [ROUND_W-1:0] b);
    round_sub = (a >= b) ? a - b : a + ROUND_W'(ROUND_MOD) - b;
  endfunction

  // Quotient and remainder of an offset below 16 by a list length of 1 to 7.
  function automatic logic [6:0] divide_short(input logic [3:0] u, input logic [2:0] n);
    logic [3:0] q;
    logic [2:0] r;
    case (n)
      3'd1: begin
        q = u;
        r = 3'd0;
      end
      3'd2: begin
        q = {1'b0, u[3:1]};
        r = {2'd0, u[0]};
      end
      3'd4: begin
        q = {2'd0, u[3:2]};
        r = {1'd0, u[1:0]};
      end
      3'd3: begin
        q = u / 4'd3;
        r = 3'(u % 4'd3);
      end
      3'd5: begin
        q = u / 4'd5;
        r = 3'(u % 4'd5);
      end
      3'd6: begin
        q = u / 4'd6;
        r = 3'(u % 4'd6);
      end
      3'd7: begin
        q = u / 4'd7;
        r = 3'(u % 4'd7);
      end
      default: begin
        q = 4'd0;
        r = 3'd0;
      end
    endcase
    divide_short = {q, r};
  endfunction

  // Rounds past the start round that the beats not yet seen by the view,
  // seven of eight blocks at most, can reach. A short list may reach the
  // whole switch margin.
  function automatic logic [3:0] reach(input logic [6:0] n);
    if (n >= 7'd56) begin
      reach = 4'd2;
    end else if (n >= 7'd28) begin
      reach = 4'd3;
    end else if (n >= 7'd19) begin
      reach = 4'd4;
    end else if (n >= 7'd14) begin
      reach = 4'd5;
    end else if (n >= 7'd12) begin
      reach = 4'd6;
    end else if (n >= 7'd10) begin
      reach = 4'd7;
    end else if (n >= 7'd8) begin
      reach = 4'd8;
    end else begin
      reach = 4'd13;
    end
  endfunction

  // Highest jump round whose room holds one beat for each slot of the list,
  // up to six, the most beats that can be granted and not yet counted.
  function automatic logic [3:0] low_limit(input logic [6:0] n);
    if (n >= 7'd48) begin
      low_limit = 4'd11;
    end else if (n >= 7'd24) begin
      low_limit = 4'd10;
    end else if (n >= 7'd16) begin
      low_limit = 4'd9;
    end else if (n >= 7'd12) begin
      low_limit = 4'd8;
    end else if (n >= 7'd10) begin
      low_limit = 4'd7;
    end else if (n >= 7'd8) begin
      low_limit = 4'd6;
    end else if (n == 7'd7) begin
      low_limit = 4'd5;
    end else begin
      low_limit = 4'd4;
    end
  endfunction

  // Whether a calendar position is at least 7, 15, 23 or 31.
  function automatic logic [3:0] late_steps(input logic [6:0] p);
    late_steps = {p >= 7'd31, p >= 7'd23, p >= 7'd15, p >= 7'd7};
  endfunction

  // EGRESS STATE, ONE CYCLE LATE
  // The contexts hold fills against this copy, so that a round start seen on
  // the inputs is applied at the same edge to every context.
  logic [ROUND_W-1:0] rd_q;
  logic               cur_q;
  logic               sw_valid_q;
  logic               sw_cal_q;
  logic [ROUND_W-1:0] sw_round_q;
  logic [ROUND_W-1:0] sw_offset_q;   // rounds from rd_q to the switch round, at most 13
  logic [ROUND_W-1:0] sw_offset_next;
  logic               last_cal;      // calendar of the round that enters the window at a round start
  logic               inuse_write;
  logic               lists_ok_q;
  logic               sw_near_q;     // switch round at most four rounds ahead

  assign sw_offset_next = round_sub(sw_round, rd_round);

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_q        <= '0;
      cur_q       <= 1'b0;
      sw_valid_q  <= 1'b0;
      sw_cal_q    <= 1'b0;
      sw_round_q  <= '0;
      sw_offset_q <= '0;
      last_cal    <= 1'b0;
      lists_ok_q  <= 1'b0;
      sw_near_q   <= 1'b0;
    end else begin
      rd_q        <= rd_round;
      cur_q       <= cur_cal;
      sw_valid_q  <= sw_valid;
      sw_cal_q    <= sw_cal;
      sw_round_q  <= sw_round;
      sw_offset_q <= sw_offset_next;
      last_cal    <= (sw_valid && (sw_offset_next <= ROUND_W'(12))) ? sw_cal : cur_cal;
      lists_ok_q  <= list_valid[cur_cal] && (!sw_valid || list_valid[sw_cal]);
      sw_near_q   <= sw_valid && (sw_offset_next <= ROUND_W'(4));
    end
  end

  assign inuse_write = (cal_a_write && (!cur_cal || (sw_valid && !sw_cal)))
                       || (cal_b_write && (cur_cal || (sw_valid && sw_cal)));

  // WRITE POSITION OF EACH CLIENT
  logic [3:0] fill_q [NC];   // rounds from rd_q to the next write

  // PER-CLIENT LIST VALUES AND SETTINGS
  logic [6:0]           count_a  [NC];
  logic [6:0]           count_b  [NC];
  logic [6:0]           base_a   [NC];
  logic [6:0]           base_b   [NC];
  logic [6:0]           n_last   [NC];
  logic [3:0]           low_cfg  [NC];
  logic [3:0]           low_raw  [NC];
  logic [3:0]           high_cfg [NC];
  logic [3:0]           low_up   [NC];   // the same plus one, for a cycle with a round start
  logic [3:0]           land_cfg [NC];   // jump round, LOW_WM + 1 and at most 11
  logic [3:0]           land_up  [NC];
  logic [3:0]           high_up  [NC];
  logic                 force_behind [NC];
  logic                 force_other  [NC];

  for (genvar c = 0; c < NC; c++) begin : g_lists
    logic [3:0] high_raw;

    assign count_a[c]  = list_count[c*SLOT_W +: SLOT_W];
    assign count_b[c]  = list_count[(NC+c)*SLOT_W +: SLOT_W];
    assign base_a[c]   = list_base[c*SLOT_W +: SLOT_W];
    assign base_b[c]   = list_base[(NC+c)*SLOT_W +: SLOT_W];
    assign n_last[c]   = last_cal ? count_b[c] : count_a[c];
    assign low_raw[c]  = cfg_low_wm[c*4 +: 4];
    assign high_raw    = cfg_high_wm[c*4 +: 4];
    assign low_cfg[c]  = (low_raw[c] < 4'd3) ? 4'd3 : ((low_raw[c] > 4'd11) ? 4'd11 : low_raw[c]);
    assign high_cfg[c] = (high_raw > 4'd12) ? 4'd12 : high_raw;
    assign low_up[c]   = low_cfg[c] + 4'd1;
    assign land_cfg[c] = (low_cfg[c] == 4'd11) ? 4'd11 : low_up[c];
    assign land_up[c]  = land_cfg[c] + 4'd1;
    assign high_up[c]  = high_cfg[c] + 4'd1;
    assign force_behind[c] = !cfg_client_enable[c] || (underrun_set[c] && (fill_q[c] <= 4'd2)) || inuse_write;
    assign force_other[c]  = !cfg_client_enable[c] || inuse_write;
  end

  // WRITER CONTEXTS
  logic [6:0] index_q   [NC];   // position in the slot list of that round
  logic [9:0] room_q    [NC];   // blocks left up to round rd_q + 11, at most the window
  logic       packet_q  [NC];
  logic       behind_q  [NC];
  logic [1:0] flight_q  [NC];   // cycles left for beats granted before the last round start

  logic [3:0] fill_hold    [NC];
  logic [6:0] index_hold   [NC];
  logic       packet_hold  [NC];
  logic       behind_hold  [NC];
  logic [1:0] flight_hold  [NC];

  // A round start that leaves the next write in the round after the
  // reader's does not mark the client behind while a beat granted before it
  // is still on its way to the loop. That beat is written, and the client is
  // marked behind if the last such beat leaves its next write as short. The
  // last of them reaches the loop three cycles after the round start. At
  // 200G the writer loop also checks each such beat's first position.
  logic [NC-1:0] in_flight;

  assign in_flight = ready_q | ready_last | grant_due;

  for (genvar c = 0; c < NC; c++) begin : g_hold
    always_comb begin
      fill_hold[c]    = fill_q[c];
      index_hold[c]   = index_q[c];
      packet_hold[c]  = packet_q[c] && cfg_client_enable[c];
      behind_hold[c]  = behind_q[c] || force_behind[c];
      flight_hold[c]  = (flight_q[c] == 2'd0) ? 2'd0 : flight_q[c] - 2'd1;

      if (round_start) begin
        fill_hold[c] = (fill_q[c] == 4'd0) ? 4'd0 : fill_q[c] - 4'd1;
        if ((fill_q[c] == 4'd2) && in_flight[c]) begin
          flight_hold[c] = 2'd3;
        end else if (fill_q[c] <= 4'd2) begin
          behind_hold[c] = 1'b1;
        end
      end else if ((flight_q[c] == 2'd1) && (fill_q[c] <= 4'd1)) begin
        behind_hold[c] = 1'b1;
      end
    end
  end

  // SHARE OF THE NEXT BEAT FROM THE WRITE POSITION
  // While no grant of a long-list client is in flight, its next beat fills
  // a prefix of the eight positions from its write position, or from the
  // head of its list after a skip or a restart. The larger count of the two
  // windows in each bank is the share of that beat there. The share after
  // it (after_*) is worked out in the same way from eight positions further
  // on, for the case that the next beat carries eight blocks from the write
  // position (CHAINED BEATS).
  logic [NUM_BANKS*SHARE_W-1:0] next_share [NC];
  logic [NC-1:0]        next_valid;
  logic [NC-1:0]        exact_ok;
  logic [NUM_BANKS*SHARE_W-1:0] after_share [NC];
  logic [NC-1:0]        after_valid;
  logic [NUM_BANKS*SHARE_W-1:0] after_total_share;   // shares after, from the pass in its last stage
  logic [NC-1:0]        chain_hit;            // the beat in the loop takes the stored share after
  logic [NC-1:0]        chain_now;            // it takes the share after from the pass in its last stage
  logic [NC-1:0]        chain_view;           // either one, with no later grant of the client in flight
  logic [NC-1:0]        chain_now_view;
  logic [NC-1:0]        chain_early;          // the beat in the input register will take the stored share after
  logic [NC-1:0]        chain_early_view;
  logic [NC-1:0]        chain_bus;            // so will the beat on the client bus
  logic [NC-1:0]        chain_bus_view;
  logic [2:0]           sw_seen;      // a switch near in the last cycles

  // DEMAND VIEW OF EACH CLIENT
  // Registered, so every field is one cycle old. A client's next beats stay
  // in the rounds from its write round up to its reach past the later of
  // the write round and the jump round, so it sees both calendars only for
  // the rounds around the switch round that this reach covers. With no
  // grant of the client in flight, the view is its next share, or from a
  // chained beat on the client bus up to its loop the share after (CHAINED
  // BEATS).
  logic [NUM_BANKS*SHARE_W-1:0] view_share [NC];
  logic                 view_single [NC];   // one slot in every calendar it may write
  logic [2:0]           view_tokens [NC];   // token cap from the calendars it may write
  logic                 view_some [NC];   // slots in every calendar it may write
  logic                 view_one  [NC];   // one beat in flight, a short list changes length at the switch
  logic [2:0]           view_cap  [NC];   // beats a jump has room for, at most six

  for (genvar c = 0; c < NC; c++) begin : g_view
    logic [NUM_BANKS*SHARE_W-1:0] share_a;
    logic [NUM_BANKS*SHARE_W-1:0] share_b;
    logic [3:0]           reach_a;
    logic [3:0]           reach_b;
    logic [3:0]           reach_cur;
    logic [3:0]           reach_sw;
    logic [3:0]           span;
    logic [3:0]           far;
    logic [4:0]           last;
    logic                 only_sw;
    logic                 only_cur;
    logic                 use_a;
    logic                 use_b;
    logic                 cross_ok;
    logic [NUM_BANKS*SHARE_W-1:0] share_x;
    logic [NUM_BANKS*SHARE_W-1:0] share_both;
    logic [3:0]           offset;
    logic                 resized_short;
    logic [6:0]           n_cur;
    logic [6:0]           n_sw;
    logic [6:0]           n_min;
    logic [4:0]           quarter;
    logic [6:0]           n_used;
    logic [6:0]           n_b_used;

    assign share_a   = list_share[c*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W];
    assign share_b   = list_share[(NC+c)*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W];
    assign offset    = sw_offset_q[3:0];

    assign reach_a   = reach(count_a[c]);
    assign reach_b   = reach(count_b[c]);
    assign reach_cur = cur_q ? reach_b : reach_a;
    assign reach_sw  = sw_cal_q ? reach_b : reach_a;
    assign span      = (reach_sw > reach_cur) ? reach_sw : reach_cur;
    assign far       = (land_cfg[c] > fill_q[c]) ? land_cfg[c] : fill_q[c];
    assign last      = {1'b0, far} + {1'b0, span};
    assign only_sw   = sw_valid_q && (fill_q[c] >= offset);
    assign only_cur  = !sw_valid_q || (last < {1'b0, offset});
    assign use_a     = (!only_sw && !cur_q) || (!only_cur && !sw_cal_q);
    assign use_b     = (!only_sw && cur_q) || (!only_cur && sw_cal_q);

    // Share in a bank for beats in both lists: that of the crossing pass,
    // which covers either list and the positions across the switch round,
    // or without a crossing pass for the present calendar, 8 wherever
    // either list has a share.
    assign cross_ok = cross_valid && (cross_from == cur_q);
    assign share_x  = cross_share[c*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W];

    for (genvar m = 0; m < NUM_BANKS; m++) begin : g_both
      logic any;

      assign any = (share_a[m*SHARE_W +: SHARE_W] != '0) || (share_b[m*SHARE_W +: SHARE_W] != '0);
      assign share_both[m*SHARE_W +: SHARE_W] = cross_ok ? share_x[m*SHARE_W +: SHARE_W] : (any ? 3'd7 : 3'd0);
    end

    assign resized_short = (count_a[c] != count_b[c]) && ((count_a[c][6:3] == 4'd0) || (count_b[c][6:3] == 4'd0));
    assign n_cur         = cur_q ? count_b[c] : count_a[c];
    assign n_sw          = sw_cal_q ? count_b[c] : count_a[c];
    assign n_min         = (sw_valid_q && (n_sw < n_cur)) ? n_sw : n_cur;
    assign n_used        = ((use_a && (count_a[c] > n_b_used)) ? count_a[c] : n_b_used);
    assign n_b_used      = use_b ? count_b[c] : 7'd0;
    assign quarter       = 5'((n_used + 7'd3) >> 2);

    always_ff @(posedge clk) begin
      if (reset) begin
        view_share[c]  <= '0;
        view_single[c] <= 1'b0;
        view_tokens[c] <= 3'd2;
        view_some[c] <= 1'b0;
        view_one[c]  <= 1'b0;
        view_cap[c]  <= '0;
      end else begin
        view_single[c] <= (use_a || use_b) && (!use_a || (count_a[c] == 7'd1)) && (!use_b || (count_b[c] == 7'd1));
        view_tokens[c] <= (quarter >= 5'd7) ? 3'd7 : ((quarter <= 5'd2) ? 3'd2 : quarter[2:0]);
        if (exact_ok[c] && !grant_now[c]) begin
          view_share[c] <= next_share[c];
        end else if (chain_now_view[c]) begin
          view_share[c] <= after_total_share;
        end else if (chain_view[c] || chain_early_view[c] || chain_bus_view[c]) begin
          view_share[c] <= after_share[c];
        end else if (use_a && use_b) begin
          view_share[c] <= share_both;
        end else if (use_a) begin
          view_share[c] <= share_a;
        end else begin
          view_share[c] <= share_b;
        end
        view_some[c] <= (!use_a || (count_a[c] != '0)) && (!use_b || (count_b[c] != '0));
        view_one[c]  <= use_a && use_b && resized_short;
        view_cap[c]  <= (n_min >= 7'd6) ? 3'd6 : n_min[2:0];
      end
    end

    assign demand_share[c*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W] = view_share[c];
    assign demand_single[c]                        = view_single[c];
    assign token_cap[c*3 +: 3]                     = view_tokens[c];
  end

  // LANE CLASSIFICATION OF THE BEAT IN THE INPUT REGISTER
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_term;
  logic [LANES-1:0] lane_idle;
  logic [LANES:0]   state_out;   // packet state before each lane, beat begun outside
  logic [LANES:0]   state_in;    // the same, beat begun inside a packet
  logic [LANES-1:0] idle_out;    // Idle between packets, beat begun outside
  logic [LANES-1:0] idle_in;     // the same, beat begun inside a packet
  logic [LANES-1:0] keep_restart;
  logic [3:0]       lane_count;
  logic [2:0]       first_start;
  logic             has_start;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [BLOCK_W-1:0] block;
    logic [7:0]         block_type;
    logic               control;

    assign block         = beat_data[j*BLOCK_W +: BLOCK_W];
    assign block_type    = block[9:2];
    assign control       = (block[1:0] == SYNC_CTRL);
    assign lane_valid[j] = (beat_count > 4'(j));
    assign lane_start[j] = lane_valid[j] && control && (block_type == TYPE_START);
    assign lane_term[j]  = lane_valid[j] && control
                           && ((block_type == 8'h87) || (block_type == 8'h99)
                            || (block_type == 8'hAA) || (block_type == 8'hB4)
                            || (block_type == 8'hCC) || (block_type == 8'hD2)
                            || (block_type == 8'hE1) || (block_type == 8'hFF));
    assign lane_idle[j]  = lane_valid[j] && (block == IDLE_BLOCK);
  end

  assign state_out[0] = 1'b0;
  assign state_in[0]  = 1'b1;

  for (genvar j = 0; j < LANES; j++) begin : g_state
    assign state_out[j+1] = lane_start[j] || (!lane_term[j] && state_out[j]);
    assign state_in[j+1]  = lane_start[j] || (!lane_term[j] && state_in[j]);
  end

  always_comb begin
    first_start = 3'd0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (lane_start[j]) begin
        first_start = 3'(j);
      end
    end
  end

  assign has_start = |lane_start;

  for (genvar j = 0; j < LANES; j++) begin : g_between
    assign idle_out[j] = lane_idle[j] && !state_out[j];
    assign idle_in[j]  = lane_idle[j] && !state_in[j];
  end

  assign keep_restart = lane_valid & ~((8'd1 << first_start) - 8'd1);

  always_comb begin
    lane_count = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_count = lane_count + {3'd0, lane_valid[j]};
    end
  end

  // CONTEXT AND LIST VALUES OF THE BEAT'S CLIENT, FOR THE NEXT CYCLE
  logic [3:0] rd_fill;
  logic [6:0] rd_index;
  logic       rd_packet;
  logic       rd_behind;
  logic       rd_force;
  logic [1:0] rd_flight;
  logic [6:0] rd_n_a;
  logic [6:0] rd_n_b;
  logic [6:0] rd_base_a;
  logic [6:0] rd_base_b;
  logic [3:0] rd_low;
  logic [3:0] rd_high;
  logic [3:0] rd_low_next;
  logic [3:0] rd_land;
  logic [3:0] rd_land_next;
  logic [3:0] rd_high_next;

  logic       rd_enable;

  always_comb begin
    rd_fill    = '0;
    rd_index   = '0;
    rd_packet  = 1'b0;
    rd_behind  = 1'b0;
    rd_flight  = '0;
    rd_enable  = 1'b0;
    rd_force   = 1'b0;
    rd_n_a     = '0;
    rd_n_b     = '0;
    rd_base_a  = '0;
    rd_base_b  = '0;
    rd_low     = '0;
    rd_high    = '0;
    rd_low_next  = '0;
    rd_land      = '0;
    rd_land_next = '0;
    rd_high_next = '0;
    for (int c = 0; c < NC; c++) begin
      if (beat_client == CLIENT_W'(c)) begin
        rd_fill    = fill_q[c];
        rd_index   = index_q[c];
        rd_packet  = packet_q[c];
        rd_behind  = behind_q[c];
        rd_flight  = flight_q[c];
        rd_enable  = cfg_client_enable[c];
        rd_force   = force_behind[c];
        rd_n_a     = count_a[c];
        rd_n_b     = count_b[c];
        rd_base_a  = base_a[c];
        rd_base_b  = base_b[c];
        rd_low     = low_cfg[c];
        rd_high    = high_cfg[c];
        rd_low_next  = low_up[c];
        rd_land      = land_cfg[c];
        rd_land_next = land_up[c];
        rd_high_next = high_up[c];
      end
    end
  end

  // The same updates as the context holds, applied after the selection so
  // that the late round start stays off the multiplexer. The
  // beat in the input register is itself in flight.
  logic [3:0] rd_fill_next;
  logic [6:0] rd_index_next;
  logic       rd_behind_next;
  logic [1:0] rd_flight_next;

  always_comb begin
    rd_fill_next   = rd_fill;
    rd_index_next  = rd_index;
    rd_behind_next = rd_behind || rd_force;
    rd_flight_next = (rd_flight == 2'd0) ? 2'd0 : rd_flight - 2'd1;
    if (round_start) begin
      rd_fill_next = (rd_fill == 4'd0) ? 4'd0 : rd_fill - 4'd1;
      if (rd_fill == 4'd2) begin
        rd_flight_next = 2'd3;
      end else if (rd_fill <= 4'd2) begin
        rd_behind_next = 1'b1;
      end
    end
  end

  // Calendar position of the next write, for the 200G margin check. Only
  // the first 40 order entries are read, since they hold every list at
  // 200G.
  logic [6:0] rd_address;
  logic [6:0] rd_position;

  assign rd_address = (cur_cal ? rd_base_b : rd_base_a) + rd_index;

  always_comb begin
    rd_position = '0;
    for (int k = 0; k < NUM_SLOTS / 2; k++) begin
      if (rd_address == 7'(k)) begin
        rd_position = cur_cal ? list_order[(NUM_SLOTS + k)*SLOT_W +: SLOT_W] : list_order[k*SLOT_W +: SLOT_W];
      end
    end
  end

  logic [6:0] rd_n_cur;
  logic [6:0] rd_n_sw;

  logic [6:0] rd_n_min;
  logic [3:0] rd_limit_cur;
  logic [3:0] rd_limit_sw;
  logic [3:0] rd_low_use;
  logic [3:0] rd_low_up;
  logic [3:0] rd_land_use;
  logic [3:0] rd_land_up;

  assign rd_n_cur     = cur_cal ? rd_n_b : rd_n_a;
  assign rd_n_sw      = sw_cal ? rd_n_b : rd_n_a;
  assign rd_n_min     = (sw_valid && (rd_n_sw < rd_n_cur)) ? rd_n_sw : rd_n_cur;
  assign rd_limit_cur = low_limit(rd_n_cur);
  assign rd_limit_sw  = sw_valid ? low_limit(rd_n_sw) : 4'd11;

  // The jump round is held low enough for the beats in flight. The value
  // for a cycle with a round start is one more, chosen by the same compares
  // so that no adder follows them.
  always_comb begin
    rd_low_use = rd_low;
    rd_low_up  = rd_low_next;
    if (rd_limit_cur < rd_low_use) begin
      rd_low_use = rd_limit_cur;
      rd_low_up  = rd_limit_cur + 4'd1;
    end
    if (rd_limit_sw < rd_low_use) begin
      rd_low_use = rd_limit_sw;
      rd_low_up  = rd_limit_sw + 4'd1;
    end
  end

  always_comb begin
    rd_land_use = rd_land;
    rd_land_up  = rd_land_next;
    if (rd_limit_cur < rd_land_use) begin
      rd_land_use = rd_limit_cur;
      rd_land_up  = rd_limit_cur + 4'd1;
    end
    if (rd_limit_sw < rd_land_use) begin
      rd_land_use = rd_limit_sw;
      rd_land_up  = rd_limit_sw + 4'd1;
    end
  end

  // IDLE BLOCKS THAT A DELETION TAKES
  // At most one round of the client's blocks goes, the first Idle blocks of
  // the beat that lie between packets. The masks are registered here, so the
  // fill compare in the loop only selects them.
  logic [3:0]       round_blocks;
  logic [LANES-1:0] keep_out;
  logic [LANES-1:0] keep_in;
  logic [3:0]       count_out;
  logic [3:0]       count_in;
  logic [3:0]       seen_out;
  logic [3:0]       seen_in;

  assign round_blocks = (rd_n_min >= 7'd8) ? 4'd8 : rd_n_min[3:0];

  always_comb begin
    seen_out = '0;
    seen_in  = '0;
    for (int j = 0; j < LANES; j++) begin
      keep_out[j] = lane_valid[j] && !(idle_out[j] && (seen_out < round_blocks));
      keep_in[j]  = lane_valid[j] && !(idle_in[j] && (seen_in < round_blocks));
      seen_out    = seen_out + {3'd0, idle_out[j]};
      seen_in     = seen_in + {3'd0, idle_in[j]};
    end
    count_out = lane_count - ((seen_out < round_blocks) ? seen_out : round_blocks);
    count_in  = lane_count - ((seen_in < round_blocks) ? seen_in : round_blocks);
  end

  // LOOP STAGE REGISTERS
  // The data only passes through, and every other stage of it holds the
  // inverted value. The flops give an inverted output, so this saves an
  // inverter per bit and stage.
  logic                s1_valid;
  logic [CLIENT_W-1:0] s1_client;
  logic                s1_bypass;
  logic [3:0]          s1_count;
  logic [BUS_W-1:0]    s1_data_n;   // beat data, stored inverted
  logic [LANES-1:0]    s1_keep_all;
  logic [LANES-1:0]    s1_keep_out;
  logic [LANES-1:0]    s1_keep_in;
  logic [LANES-1:0]    s1_keep_restart;
  logic [3:0]          s1_count_out;
  logic [3:0]          s1_count_in;
  logic [2:0]          s1_first_start;
  logic                s1_has_start;
  logic                s1_end_out;
  logic                s1_end_in;
  logic [3:0]          s1_fill;
  logic [6:0]          s1_index;
  logic [6:0]          s1_position;
  logic [3:0]          s1_late;
  logic                s1_packet;
  logic                s1_behind;
  logic [1:0]          s1_flight;
  logic [6:0]          s1_n_cur;
  logic [6:0]          s1_n_sw;
  logic [6:0]          s1_n_min;
  logic [6:0]          s1_base_cur;
  logic [6:0]          s1_base_sw;
  logic [3:0]          s1_low;
  logic [3:0]          s1_low_up;    // the same from the next round
  logic [3:0]          s1_land;
  logic [3:0]          s1_land_up;
  logic [3:0]          s1_high;
  logic [3:0]          s1_high_up;
  logic                s1_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid  <= 1'b0;
      s1_client <= '0;
      s1_bypass <= 1'b0;
    end else begin
      s1_valid  <= beat_valid;
      s1_client <= beat_client;
      s1_bypass <= beat_valid && s1_valid && (s1_client == beat_client);
    end
  end

  always_ff @(posedge clk) begin
    s1_count        <= beat_count;
    s1_data_n       <= ~beat_data;
    s1_keep_all     <= lane_valid;
    s1_keep_out     <= keep_out;
    s1_keep_in      <= keep_in;
    s1_keep_restart <= keep_restart;
    s1_count_out    <= count_out;
    s1_count_in     <= count_in;
    s1_first_start  <= first_start;
    s1_has_start    <= has_start;
    s1_end_out      <= state_out[LANES];
    s1_end_in       <= state_in[LANES];
    s1_fill         <= rd_fill_next;
    s1_index        <= rd_index_next;
    s1_position     <= rd_position;
    s1_late         <= late_steps(rd_position);
    s1_packet       <= rd_packet && rd_enable;
    s1_enable       <= rd_enable;
    s1_behind       <= rd_behind_next;
    s1_flight       <= rd_flight_next;
    s1_n_cur        <= rd_n_cur;
    s1_n_sw         <= rd_n_sw;
    s1_n_min        <= rd_n_min;
    s1_base_cur     <= cur_cal ? rd_base_b : rd_base_a;
    s1_base_sw      <= sw_cal ? rd_base_b : rd_base_a;
    s1_low          <= rd_low_use;
    s1_low_up       <= rd_low_up;
    s1_land         <= rd_land_use;
    s1_land_up      <= rd_land_up;
    s1_high         <= rd_high;
    s1_high_up      <= rd_high_next;
  end

  // LOOP CLIENT'S EVENTS
  // The enable is taken with the beat, a cycle before the loop, to keep
  // its selection off the loop's path.
  logic       s1_force;
  logic       s1_underrun;
  logic       s1_in_flight;
  logic [6:0] s1_n_last;

  always_comb begin
    s1_force     = 1'b0;
    s1_underrun  = 1'b0;
    s1_in_flight = 1'b0;
    s1_n_last    = '0;
    for (int c = 0; c < NC; c++) begin
      if (s1_client == CLIENT_W'(c)) begin
        s1_force     = force_other[c];
        s1_underrun  = underrun_set[c];
        s1_in_flight = in_flight[c];
        s1_n_last    = n_last[c];
      end
    end
  end

  // WRITER LOOP
  // One cycle per beat, so that back-to-back beats of one client see each
  // other's position through the bypass.
  logic [3:0] lo_fill;
  logic [6:0] lo_index;
  logic [6:0] lo_position;   // lower bound while the end stays in the start round
  logic [3:0] lo_late;
  logic       lo_packet;
  logic       lo_behind;
  logic [1:0] lo_flight;

  logic [3:0] cx_fill;
  logic [6:0] cx_index;
  logic [6:0] cx_position;
  logic [3:0] cx_late;
  logic       cx_packet;
  logic       cx_behind;
  logic [1:0] cx_flight;

  assign cx_fill     = s1_bypass ? lo_fill     : s1_fill;
  assign cx_index    = s1_bypass ? lo_index    : s1_index;
  assign cx_position = s1_bypass ? lo_position : s1_position;
  assign cx_late     = s1_bypass ? lo_late     : s1_late;
  assign cx_packet   = s1_bypass ? lo_packet   : s1_packet;
  assign cx_behind   = s1_bypass ? lo_behind   : s1_behind;
  assign cx_flight   = s1_bypass ? lo_flight   : s1_flight;

  logic             do_skip;
  logic             do_restart;
  logic             do_drop;
  logic             do_delete;
  logic             do_jump;
  logic [3:0]       kept;
  logic [LANES-1:0] keep;
  logic             packet_end;
  logic [3:0]       dropped;
  logic [3:0]       deleted;

  // A client inside a packet whose write round is the one after the
  // reader's is behind, unless the beat was granted before the round start
  // that brought the reader there. The beat at the round start itself is
  // such a beat. Between packets the fill is below LOW_WM, and the beat
  // skips ahead instead.
  // At 200G such a beat is written only if its first block is read late
  // enough in that round. A beat whose ready was set c cycles before the
  // round start needs its first block at position 31 - 8c or later, where c
  // is 3 for the beat in the loop at the round start and 2, 1 and 0 for the
  // beats in flight. Near a switch the position is not looked up, and the
  // beat is dropped as before.
  // A restart keeps the client's own position when that is at or after
  // the jump round, so that it never writes over its own rounds.
  logic behind_now;
  logic close_fill;
  logic next_round;
  logic first_late;
  logic in_time;
  logic restart_jump;
  logic [3:0] skip_fill;
  logic [3:0] jump_fill;
  logic [3:0] delete_fill;

  // Fills are held against rd_q, which is a round behind the reader in a
  // cycle with a round start, so both watermarks then count one round more.
  // A jump lands one round past LOW_WM, because the client is marked behind
  // one round before the reader reaches its writes.
  assign skip_fill   = round_start ? s1_low_up : s1_low;
  assign jump_fill   = round_start ? s1_land_up : s1_land;
  assign delete_fill = round_start ? s1_high_up : s1_high;

  always_comb begin
    if (round_start) begin
      first_late = cx_late[0];
    end else if (cx_flight == 2'd3) begin
      first_late = cx_late[1];
    end else if (cx_flight == 2'd2) begin
      first_late = cx_late[2];
    end else begin
      first_late = cx_late[3];
    end
    if (sw_near_q) begin
      first_late = 1'b0;
    end
  end

  assign next_round   = round_start ? (cx_fill == 4'd2) : (cx_fill == 4'd1);
  assign in_time      = cfg_phy_mode ? (next_round && (round_start || (cx_flight != 2'd0)) && first_late)
                                     : (!round_start && (cx_flight != 2'd0));
  assign close_fill   = (cx_fill <= 4'd1) || (round_start && cfg_phy_mode && (cx_fill == 4'd2));
  assign behind_now   = cx_behind || (cx_packet && close_fill && !in_time);
  assign do_restart   = behind_now && s1_has_start && s1_enable;
  assign do_drop      = behind_now && !do_restart;
  assign do_skip      = !behind_now && !cx_packet && (cx_fill < skip_fill);
  assign do_delete    = !behind_now && !do_skip && (cx_fill >= delete_fill);
  assign restart_jump = do_restart && (cx_fill < jump_fill);
  assign do_jump      = restart_jump || do_skip;

  always_comb begin
    kept       = s1_count;
    keep       = s1_keep_all;
    packet_end = cx_packet ? s1_end_in : s1_end_out;
    dropped    = 4'd0;
    deleted    = 4'd0;
    if (do_drop) begin
      kept       = 4'd0;
      keep       = '0;
      packet_end = 1'b0;
      dropped    = s1_count;
    end else if (do_restart) begin
      kept       = s1_count - {1'b0, s1_first_start};
      keep       = s1_keep_restart;
      packet_end = s1_end_out;
      dropped    = {1'b0, s1_first_start};
    end else if (do_delete) begin
      kept    = cx_packet ? s1_count_in : s1_count_out;
      keep    = cx_packet ? s1_keep_in : s1_keep_out;
      deleted = s1_count - kept;
    end
  end

  // Start position and its round's list lengths.
  logic [3:0] start_fill;
  logic [6:0] start_index;
  logic [6:0] n_here;
  logic [6:0] jump_n;
  logic [6:0] fill_n;

  logic               jump_new;
  logic               fill_new;
  logic               start_new;
  logic [ROUND_W-1:0] jump_before;
  logic [ROUND_W-1:0] fill_before;
  logic [ROUND_W-1:0] rounds_before;
  logic [ROUND_W-1:0] jump_round;
  logic [ROUND_W-1:0] fill_round;

  assign jump_new      = sw_valid_q && (ROUND_W'(jump_fill) >= sw_offset_q);
  assign fill_new      = sw_valid_q && (ROUND_W'(cx_fill) >= sw_offset_q);
  assign start_new     = do_jump ? jump_new : fill_new;
  assign jump_before   = sw_offset_q - ROUND_W'(jump_fill) - ROUND_W'(1);
  assign fill_before   = sw_offset_q - ROUND_W'(cx_fill) - ROUND_W'(1);
  assign rounds_before = do_jump ? jump_before : fill_before;
  assign jump_round    = round_add(rd_q, ROUND_W'(jump_fill));
  assign fill_round    = round_add(rd_q, ROUND_W'(cx_fill));

  assign jump_n      = jump_new ? s1_n_sw : s1_n_cur;
  assign fill_n      = fill_new ? s1_n_sw : s1_n_cur;
  assign start_fill  = do_jump ? jump_fill : cx_fill;
  assign start_index = do_jump ? 7'd0 : cx_index;
  assign n_here      = do_jump ? jump_n : fill_n;

  // Advance. Lists of eight slots or more wrap at most once in a beat, and
  // shorter ones are divided by a table.
  logic [7:0] advanced;
  logic [7:0] wrapped;
  logic       wrap;
  logic [3:0] short_offset;
  logic [6:0] short_split;
  logic [3:0] end_fill;
  logic [6:0] end_index;
  logic [3:0] fill_next;
  logic       behind_new;
  logic       flight_set;
  logic [1:0] flight_new;

  assign advanced     = {1'b0, start_index} + {4'd0, kept};
  assign wrapped      = advanced - {1'b0, n_here};
  assign wrap         = !wrapped[7];
  assign short_offset = {1'b0, start_index[2:0]} + kept;
  assign short_split  = divide_short(short_offset, n_here[2:0]);

  // Crossing of the switch round. A beat that starts before R in a list
  // whose length changes there goes on from the first slot of R in the new
  // list. Its end is worked out here, so that the client's next beat, which
  // may already be granted, starts after it.
  logic [3:0] to_switch;      // rounds from the start round to R
  logic [7:0] before_switch;  // positions of the old list left before R
  logic       crossed;
  logic [3:0] cross_rest;
  logic [6:0] cross_split;
  logic [4:0] cross_fill;
  logic       cross_late;

  assign to_switch     = sw_offset_q[3:0] - start_fill;
  assign before_switch = (n_here >= 7'd8) ? ((to_switch == 4'd1) ? {1'b0, n_here - start_index} : 8'hFF)
                                          : ({4'd0, to_switch} * {5'd0, n_here[2:0]}) - {1'b0, start_index};
  assign crossed         = sw_valid_q && !start_new && (s1_n_cur != s1_n_sw) && ({4'd0, kept} >= before_switch);
  assign cross_rest    = kept - before_switch[3:0];
  assign cross_split   = (s1_n_sw >= 7'd8) ? {4'd0, cross_rest[2:0]} : divide_short(cross_rest, s1_n_sw[2:0]);
  assign cross_fill    = {1'b0, sw_offset_q[3:0]} + {1'b0, cross_split[6:3]};
  assign cross_late    = crossed && (cross_fill > 5'd12);

  always_comb begin
    if (crossed) begin
      end_fill  = cross_late ? 4'd0 : cross_fill[3:0];
      end_index = {4'd0, cross_split[2:0]};
    end else if (n_here >= 7'd8) begin
      end_fill  = wrap ? start_fill + 4'd1 : start_fill;
      end_index = wrap ? wrapped[6:0] : advanced[6:0];
    end else begin
      end_fill  = start_fill + short_split[6:3];
      end_index = {4'd0, short_split[2:0]};
    end
  end

  assign fill_next  = (round_start && (end_fill != 4'd0)) ? end_fill - 4'd1 : end_fill;
  // A beat that ends in the round after the reader's at a round start
  // waits for the client's other beats in flight, as the context does.
  assign flight_set = round_start && (end_fill == 4'd2) && s1_in_flight;
  assign flight_new = flight_set ? 2'd3 : ((cx_flight == 2'd0) ? 2'd0 : cx_flight - 2'd1);

  // An underrun reported for a client that writes two rounds or more
  // ahead of the reader refers to the gap of an earlier restart, and is
  // not taken, so that the packet begun there is kept. A crossing beat that
  // ends past the window makes the client behind.
  assign behind_new = do_drop || s1_force || cross_late || (s1_underrun && (end_fill <= 4'd2))
                      || (round_start && (end_fill <= 4'd2) && !flight_set)
                      || (!round_start && (end_fill <= 4'd1) && (cx_flight <= 2'd1));

  logic [6:0] end_position;

  assign end_position = (crossed || do_jump) ? 7'd0 : cx_position + {3'd0, kept};

  always_ff @(posedge clk) begin
    lo_fill     <= fill_next;
    lo_index    <= end_index;
    lo_position <= end_position;
    lo_late     <= late_steps(end_position);
    lo_packet   <= packet_end && s1_enable;
    lo_behind   <= behind_new;
    lo_flight   <= flight_new;
  end

  // NEXT SHARE PIPELINE
  // Position in the order table after the loop, then the window of eight
  // positions from there, wrapped to the list head, and the window of the
  // eight positions after those.
  logic                x1_valid;
  logic                x1_any;
  logic [CLIENT_W-1:0] x1_client;
  logic [6:0]          x1_index;
  logic [6:0]          x1_n;
  logic [6:0]          x1_base;
  logic                x1_cal;

  always_ff @(posedge clk) begin
    if (reset) begin
      x1_valid <= 1'b0;
      x1_any   <= 1'b0;
    end else begin
      x1_valid <= s1_valid && (sw_seen == 3'd0) && (s1_n_cur >= 7'd8);
      x1_any   <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    x1_client <= s1_client;
    x1_index  <= end_index;
    x1_n      <= s1_n_cur;
    x1_base   <= s1_base_cur;
    x1_cal    <= cur_q;
  end

  // Order-table address of the write position.
  logic [6:0] x1_left;

  assign x1_left = x1_n - x1_index;

  logic                xa_valid;
  logic                xa_any;
  logic [CLIENT_W-1:0] xa_client;
  logic [6:0]          xa_start;
  logic [6:0]          xa_base;
  logic [3:0]          xa_keep;    // positions before the wrap, at most eight
  logic                xa_cal;
  logic [6:0]          xa_start2;  // the same eight positions on; a list of eight or more wraps at most once
  logic [3:0]          xa_keep2;

  logic [7:0] x1_on;
  logic [7:0] x1_on_wrapped;
  logic [6:0] x1_index2;
  logic [6:0] x1_left2;

  assign x1_on         = {1'b0, x1_index} + 8'd8;
  assign x1_on_wrapped = x1_on - {1'b0, x1_n};
  assign x1_index2     = x1_on_wrapped[7] ? x1_on[6:0] : x1_on_wrapped[6:0];
  assign x1_left2      = x1_n - x1_index2;

  always_ff @(posedge clk) begin
    xa_start2 <= x1_base + x1_index2;
    xa_keep2  <= (x1_left2 >= 7'd8) ? 4'd8 : x1_left2[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      xa_valid <= 1'b0;
      xa_any   <= 1'b0;
    end else begin
      xa_valid <= x1_valid && (x1_index < x1_n) && (sw_seen == 3'd0);
      xa_any   <= x1_any;
    end
  end

  always_ff @(posedge clk) begin
    xa_client <= x1_client;
    xa_start  <= x1_base + x1_index;
    xa_base   <= x1_base;
    xa_keep   <= (x1_left >= 7'd8) ? 4'd8 : x1_left[3:0];
    xa_cal    <= x1_cal;
  end

  // Order-table reads of both windows.

  logic [2:0] read_tail [LANES];
  logic [2:0] read_head [LANES];
  logic [LANES-1:0] read_use_tail;
  logic [LANES-1:0] read_use_head;
  logic [2:0] read_tail2 [LANES];
  logic [LANES-1:0] read_use_tail2;
  logic [LANES-1:0] read_use_head2;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic [3:0] row_tail;
      logic [3:0] row_head;
      logic [2:0] step_tail;
      logic [2:0] step_head;

      row_tail     = xa_start[6:3] + ((xa_start[2:0] > 3'(b)) ? 4'd1 : 4'd0);
      row_head     = xa_base[6:3] + ((xa_base[2:0] > 3'(b)) ? 4'd1 : 4'd0);
      step_tail    = 3'(b) - xa_start[2:0];
      step_head    = 3'(b) - xa_base[2:0];
      read_tail[b] = '0;
      read_head[b] = '0;
      for (int r = 0; r < NUM_SLOTS / LANES; r++) begin
        if (row_tail == 4'(r)) begin
          read_tail[b] = xa_cal ? list_order[(NUM_SLOTS + r*LANES + b)*SLOT_W +: 3] : list_order[(r*LANES + b)*SLOT_W +: 3];
        end
        if (row_head == 4'(r)) begin
          read_head[b] = xa_cal ? list_order[(NUM_SLOTS + r*LANES + b)*SLOT_W +: 3] : list_order[(r*LANES + b)*SLOT_W +: 3];
        end
      end
      read_use_tail[b] = ({1'b0, step_tail} < xa_keep);
      begin
        logic [3:0] row_tail2;
        logic [2:0] step_tail2;
        row_tail2     = xa_start2[6:3] + ((xa_start2[2:0] > 3'(b)) ? 4'd1 : 4'd0);
        step_tail2    = 3'(b) - xa_start2[2:0];
        read_tail2[b] = '0;
        for (int r = 0; r < NUM_SLOTS / LANES; r++) begin
          if (row_tail2 == 4'(r)) begin
            read_tail2[b] = xa_cal ? list_order[(NUM_SLOTS + r*LANES + b)*SLOT_W +: 3] : list_order[(r*LANES + b)*SLOT_W +: 3];
          end
        end
        read_use_tail2[b] = ({1'b0, step_tail2} < xa_keep2);
        read_use_head2[b] = ({1'b0, step_head} < (4'd8 - xa_keep2));
      end
      read_use_head[b] = ({1'b0, step_head} < (4'd8 - xa_keep));
    end
  end

  logic                x2_valid;
  logic                x2_any;
  logic [CLIENT_W-1:0] x2_client;
  logic [2:0]          x2_tail [LANES];
  logic [2:0]          x2_head [LANES];
  logic [LANES-1:0]    x2_use_tail;
  logic [LANES-1:0]    x2_use_head;
  logic [2:0]          x2_tail2 [LANES];
  logic [LANES-1:0]    x2_use_tail2;
  logic [LANES-1:0]    x2_use_head2;

  always_ff @(posedge clk) begin
    if (reset) begin
      x2_valid <= 1'b0;
      x2_any   <= 1'b0;
    end else begin
      x2_valid <= xa_valid && (sw_seen == 3'd0);
      x2_any   <= xa_any;
    end
  end

  always_ff @(posedge clk) begin
    x2_client   <= xa_client;
    x2_tail     <= read_tail;
    x2_head     <= read_head;
    x2_use_tail <= read_use_tail;
    x2_use_head <= read_use_head;
    x2_tail2     <= read_tail2;
    x2_use_tail2 <= read_use_tail2;
    x2_use_head2 <= read_use_head2;
  end

  // Blocks per bank. The head window covers a beat that skips or restarts
  // at the first slot of a later round.
  logic [3:0] bank_total [NUM_BANKS];
  logic [3:0] head_total [NUM_BANKS];
  logic [3:0] bank_total2 [NUM_BANKS];

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      bank_total[m] = '0;
      head_total[m] = '0;
      bank_total2[m] = '0;
      for (int b = 0; b < LANES; b++) begin
        bank_total[m] = bank_total[m] + {3'd0, x2_use_tail[b] && (x2_tail[b] == 3'(m))}
                                      + {3'd0, x2_use_head[b] && (x2_head[b] == 3'(m))};
        head_total[m] = head_total[m] + {3'd0, x2_head[b] == 3'(m)};
        bank_total2[m] = bank_total2[m] + {3'd0, x2_use_tail2[b] && (x2_tail2[b] == 3'(m))}
                                        + {3'd0, x2_use_head2[b] && (x2_head[b] == 3'(m))};
      end
    end
  end

  logic                x3_valid;
  logic [CLIENT_W-1:0] x3_client;
  logic [3:0]          x3_most [NUM_BANKS];
  logic [3:0]          x3_most2 [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (reset) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= x2_valid && (sw_seen == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    x3_client <= x2_client;
    for (int m = 0; m < NUM_BANKS; m++) begin
      x3_most[m] <= (head_total[m] > bank_total[m]) ? head_total[m] : bank_total[m];
      x3_most2[m] <= (head_total[m] > bank_total2[m]) ? head_total[m] : bank_total2[m];
    end
  end

  // Share of each bank.
  logic [NUM_BANKS*SHARE_W-1:0] total_share;

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_total_share
    assign total_share[m*SHARE_W +: SHARE_W]       = share_code(x3_most[m]);
    assign after_total_share[m*SHARE_W +: SHARE_W] = share_code(x3_most2[m]);
  end

  // CHAINED BEATS
  // A client granted about every five cycles always has a grant in flight
  // when the pass of its last beat ends, so without more its grants would
  // be checked and reserved at the share of its calendar. A beat of eight
  // blocks that goes on from the write position, with nothing deleted,
  // dropped, skipped or restarted and no switch near, ends eight positions
  // on. If the pass of the client's beat before it has ended and no other
  // beat of the client is between, the share after from that pass is the
  // share of its next beat. It is taken as the next share in the cycle
  // after the loop, four cycles before the beat's own pass ends, for the
  // early correction of a next beat already granted and, with none in
  // flight, for the view. When that pass is in its last stage in the loop's
  // cycle, its share after is taken directly. The beat's own pass later
  // writes the same share. The view takes it one or two cycles earlier,
  // from the beat on the client bus or in the input register, below.
  // The test is taken from the loop's inputs, not from its decisions, so
  // that it stays off the loop's path: a client that is not behind and not
  // near its low watermark inside a packet, at or above its skip fill and
  // below its deletion fill, with no switch pending, neither drops,
  // restarts, skips, deletes nor crosses, and writes its whole beat from
  // its position in the present list.
  logic chain_full;

  assign chain_full = s1_valid && (s1_count == 4'd8) && !sw_valid_q && (s1_n_cur >= 7'd8)
                      && !cx_behind && !(cx_packet && close_fill)
                      && (cx_packet || (cx_fill >= skip_fill)) && (cx_fill < delete_fill);

  always_ff @(posedge clk) begin
    if (!reset && chain_full) begin
      assert (!do_drop && !do_restart && !do_delete && !do_jump && !crossed && !start_new && (kept == 4'd8)
              && (end_index == ((({1'b0, cx_index} + 8'd8) >= {1'b0, s1_n_cur})
                                ? 7'(cx_index + 7'd8 - s1_n_cur) : 7'(cx_index + 7'd8))));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sw_seen <= '0;
    end else begin
      sw_seen <= {sw_seen[1:0], sw_valid || sw_valid_q || !lists_ok_q || cal_a_write || cal_b_write};
    end
  end

  for (genvar c = 0; c < NC; c++) begin : g_next
    logic write_hit;
    logic later;
    logic stale;

    assign write_hit = x3_valid && (x3_client == CLIENT_W'(c));
    // A later beat of the client is still before this stage.
    assign later     = (beat_valid && (beat_client == CLIENT_W'(c)))
                       || (s1_valid && (s1_client == CLIENT_W'(c)))
                       || (x1_any && (x1_client == CLIENT_W'(c)))
                       || (xa_any && (xa_client == CLIENT_W'(c)))
                       || (x2_any && (x2_client == CLIENT_W'(c)));
    assign stale     = !cfg_client_enable[c] || sw_valid || cal_a_write || cal_b_write || (sw_seen != 3'd0);

    logic in_loop;
    logic passed;   // a beat of the client is past the loop and before the last stage

    assign in_loop   = s1_valid && (s1_client == CLIENT_W'(c));
    assign passed    = (x1_any && (x1_client == CLIENT_W'(c)))
                       || (xa_any && (xa_client == CLIENT_W'(c)))
                       || (x2_any && (x2_client == CLIENT_W'(c)));
    assign chain_hit[c] = chain_full && in_loop && after_valid[c] && !stale;

    always_ff @(posedge clk) begin
      if (reset) begin
        next_valid[c] <= 1'b0;
      end else if (chain_now[c]) begin
        next_valid[c] <= !(beat_valid && (beat_client == CLIENT_W'(c)));
      end else if (write_hit) begin
        next_valid[c] <= !later && !stale;
      end else if (chain_hit[c]) begin
        next_valid[c] <= !(beat_valid && (beat_client == CLIENT_W'(c)));
      end else if (stale || (beat_valid && (beat_client == CLIENT_W'(c)))) begin
        next_valid[c] <= 1'b0;
      end
    end

    // The share after holds from the end of a pass with no later beat of
    // the client past the loop, until the next beat of the client is in the
    // loop.
    always_ff @(posedge clk) begin
      if (reset) begin
        after_valid[c] <= 1'b0;
      end else if (write_hit) begin
        after_valid[c] <= !in_loop && !passed && !stale;
      end else if (stale || in_loop) begin
        after_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (chain_now[c]) begin
        next_share[c]  <= after_total_share;
      end else if (write_hit) begin
        next_share[c]  <= total_share;
        after_share[c] <= after_total_share;
      end else if (chain_hit[c]) begin
        next_share[c]  <= after_share[c];
      end
    end

    assign chain_now[c]      = chain_full && in_loop && write_hit && !passed && !stale;
    assign chain_now_view[c] = chain_now[c] && !ready_q[c] && !ready_last[c] && !grant_due[c] && !grant_now[c];
    assign chain_view[c] = chain_hit[c] && !ready_q[c] && !ready_last[c] && !grant_due[c] && !grant_now[c];

    // A beat of eight blocks whose client, with one round start at most
    // before the loop, can neither drop, restart, skip, delete nor cross
    // there is chained in the loop. Its share after then serves the view
    // from the cycle in which it is on the client bus, while no other beat
    // of the client is between. On the bus it is permitted by the ready
    // of the cycle before (ready_last).
    logic early_ok;
    logic own_beat;
    logic chain_early_q;
    logic chain_bus_q;
    logic chain_bus_qq;

    assign own_beat = beat_valid && (beat_client == CLIENT_W'(c));
    assign early_ok = after_valid[c] && !in_loop && !stale && !sw_valid_q && !behind_q[c] && (fill_q[c] >= 4'd3)
                      && (packet_q[c] || (fill_q[c] >= low_up[c])) && (fill_q[c] < high_cfg[c])
                      && ((cur_q ? count_b[c] : count_a[c]) >= 7'd8);
    assign chain_early[c]      = early_ok && own_beat && (beat_count == 4'd8);
    assign chain_early_view[c] = chain_early[c] && !ready_q[c] && !ready_last[c] && !grant_now[c];
    assign chain_bus[c]        = early_ok && !own_beat && !grant_due[c] && ready_last[c] && bus_valid
                                 && (bus_client == CLIENT_W'(c)) && (bus_count == 4'd8);
    assign chain_bus_view[c]   = chain_bus[c] && !ready_q[c] && !grant_now[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        chain_early_q <= 1'b0;
        chain_bus_q   <= 1'b0;
        chain_bus_qq  <= 1'b0;
      end else begin
        chain_early_q <= chain_early[c];
        chain_bus_q   <= chain_bus[c];
        chain_bus_qq  <= chain_bus_q && !stale;
      end
      if (!reset && (chain_early_q || chain_bus_qq) && !stale) begin
        assert (chain_hit[c]);
      end
    end

    assign exact_ok[c] = next_valid[c] && cfg_client_enable[c]
                         && !ready_q[c] && !ready_last[c] && !grant_due[c]
                         && (sw_seen == 3'd0) && !sw_valid;
  end

  // BOUND OF THE BEAT DUE IN THE INPUT REGISTER
  // Chosen by the grant two cycles old, whose beat is sampled at the next
  // edge. No other beat of the client may be between, so the one in the
  // input register now must not be its own.
  logic [NC-1:0]        due_ok;
  logic                 due_valid;
  logic [NUM_BANKS*SHARE_W-1:0] due_share;

  for (genvar c = 0; c < NC; c++) begin : g_due
    assign due_ok[c] = next_valid[c] && cfg_client_enable[c] && !(beat_valid && (beat_client == CLIENT_W'(c)));
  end

  always_comb begin
    due_valid  = |(ready_last & due_ok) && (sw_seen == 3'd0) && !sw_valid;
    due_share  = '0;
    for (int c = 0; c < NC; c++) begin
      due_share = due_share | (next_share[c] & {NUM_BANKS*SHARE_W{ready_last[c]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      if (reset || !due_valid) begin
        beat_bound[m*4 +: 4] <= 4'd8;
      end else begin
        beat_bound[m*4 +: 4] <= share_blocks(due_share[m*SHARE_W +: SHARE_W]);
      end
    end
  end

  // CONTEXT REGISTERS
  for (genvar c = 0; c < NC; c++) begin : g_context
    logic loop_hit;

    assign loop_hit = s1_valid && (s1_client == CLIENT_W'(c));

    assign write_packet[c] = packet_q[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_q[c]    <= '0;
        index_q[c]   <= '0;
        packet_q[c]  <= 1'b0;
        behind_q[c]  <= 1'b1;
        flight_q[c]  <= '0;
      end else if (loop_hit) begin
        flight_q[c]  <= flight_new;
        fill_q[c]    <= fill_next;
        index_q[c]   <= end_index;
        packet_q[c]  <= packet_end && cfg_client_enable[c];
        behind_q[c]  <= behind_new;
      end else begin
        fill_q[c]    <= fill_hold[c];
        index_q[c]   <= index_hold[c];
        packet_q[c]  <= packet_hold[c];
        behind_q[c]  <= behind_hold[c];
        flight_q[c]  <= flight_hold[c];
      end
    end

    assign client_behind[c] = behind_q[c] && cfg_client_enable[c];
  end

  // ROOM STAGES
  // The own room is worked out one cycle after the loop, off its path, and
  // taken into the counter one cycle later. A jump sets it to the blocks of
  // rounds LOW_WM to 11 of the jump, counted with the shorter list while a
  // switch is near. Any other beat sets it to the blocks from its end
  // position to round 11, each round counted with the list that it uses, so
  // that a restart at the client's own position or a list that shrinks at a
  // switch leaves no room beyond the window.
  logic [3:0]  jump_rounds;
  logic [10:0] jump_room;
  logic [10:0] jump_room_now;

  assign jump_rounds   = 4'd12 - jump_fill;
  assign jump_room     = ({7'd0, jump_rounds[0]} * {4'd0, s1_n_min})
                         + ({7'd0, jump_rounds[1]} * {3'd0, s1_n_min, 1'b0})
                         + ({7'd0, jump_rounds[2]} * {2'd0, s1_n_min, 2'b0})
                         + ({7'd0, jump_rounds[3]} * {1'd0, s1_n_min, 3'b0});
  assign jump_room_now = jump_room + (round_start ? {4'd0, s1_n_last} : 11'd0);

  logic                s2_valid;
  logic [CLIENT_W-1:0] s2_client;
  logic                s2_jump;
  logic [3:0]          s2_kept;
  logic [10:0]         s2_jump_room;
  logic [3:0]          s2_end_fill;
  logic [6:0]          s2_end_index;
  logic [6:0]          s2_n_cur;
  logic [6:0]          s2_n_sw;
  logic [3:0]          s2_split;      // first round of the new list, 12 without a switch
  logic [6:0]          s2_n_added;    // list length of the round that a round start adds

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_client    <= s1_client;
    s2_jump      <= do_jump;
    s2_kept      <= kept;
    s2_jump_room <= jump_room_now;
    s2_end_fill  <= end_fill;
    s2_end_index <= end_index;
    s2_n_cur     <= s1_n_cur;
    s2_n_sw      <= s1_n_sw;
    s2_split     <= (sw_valid_q && (sw_offset_q < ROUND_W'(12))) ? sw_offset_q[3:0] : 4'd12;
    s2_n_added   <= round_start ? s1_n_last : 7'd0;
  end

  // Room from the end position of the beat.
  logic [3:0]  rounds_cur;
  logic [3:0]  rounds_sw;
  logic [11:0] end_room;

  assign rounds_cur = (s2_split > s2_end_fill) ? s2_split - s2_end_fill : 4'd0;
  assign rounds_sw  = (s2_end_fill >= 4'd12) ? 4'd0 : ((s2_split > s2_end_fill) ? 4'd12 - s2_split : 4'd12 - s2_end_fill);
  assign end_room   = ({8'd0, rounds_cur} * {5'd0, s2_n_cur}) + ({8'd0, rounds_sw} * {5'd0, s2_n_sw})
                      + {5'd0, s2_n_added} - {5'd0, s2_end_index};

  logic        room_short;
  logic [10:0] room_base;
  logic [9:0]  room_left;

  assign room_short = s2_jump ? (s2_jump_room < {7'd0, s2_kept}) : end_room[11];
  assign room_base  = s2_jump ? s2_jump_room - {7'd0, s2_kept} : end_room[10:0];
  assign room_left  = room_short ? 10'd0 : (room_base[10] ? 10'h3FF : room_base[9:0]);

  logic [6:0]  s2_n_last;
  logic [10:0] room_ahead;

  always_comb begin
    s2_n_last = '0;
    for (int c = 0; c < NC; c++) begin
      if (s2_client == CLIENT_W'(c)) begin
        s2_n_last = n_last[c];
      end
    end
  end

  assign room_ahead = {1'b0, room_left} + (round_start ? {4'd0, s2_n_last} : 11'd0);

  logic                s3_valid;
  logic [CLIENT_W-1:0] s3_client;
  logic                s3_jump;
  logic [9:0]          s3_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_client <= s2_client;
    s3_jump   <= s2_jump;
    s3_room   <= room_ahead[10] ? 10'h3FF : room_ahead[9:0];
  end

  // A client that does not write keeps its room at most the blocks of
  // twelve rounds of its longer list, since the reader passes its own
  // rounds as the window moves on.
  for (genvar c = 0; c < NC; c++) begin : g_room
    logic        room_hit;
    logic [9:0]  room_now;
    logic [10:0] room_sum;
    logic [6:0]  n_cur;
    logic [6:0]  n_wide;
    logic [10:0] window;

    assign room_hit = s3_valid && (s3_client == CLIENT_W'(c));
    assign room_now = room_hit ? s3_room : room_q[c];
    assign room_sum = {1'b0, room_now} + (round_start ? {4'd0, n_last[c]} : 11'd0);
    assign n_cur    = cur_q ? count_b[c] : count_a[c];
    assign n_wide   = (n_last[c] > n_cur) ? n_last[c] : n_cur;
    assign window   = {1'b0, n_wide, 3'd0} + {2'd0, n_wide, 2'd0};

    always_ff @(posedge clk) begin
      if (reset) begin
        room_q[c] <= '0;
      end else begin
        room_q[c] <= (room_sum > window) ? window[9:0] : room_sum[9:0];
      end
    end
  end

  // BEAT TO PLACE
  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid      <= 1'b0;
      cnt_idle_deleted <= '0;
      cnt_dropped      <= '0;
    end else begin
      place_valid      <= s1_valid && (kept != 4'd0);
      cnt_idle_deleted <= s1_valid ? deleted : 4'd0;
      cnt_dropped      <= s1_valid ? dropped : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    place_keep      <= keep;
    place_data      <= ~s1_data_n;
    place_index     <= start_index;
    place_round     <= do_jump ? jump_round : fill_round;
    place_sw_round  <= sw_round_q;
    place_crossing  <= sw_valid_q && !start_new;
    place_rounds_before <= (rounds_before > ROUND_W'(8)) ? 4'd8 : rounds_before[3:0];
    place_first_cal  <= start_new ? sw_cal_q : cur_q;
    place_sw_cal    <= sw_cal_q;
    place_n_first    <= n_here;
    place_n_sw      <= s1_n_sw;
    place_base_first <= start_new ? s1_base_sw : s1_base_cur;
    place_base_sw   <= s1_base_sw;
  end

  // ELIGIBILITY FOR A GRANT
  // Every beat granted and not yet in the own room counter must fit. A
  // client that is behind and far below its jump round restarts with a
  // jump, whose room holds as many beats as the client has slots up to six.
  //
  // Eligibility is registered, for the next cycle, so that the grant
  // decision starts from flops. It is worked out for both outcomes of this
  // cycle's grant and chosen by it. Beats in flight move one stage on at
  // the edge, and the beats in both room stages leave together with at
  // most eight blocks of room each, so the room check is made against the
  // room less those beats. A jump or a skip sets the room anew, and the
  // counter holds the room from before it until the beat has left the last
  // room stage. The beats granted after the jump are checked as follows.
  // - Writer loop: the jump beat still counts among the beats in flight,
  //   which the cap of beats a jump has room for bounds.
  // - First room stage: they must fit the room that the last stage will
  //   hold, as well as the counter.
  // - Last room stage: the room after the edge is that stage's own.
  // The counter's check stays in the first stage because releasing a client
  // that restarts from behind (counter at 0) a cycle earlier moves the
  // grant order, to which one-slot clients at their calendar rate are
  // sensitive (design review R21).
  logic [11:0] jump_left;
  logic [11:0] jump_ahead;   // room_ahead of a jump, off the path through end_room
  logic [8:0]  ahead_fits;   // ahead_fits[k]: the room after a jump in the first stage takes k beats
  logic [8:0]  jump_fits;    // the same for a jump in the last stage

  assign jump_left  = {1'b0, s2_jump_room} - {8'd0, s2_kept};
  assign jump_ahead = (jump_left[11] ? 12'd0 : jump_left) + (round_start ? {5'd0, s2_n_last} : 12'd0);

  assign ahead_fits[0] = 1'b1;
  assign jump_fits[0]  = 1'b1;

  for (genvar k = 1; k < 9; k++) begin : g_jump_fits
    assign ahead_fits[k] = (jump_ahead >= 12'(8 * k));
    assign jump_fits[k]  = (s3_room >= 10'(8 * k));
  end

  for (genvar c = 0; c < NC; c++) begin : g_ready
    logic       loop_hit;
    logic       room_hit;
    logic       taken_hit;
    logic [2:0] staying;     // beats in flight that stay in flight across the edge
    logic [2:0] beats;
    logic [2:0] beats_more;
    logic [3:0] need;
    logic [3:0] need_more;
    logic       shortcut;
    logic       settled;
    logic       stay;
    logic       stay_more;

    assign loop_hit   = s1_valid && (s1_client == CLIENT_W'(c));
    assign room_hit   = s2_valid && (s2_client == CLIENT_W'(c));
    assign taken_hit  = s3_valid && (s3_client == CLIENT_W'(c));
    assign staying    = {2'd0, ready_q[c]} + {2'd0, ready_last[c]} + {2'd0, grant_due[c]} + {2'd0, loop_hit};
    assign beats      = staying + 3'd1;
    assign beats_more = staying + 3'd2;
    assign need       = {1'b0, beats} + {3'd0, room_hit} + {3'd0, taken_hit};
    assign need_more  = {1'b0, beats_more} + {3'd0, room_hit} + {3'd0, taken_hit};
    assign shortcut   = behind_q[c] && (fill_q[c] < 4'd3);

    logic jumping;
    logic jumped;
    logic counted_ok;
    logic counted_ok_more;
    logic room_ok;
    logic room_ok_more;

    assign jumping         = room_hit && s2_jump;
    assign jumped          = taken_hit && s3_jump;
    assign counted_ok      = jumped ? jump_fits[need - 4'd1] : (room_q[c][9:3] >= {3'd0, need});
    assign counted_ok_more = jumped ? jump_fits[need_more - 4'd1] : (room_q[c][9:3] >= {3'd0, need_more});
    assign room_ok         = counted_ok && (!jumping || ahead_fits[beats]);
    assign room_ok_more    = counted_ok_more && (!jumping || ahead_fits[beats_more]);

    assign settled   = cfg_client_enable[c] && lists_ok_q && view_some[c] && !force_behind[c];
    assign stay      = settled && (shortcut || room_ok)
                       && (beats <= view_cap[c]) && (!view_one[c] || (staying == 3'd0));
    assign stay_more = settled && (shortcut || room_ok_more)
                       && (beats_more <= view_cap[c]) && !view_one[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        eligible[c] <= 1'b0;
        urgent[c]   <= 1'b0;
        low_fill[c] <= 1'b0;
      end else begin
        eligible[c] <= grant_now[c] ? stay_more : stay;
        urgent[c]   <= !behind_q[c] && (fill_q[c] <= 4'd3);
        low_fill[c] <= !behind_q[c] && (fill_q[c] <= 4'd2);
      end
    end
  end

endmodule
