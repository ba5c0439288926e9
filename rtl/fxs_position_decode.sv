// Expands a request plan into position kinds and one read per bank.
module fxs_position_decode
  import fxs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // REQUEST PLAN
  input  logic [3:0]                 plan_count,
  input  logic [6:0]                 plan_pos,
  input  logic [6:0]                 plan_remain,
  input  logic [7:0]                 plan_base,
  input  logic [2:0]                 plan_group,
  input  logic [2:0]                 plan_oh,
  input  logic [2:0]                 plan_group_next,
  input  logic [2:0]                 plan_oh_next,
  input  logic [ROUND_W-1:0]         plan_round,
  input  logic [ROUND_W-1:0]         plan_round_next,
  input  logic                       plan_cal,
  input  logic                       plan_cal_next,

  // BANK READS
  output logic [NUM_BANKS-1:0]       bank_read,
  output logic [NUM_BANKS*ROW_W-1:0] bank_row,
  output logic [NUM_BANKS*4-1:0]     bank_entry,
  output logic [NUM_BANKS*ROUND_W-1:0] bank_round,
  output logic [NUM_BANKS-1:0]       bank_cal,

  // POSITIONS
  output logic [3:0]                 lane_count,
  output logic [LANES*2-1:0]         lane_kind,
  output logic [LANES*3-1:0]         lane_bank,
  output logic [LANES*2-1:0]         lane_inst,
  output logic [LANES-1:0]           lane_cal,
  output logic [LANES-1:0]           lane_group_end
);

  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_SLOT     = 2'd1;
  localparam logic [1:0] KIND_OVERHEAD = 2'd2;
  localparam logic [1:0] KIND_PAD      = 2'd3;

  // SEGMENT SIZES
  logic [2:0] oh_size;
  logic [2:0] oh_size_next;
  logic [2:0] group_size;
  logic [2:0] group_size_next;
  logic [6:0] remain;          // positions left in the current segment
  logic [7:0] slot_base;       // slot number of lane 0, current segment

  assign oh_size         = plan_oh;
  assign oh_size_next    = plan_oh_next;
  assign group_size      = plan_group;
  assign group_size_next = plan_group_next;
  assign remain          = plan_remain;
  assign slot_base       = plan_base;

  // ROUND ENTRIES
  function automatic logic [3:0] entry_of(logic [ROUND_W-1:0] round);
    if (round >= ROUND_W'(36))
      return 4'(round - ROUND_W'(36));
    else if (round >= ROUND_W'(24))
      return 4'(round - ROUND_W'(24));
    else if (round >= ROUND_W'(12))
      return 4'(round - ROUND_W'(12));
    else
      return round[3:0];
  endfunction

  logic [3:0] entry_now;
  logic [3:0] entry_next;

  assign entry_now  = entry_of(plan_round);
  assign entry_next = entry_of(plan_round_next);

  // POSITIONS
  logic [1:0] kind_d    [LANES];
  logic [2:0] bank_d    [LANES];
  logic [1:0] inst_d    [LANES];
  logic       cal_d     [LANES];
  logic       end_d     [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic       in_next;
      logic [3:0] near_offset;
      logic [2:0] far_offset;
      logic       in_group;
      logic       in_oh;
      logic [1:0] group_index;
      logic [2:0] last_index;    // instance of the group's last overhead block
      logic [2:0] slot_low;

      in_next     = remain <= 7'(j);
      near_offset = {1'b0, plan_pos[2:0]} + 4'(j);
      far_offset  = 3'(j) - remain[2:0];
      if (in_next) begin
        in_group    = far_offset < group_size_next;
        in_oh       = far_offset < oh_size_next;
        group_index = far_offset[1:0];
        last_index  = oh_size_next - 3'd1;
        slot_low    = far_offset - group_size_next;
      end else begin
        in_group    = plan_pos[6:3] == 4'd0 && near_offset < {1'b0, group_size};
        in_oh       = plan_pos[6:3] == 4'd0 && near_offset < {1'b0, oh_size};
        group_index = near_offset[1:0];
        last_index  = oh_size - 3'd1;
        slot_low    = slot_base[2:0] + 3'(j);
      end

      if (4'(j) >= plan_count)
        kind_d[j] = KIND_NONE;
      else if (!in_group)
        kind_d[j] = KIND_SLOT;
      else if (in_oh)
        kind_d[j] = KIND_OVERHEAD;
      else
        kind_d[j] = KIND_PAD;

      bank_d[j] = slot_low;
      inst_d[j] = group_index;
      cal_d[j]  = in_next ? plan_cal_next : plan_cal;
      end_d[j]  = kind_d[j] == KIND_OVERHEAD && {1'b0, group_index} == last_index;
    end
  end

  // ORDER CHECKS
  // Overhead and pad blocks of one boundary may share a request with each
  // other and with slot blocks on either side. Overhead blocks run from
  // instance 0 upwards, and the group is complete before a pad or slot
  // block follows it.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int j = 1; j < LANES; j++) begin
        if (kind_d[j] != KIND_NONE)
          assert (kind_d[j-1] != KIND_NONE);
        if (kind_d[j] == KIND_OVERHEAD && kind_d[j-1] == KIND_OVERHEAD)
          assert (inst_d[j] == inst_d[j-1] + 2'd1);
        if (kind_d[j] == KIND_OVERHEAD && kind_d[j-1] != KIND_OVERHEAD)
          assert (kind_d[j-1] == KIND_SLOT && inst_d[j] == 2'd0);
        if ((kind_d[j] == KIND_SLOT || kind_d[j] == KIND_PAD) && kind_d[j-1] == KIND_OVERHEAD)
          assert (end_d[j-1]);
      end
    end
  end

  // BANK READS
  // Slots of the current segment form one run starting at slot_base, those
  // of the next segment a run from slot 0. Bank m holds at most one slot of
  // the eight positions, found from the low bits of the run's first slot.
  logic       read_d  [NUM_BANKS];
  logic [3:0] row_d   [NUM_BANKS];
  logic       later_d [NUM_BANKS];

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      logic [2:0] lane_near;
      logic [4:0] row_near;
      logic       read_near;
      logic [7:0] lane_far;
      logic       read_far;

      lane_near = 3'(m) - slot_base[2:0];
      row_near  = slot_base[7:3] + ((3'(m) < slot_base[2:0]) ? 5'd1 : 5'd0);
      read_near = !row_near[4]
                && {1'b0, lane_near} < plan_count
                && {4'b0, lane_near} < remain;
      lane_far  = 8'(m) + {1'b0, remain} + {5'b0, group_size_next};
      read_far  = lane_far < {4'b0, plan_count};

      read_d[m]  = read_near | read_far;
      row_d[m]   = read_far ? 4'd0 : row_near[3:0];
      later_d[m] = read_far;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_count     <= '0;
      lane_kind      <= '0;
      lane_group_end <= '0;
      bank_read      <= '0;
    end else begin
      lane_count <= plan_count;
      for (int j = 0; j < LANES; j++) begin
        lane_kind[2*j +: 2] <= kind_d[j];
        lane_group_end[j]   <= end_d[j];
      end
      for (int m = 0; m < NUM_BANKS; m++)
        bank_read[m] <= read_d[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_bank[3*j +: 3]  <= bank_d[j];
      lane_inst[2*j +: 2]  <= inst_d[j];
      lane_cal[j]          <= cal_d[j];
    end
    for (int m = 0; m < NUM_BANKS; m++) begin
      bank_row[ROW_W*m +: ROW_W]       <= row_d[m];
      bank_entry[4*m +: 4]             <= later_d[m] ? entry_next : entry_now;
      bank_round[ROUND_W*m +: ROUND_W] <= later_d[m] ? plan_round_next : plan_round;
      bank_cal[m]                      <= later_d[m] ? plan_cal_next : plan_cal;
    end
  end

endmodule
