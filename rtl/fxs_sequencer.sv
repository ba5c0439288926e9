// Slot sequencer: places each request in the stream and selects the calendar of each round.
module fxs_sequencer
  import fxs_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic [3:0]         pcs_req,

  input  logic               cfg_phy_mode,
  input  logic [9:0]         cfg_cal_repeat,
  input  logic [17:0]        cfg_pad_interval,
  input  logic               switch_req,

  // READER POSITION AND CALENDAR SELECTION
  output logic [ROUND_W-1:0] rd_round,
  output logic               round_start,
  output logic               cur_cal,
  output logic               sw_valid,
  output logic [ROUND_W-1:0] sw_round,
  output logic               sw_cal,
  output logic               switch_pending,

  // REQUEST PLAN, ONE CYCLE AFTER THE LOOP
  output logic [3:0]         plan_count,
  output logic [6:0]         plan_pos,        // stream position inside the segment
  output logic [6:0]         plan_remain,     // positions left in the segment
  output logic [7:0]         plan_base,       // slot of the first position, signed
  output logic [2:0]         plan_group,      // group size of the segment
  output logic [2:0]         plan_oh,         // overhead blocks of the segment
  output logic [2:0]         plan_group_next, // the same for the following segment
  output logic [2:0]         plan_oh_next,
  output logic [ROUND_W-1:0] plan_round,
  output logic [ROUND_W-1:0] plan_round_next,
  output logic               plan_cal,
  output logic               plan_cal_next
);

  // A segment is one boundary group (overhead and pad blocks, possibly none)
  // followed by the NS slot blocks of one round. The loop keeps only the
  // position inside the segment. The group of the following segment is
  // decided a few cycles ahead by the side logic below, since a segment
  // lasts at least five cycles. A PHY_MODE change reaches the loop at a wrap,
  // with the decision of the following segment, or before the segment's
  // first request, so that no overhead group is cut between two group sizes.
  // The remain left from the old length after such a change is harmless,
  // since a segment is longer than any request.

  localparam int SWITCH_MARGIN = 13;

  // CONFIGURATION REGISTERS
  logic        mode;
  logic [9:0]  repeat_count;     // CAL_REPEAT, 0 taken as 1
  logic [17:0] pad_interval;     // PAD_INTERVAL, at least 128
  logic [2:0]  instances;
  logic [3:0]  repeat_settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode         <= 1'b0;
      repeat_count <= CAL_REPEAT_STD;
      pad_interval <= PAD_INTERVAL_STD;
    end else begin
      mode <= cfg_phy_mode;
      if (cfg_cal_repeat == 10'd0)
        repeat_count <= 10'd1;
      else
        repeat_count <= cfg_cal_repeat;
      if (cfg_pad_interval < 18'd128)
        pad_interval <= 18'd128;
      else
        pad_interval <= cfg_pad_interval;
    end
  end

  assign instances = mode ? 3'd2 : 3'd4;

  // The switch frame is chosen from values that follow the repetition
  // count through a pipeline, so a new count holds off a switch until the
  // pipeline has settled.
  logic [9:0] repeat_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      repeat_seen   <= CAL_REPEAT_STD;
      repeat_settle <= '0;
    end else begin
      repeat_seen <= repeat_count;
      if (repeat_seen != repeat_count)
        repeat_settle <= '0;
      else if (repeat_settle != 4'd15)
        repeat_settle <= repeat_settle + 4'd1;
    end
  end

  // REQUEST REGISTER
  logic [3:0] req_count;

  always_ff @(posedge clk) begin
    if (reset)
      req_count <= '0;
    else if (pcs_req[3])
      req_count <= 4'd8;
    else
      req_count <= pcs_req;
  end

  // LOOP STATE
  logic [6:0]         pos;            // positions of the segment already requested
  logic [6:0]         remain;         // positions left in the segment
  logic               seg_oh;
  logic               seg_pad;
  logic               seg_mode;       // PHY mode of the segment
  logic               sw_enter;       // the next wrap enters round R
  logic [ROUND_W-1:0] round_inc;

  // NEXT SEGMENT, FROM THE SIDE LOGIC
  logic               next_oh;
  logic               next_pad;
  logic               next_mode;
  logic [6:0]         next_length;

  // LOOP
  // The wrap is a short comparison of the request with the positions left,
  // so that the wide register updates are selected early. The new values
  // are formed beside it.
  logic       wrap;
  logic [3:0] over;         // positions of the request in the next segment
  logic [6:0] pos_sum;

  assign wrap    = remain[6:4] == 3'd0 && {1'b0, remain[3:0]} <= {1'b0, req_count};
  assign over    = req_count - remain[3:0];
  assign pos_sum = pos + {3'b0, req_count};

  // SEGMENT LENGTHS
  function automatic logic [6:0] segment_length(logic phy_200g, logic with_oh, logic with_pad);
    case ({phy_200g, with_oh, with_pad})
      3'b000:  return 7'd80;
      3'b001:  return 7'd82;
      3'b010:  return 7'd84;
      3'b011:  return 7'd86;
      3'b100:  return 7'd40;
      3'b101:  return 7'd42;
      3'b110:  return 7'd42;
      default: return 7'd44;
    endcase
  endfunction

  logic [6:0] cur_length;

  assign cur_length = segment_length(seg_mode, seg_oh, seg_pad);

  always_ff @(posedge clk) begin
    if (reset) begin
      pos      <= '0;
      remain   <= 7'd84;
      seg_oh   <= 1'b1;
      seg_pad  <= 1'b0;
      seg_mode <= 1'b0;
      rd_round <= '0;
    end else if (wrap) begin
      pos      <= {3'b0, over};
      remain   <= next_length - {3'b0, over};
      seg_oh   <= next_oh;
      seg_pad  <= next_pad;
      seg_mode <= next_mode;
      rd_round <= round_inc;
    end else begin
      pos      <= pos_sum;
      remain   <= cur_length - pos_sum;
      if (pos == 7'd0 && req_count == 4'd0)
        seg_mode <= mode;
    end
  end

  assign round_inc = (rd_round == ROUND_W'(ROUND_MOD - 1)) ? '0 : rd_round + 1'b1;

  always_ff @(posedge clk) begin
    if (reset)
      round_start <= 1'b0;
    else
      round_start <= wrap;
  end

  // SEGMENT CHECKS
  // A wrap leaves at least 32 positions in the new segment. The side logic
  // below relies on those four cycles to settle the group of the segment
  // after it, so its overhead decision must be final at every wrap.
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (req_count != 4'd0)
        assert (remain != 7'd0);
      if (wrap) begin
        assert (next_oh == oh_due);
        assert (oh_due == (oh_distance == 10'd1));
      end
    end
  end

  // REQUEST PLAN
  // Sizes and offsets are formed here from the loop state, beside the loop,
  // so that the decode stage starts from them.
  logic [2:0] oh_size;
  logic [2:0] oh_size_next;
  logic [2:0] group_size;
  logic [2:0] group_size_next;

  assign oh_size         = !seg_oh ? 3'd0 : seg_mode ? 3'd2 : 3'd4;
  assign oh_size_next    = !next_oh ? 3'd0 : next_mode ? 3'd2 : 3'd4;
  assign group_size      = oh_size + (seg_pad ? 3'd2 : 3'd0);
  assign group_size_next = oh_size_next + (next_pad ? 3'd2 : 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_count      <= '0;
      plan_pos        <= '0;
      plan_remain     <= 7'd84;
      plan_base       <= 8'd252;
      plan_group      <= 3'd4;
      plan_oh         <= 3'd4;
      plan_group_next <= 3'd0;
      plan_oh_next    <= 3'd0;
      plan_round      <= '0;
      plan_round_next <= ROUND_W'(1);
      plan_cal        <= 1'b0;
      plan_cal_next   <= 1'b0;
    end else begin
      plan_count      <= req_count;
      plan_pos        <= pos;
      plan_remain     <= remain;
      plan_base       <= {1'b0, pos} - {5'b0, group_size};
      plan_group      <= group_size;
      plan_oh         <= oh_size;
      plan_group_next <= group_size_next;
      plan_oh_next    <= oh_size_next;
      plan_round      <= rd_round;
      plan_round_next <= round_inc;
      plan_cal        <= cur_cal;
      plan_cal_next   <= sw_enter ? sw_cal : cur_cal;
    end
  end

  // GROUP START
  // The first overhead block of a segment has been requested. The distance
  // to the next overhead group is taken from the repetition count at this
  // point, and the block counter moves on.
  logic group_start;

  assign group_start = (plan_pos == 7'd0 && plan_count != 4'd0 && plan_oh != 3'd0)
                     | (round_start && pos != 7'd0 && seg_oh);

  // SIDE STATE, ONE VALUE PER SEGMENT
  // The pad count moves in the cycle after a wrap, off the loop. The
  // overhead distance moves with the round, since the switch frame is
  // computed from both in one cycle.
  logic [18:0] pad_count;        // pad count before the segment's group
  logic [9:0]  oh_distance;      // rounds to the next overhead group
  logic [2:0]  next_block;       // block index b of the next overhead group
  logic [18:0] pad_count_next;   // pad count before the next segment's group
  logic        oh_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      pad_count   <= '0;
      oh_distance <= '0;
      next_block  <= '0;
    end else begin
      if (round_start)
        pad_count <= pad_count_next;
      if (group_start)
        oh_distance <= repeat_count;
      else if (wrap && oh_distance != 10'd0)
        oh_distance <= oh_distance - 10'd1;
      if (group_start)
        next_block <= next_block + 3'd1;
    end
  end

  // NEXT SEGMENT, FIRST STAGE
  // The step of the pad count over the segment's blocks. With PAD_INTERVAL
  // at least 128 the count stays below 2 x PAD_INTERVAL.
  logic [19:0] pad_step;

  always_ff @(posedge clk) begin
    if (reset)
      pad_step <= '0;
    else
      pad_step <= 20'(segment_length(seg_mode, seg_oh, 1'b0));
  end

  // NEXT SEGMENT, SECOND STAGE
  // A pad pair lowers the count by the interval that decided it, so that a
  // PAD_INTERVAL written after the decision cannot move the pairs that follow.
  // next_taken can change in the wrap cycle itself, so the value that went
  // with seg_pad is held one cycle longer.
  logic [17:0] pad_taken;         // interval taken by the segment's pair, 0 without one
  logic [17:0] taken_held;        // next_taken of the cycle before
  logic [17:0] next_taken;
  logic [19:0] pad_left;

  assign pad_left = {1'b0, pad_count} + pad_step - {2'b0, pad_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      oh_due         <= 1'b0;
      pad_count_next <= '0;
      pad_taken      <= '0;
      taken_held     <= '0;
    end else begin
      oh_due         <= oh_distance == 10'd1;
      pad_count_next <= pad_left[18:0];
      taken_held     <= next_taken;
      if (round_start)
        pad_taken <= taken_held;
    end
  end

  // NEXT SEGMENT, THIRD STAGE
  // The compare and next_taken read the same pad_interval, so a write in
  // the cycle of a decision acts on it whole or not at all. The mode goes
  // along with the length that it gave.
  logic        pad_due;
  logic [17:0] pad_interval_oh;   // PAD_INTERVAL less the overhead group
  logic [6:0]  due_length;

  assign pad_interval_oh = pad_interval - 18'(instances);
  assign pad_due         = oh_due ? {1'b0, pad_count_next} >= {2'b0, pad_interval_oh} : {1'b0, pad_count_next} >= {2'b0, pad_interval};
  assign due_length      = segment_length(mode, oh_due, pad_due);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_oh     <= 1'b0;
      next_pad    <= 1'b0;
      next_mode   <= 1'b0;
      next_taken  <= '0;
      next_length <= 7'd80;
    end else begin
      next_oh     <= oh_due;
      next_pad    <= pad_due;
      next_mode   <= mode;
      next_taken  <= pad_due ? pad_interval : '0;
      next_length <= due_length;
    end
  end

  // SWITCH FRAME
  // Candidate distances from the current round to the next three frame
  // starts. The first is the next overhead group plus the groups left to
  // block 0; frames repeat every 8 x CAL_REPEAT rounds.
  logic [12:0]        block_rounds;
  logic [2:0]         blocks_left;
  logic [9:0]         frame_gap;
  logic [12:0]        frame_blocks;
  logic [ROUND_W-1:0] frame_base;
  logic [14:0]        start_near;
  logic [14:0]        start_mid;
  logic [14:0]        start_far;
  logic [ROUND_W-1:0] start_base;
  logic [14:0]        target_now;     // distance to R from this round
  logic [14:0]        target_after;   // distance to R from the next round
  logic [ROUND_W-1:0] target_base;

  // Three times the repetition count is kept in a register, so that the
  // rounds to block 0 need one addition.
  logic [11:0] repeat_three;
  logic [11:0] low_rounds;

  always_ff @(posedge clk) begin
    repeat_three <= {2'b0, repeat_count} + {1'b0, repeat_count, 1'b0};
  end

  assign blocks_left = 3'd0 - next_block;

  always_comb begin
    case (blocks_left[1:0])
      2'd0:    low_rounds = '0;
      2'd1:    low_rounds = {2'b0, repeat_count};
      2'd2:    low_rounds = {1'b0, repeat_count, 1'b0};
      default: low_rounds = repeat_three;
    endcase
  end

  assign block_rounds = {1'b0, low_rounds} + (blocks_left[2] ? {1'b0, repeat_count, 2'b0} : 13'd0);

  always_ff @(posedge clk) begin
    frame_gap    <= oh_distance;
    frame_blocks <= block_rounds;
    frame_base   <= rd_round;
  end

  logic [14:0] frame_repeat;

  assign frame_repeat = {2'b0, repeat_count, 3'b0};

  logic [14:0]        frame_start;
  logic [ROUND_W-1:0] frame_start_base;

  always_ff @(posedge clk) begin
    frame_start      <= {5'b0, frame_gap} + {2'b0, frame_blocks};
    frame_start_base <= frame_base;
  end

  always_ff @(posedge clk) begin
    start_near <= frame_start;
    start_mid  <= frame_start + frame_repeat;
    start_far  <= frame_start + {frame_repeat[13:0], 1'b0};
    start_base <= frame_start_base;
  end

  logic [14:0] pick_now;
  logic [14:0] pick_after;

  always_comb begin
    if (start_near >= 15'(SWITCH_MARGIN))
      pick_now = start_near;
    else if (start_mid >= 15'(SWITCH_MARGIN))
      pick_now = start_mid;
    else
      pick_now = start_far;
    if (start_near >= 15'(SWITCH_MARGIN + 1))
      pick_after = start_near;
    else if (start_mid >= 15'(SWITCH_MARGIN + 1))
      pick_after = start_mid;
    else
      pick_after = start_far;
  end

  always_ff @(posedge clk) begin
    target_now   <= pick_now;
    target_after <= pick_after - 15'd1;
    target_base  <= start_base;
  end

  // SWITCH SCHEDULE
  // A request is taken in a cycle whose targets were computed from the
  // current round, that is with no wrap since their inputs were sampled.
  // R is held as a count of rounds (switch_left) and announced to the
  // writers exactly 13 rounds ahead, because rounds are counted modulo 48.
  // The count moves one cycle after each wrap, to keep it off the loop, so
  // a wrap in the cycle of the take selects the later target a cycle on.
  logic               req_pending;
  logic               scheduled;
  logic [14:0]        switch_left;
  logic [14:0]        switch_left_next;
  logic [14:0]        taken_after;
  logic               taken;
  logic               in_switch_round;
  logic               take;
  logic               announce;
  logic [ROUND_W-1:0] round_plus13;
  logic [ROUND_W-1:0] round_plus14;
  logic               left_at14;
  logic               left_at1;

  assign take = req_pending
              && !scheduled
              && !in_switch_round
              && target_base == rd_round
              && repeat_settle == 4'd15;

  always_comb begin
    if (take)
      switch_left_next = target_now;
    else if (taken && round_start)
      switch_left_next = taken_after;
    else if (scheduled && round_start)
      switch_left_next = switch_left - 15'd1;
    else
      switch_left_next = switch_left;
  end

  // The flags of the next count are compared on each source beforehand.
  logic at14_next;
  logic at1_next;

  always_comb begin
    if (take) begin
      at14_next = target_now == 15'(SWITCH_MARGIN + 1);
      at1_next  = 1'b0;
    end else if (taken && round_start) begin
      at14_next = taken_after == 15'(SWITCH_MARGIN + 1);
      at1_next  = 1'b0;
    end else if (scheduled && round_start) begin
      at14_next = switch_left == 15'(SWITCH_MARGIN + 2);
      at1_next  = switch_left == 15'd2;
    end else begin
      at14_next = left_at14;
      at1_next  = left_at1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_left <= '0;
      taken       <= 1'b0;
      left_at14   <= 1'b0;
      left_at1    <= 1'b0;
    end else begin
      switch_left <= switch_left_next;
      taken       <= take;
      left_at14   <= at14_next;
      left_at1    <= at1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      taken_after <= target_after;
  end

  assign sw_enter = scheduled && left_at1;

  always_comb begin
    if (take) begin
      if (wrap)
        announce = target_after == 15'(SWITCH_MARGIN);
      else
        announce = target_now == 15'(SWITCH_MARGIN);
    end else begin
      announce = scheduled && wrap && left_at14;
    end
  end

  assign round_plus13 = (rd_round >= ROUND_W'(ROUND_MOD - 13)) ? rd_round - ROUND_W'(ROUND_MOD - 13) : rd_round + ROUND_W'(13);
  assign round_plus14 = (rd_round >= ROUND_W'(ROUND_MOD - 14)) ? rd_round - ROUND_W'(ROUND_MOD - 14) : rd_round + ROUND_W'(14);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_pending     <= 1'b0;
      scheduled       <= 1'b0;
      sw_valid        <= 1'b0;
      sw_round        <= '0;
      sw_cal          <= 1'b0;
      cur_cal         <= 1'b0;
      in_switch_round <= 1'b0;
      switch_pending  <= 1'b0;
    end else begin
      if (switch_req)
        req_pending <= 1'b1;
      else if (take)
        req_pending <= 1'b0;

      if (switch_req)
        switch_pending <= 1'b1;
      else if (wrap && in_switch_round)
        switch_pending <= 1'b0;

      if (take) begin
        scheduled <= 1'b1;
        sw_cal    <= ~cur_cal;
      end else if (wrap && sw_enter) begin
        scheduled <= 1'b0;
      end

      if (announce)
        sw_valid <= 1'b1;
      else if (wrap && sw_enter)
        sw_valid <= 1'b0;

      if (announce && wrap)
        sw_round <= round_plus14;
      else if (announce)
        sw_round <= round_plus13;

      if (wrap && sw_enter)
        cur_cal <= sw_cal;

      if (wrap && sw_enter)
        in_switch_round <= 1'b1;
      else if (wrap)
        in_switch_round <= 1'b0;
    end
  end

endmodule
