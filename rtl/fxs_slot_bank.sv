// One slot buffer bank: write queue, macro, entry valid bits and sync headers.
module fxs_slot_bank
  import fxs_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // WRITE LANES
  input  logic [LANES-1:0]                 wq_valid,
  input  logic [LANES*ROW_W-1:0]           wq_row,
  input  logic [LANES*ROUND_W-1:0]         wq_round,
  input  logic [BUS_W-1:0]                 wq_block,
  output logic [QUEUE_W-1:0]               queue_used,
  output logic [3:0]                       late_count,

  // FLUSH OF WHOLE SLOTS
  input  logic [BANK_ROWS-1:0]             flush_rows,
  input  logic                             flushing,

  // READ, ADDRESS CYCLE
  input  logic                             rd_en,
  input  logic [ROW_W-1:0]                 rd_row,
  input  logic [3:0]                       rd_entry,
  input  logic [ROUND_W-1:0]               rd_round,
  input  logic                             rd_cal,
  // Each bank takes the ten calendar entries of its own slots.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_a,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_b,
  /* verilator lint_on UNUSEDSIGNAL */

  // READ, DATA CYCLE
  output logic [63:0]                      rd_payload,
  output logic [1:0]                       rd_header,
  output logic                             rd_full,
  output logic [CAL_ENTRY_W-1:0]           rd_slot_entry
);

  localparam int ENTRY_W = BLOCK_W + ROW_W + ROUND_W;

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

  // LANE FIELDS
  logic [ENTRY_W-1:0] lane_entry [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++)
      lane_entry[j] = {wq_round[ROUND_W*j +: ROUND_W], wq_row[ROW_W*j +: ROW_W], wq_block[BLOCK_W*j +: BLOCK_W]};
  end

  // QUEUE OCCUPANCY
  logic [QUEUE_DEPTH-1:0] valid;      // entry holds a block
  logic [QUEUE_DEPTH-1:0] take;       // one-hot, the entry written into the macro
  logic [3:0]             used;
  logic                   pop;
  logic [3:0]             kept;       // entries left after this cycle's write
  logic [QUEUE_DEPTH-1:0] room;       // room[p]: a lane with p earlier lanes fits

  assign pop  = used != 4'd0;
  assign kept = used - {3'b0, pop};

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++)
      room[k] = 5'(k) + {1'b0, kept} < 5'(QUEUE_DEPTH);
  end

  // WRITE ORDER
  // The queue writes the block that the reader reaches first, not the oldest
  // one. Each entry is read at its own edge and the bank reads one entry a
  // cycle, so in this order a block is in time whatever else the queue holds,
  // as long as it enters the queue four edges before its read. The choice is
  // made a cycle ahead and registered, to keep the comparisons off the path
  // into the macro, so an entry written at the last edge is taken only when
  // no older entry waits. Rounds are compared by their distance from the
  // round of the bank's last read, in four bits. That covers the twelve
  // rounds of the window and the one by which the bank may lag the reader,
  // and since 48 is a multiple of 16 the low bits of a round wrap with it.
  logic [ENTRY_W-1:0]     queue [QUEUE_DEPTH];
  logic [3:0]             read_base;          // low bits of the round of the last read
  logic [QUEUE_DEPTH-1:0] waiting_next;       // entries that wait in the next cycle
  logic [QUEUE_DEPTH-1:0] first_next;
  logic [QUEUE_DEPTH-1:0] lowest_free;

  always_ff @(posedge clk) begin
    if (reset)
      read_base <= '0;
    else if (rd_en)
      read_base <= rd_round[3:0];
  end

  // Earliest read in two levels of comparisons: the entries in groups of
  // three, then the earliest of each group. An entry's key is whether it
  // does not wait, its rounds after read_base, then its row, and a tie goes
  // to the lower entry. Every pair of a level is compared at once, so the
  // choice passes two comparators whatever the depth.
  localparam int GROUP  = 3;
  localparam int GROUPS = (QUEUE_DEPTH + GROUP - 1) / GROUP;

  logic [8:0]             entry_key  [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] group_pick;     // earliest entry of its group
  logic [8:0]             group_key  [GROUPS];
  logic [GROUPS-1:0]      group_first;    // group that holds the earliest entry

  always_comb begin
    waiting_next = pop ? (valid & ~take) : valid;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      entry_key[k] = {!waiting_next[k], queue[k][BLOCK_W+ROW_W +: 4] - read_base, queue[k][BLOCK_W +: ROW_W]};
    for (int g = 0; g < GROUPS; g++) begin
      group_key[g] = '0;
      for (int i = g * GROUP; i < (g + 1) * GROUP && i < QUEUE_DEPTH; i++) begin
        group_pick[i] = 1'b1;
        for (int j = g * GROUP; j < (g + 1) * GROUP && j < QUEUE_DEPTH; j++) begin
          if ((j < i && !(entry_key[i] < entry_key[j])) || (j > i && entry_key[j] < entry_key[i]))
            group_pick[i] = 1'b0;
        end
        if (group_pick[i])
          group_key[g] = group_key[g] | entry_key[i];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = 1'b1;
      for (int h = 0; h < GROUPS; h++) begin
        if ((h < g && !(group_key[g] < group_key[h])) || (h > g && group_key[h] < group_key[g]))
          group_first[g] = 1'b0;
      end
    end
    for (int k = 0; k < QUEUE_DEPTH; k++)
      first_next[k] = group_pick[k] && group_first[k / GROUP];
    lowest_free = ~valid & (valid + QUEUE_DEPTH'(1));
  end

  // With nothing left waiting, the next cycle takes the lowest free entry,
  // which receives the first lane of this cycle's beat.
  always_ff @(posedge clk) begin
    if (reset)
      take <= QUEUE_DEPTH'(1);
    else if (waiting_next != '0)
      take <= first_next;
    else
      take <= lowest_free;
  end

  // LANE PLACEMENT
  // Valid lanes go in lane order to the entries that are free at the start
  // of the cycle, and the lane after those to the entry written into the
  // macro in this cycle. A lane that finds no room is dropped and counted
  // as late.
  logic [QUEUE_DEPTH-1:0] lane_rank [LANES];   // one-hot count of valid lanes below lane j
  logic [QUEUE_DEPTH-1:0] free_rank [QUEUE_DEPTH];   // one-hot count of free entries below entry k
  logic [QUEUE_DEPTH:0]   free_count;          // one-hot count of free entries
  logic [QUEUE_DEPTH-1:0] target [LANES];      // one-hot entry of lane j
  logic                   accept [LANES];
  logic [3:0]             offered;
  logic [4:0]             total;
  logic [3:0]             used_next;
  logic [3:0]             overflow;

  always_comb begin
    lane_rank[0] = QUEUE_DEPTH'(1);
    for (int j = 1; j < LANES; j++) begin
      if (wq_valid[j-1])
        lane_rank[j] = {lane_rank[j-1][QUEUE_DEPTH-2:0], 1'b0};
      else
        lane_rank[j] = lane_rank[j-1];
    end
    free_rank[0] = QUEUE_DEPTH'(1);
    for (int k = 1; k < QUEUE_DEPTH; k++) begin
      if (!valid[k-1])
        free_rank[k] = {free_rank[k-1][QUEUE_DEPTH-2:0], 1'b0};
      else
        free_rank[k] = free_rank[k-1];
    end
    free_count = '0;
    for (int u = 0; u <= QUEUE_DEPTH; u++)
      free_count[u] = (used == 4'(QUEUE_DEPTH - u));
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic last;
      last = 1'b0;
      for (int u = 0; u < QUEUE_DEPTH; u++)
        last = last | (free_count[u] & lane_rank[j][u]);
      for (int k = 0; k < QUEUE_DEPTH; k++)
        target[j][k] = (!valid[k] && (free_rank[k] & lane_rank[j]) != '0) || (take[k] && last);
      accept[j] = wq_valid[j] && (room & lane_rank[j]) != '0;
    end
    offered = '0;
    for (int j = 0; j < LANES; j++)
      offered = offered + {3'b0, wq_valid[j]};
  end

  assign total = {1'b0, kept} + {1'b0, offered};

  always_comb begin
    if (total > 5'(QUEUE_DEPTH)) begin
      used_next = 4'(QUEUE_DEPTH);
      overflow  = 4'(total - 5'(QUEUE_DEPTH));
    end else begin
      used_next = total[3:0];
      overflow  = '0;
    end
  end

  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [ENTRY_W-1:0]     entry_in [QUEUE_DEPTH];

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_write[k] = 1'b0;
      entry_in[k]    = '0;
      for (int j = 0; j < LANES; j++) begin
        if (accept[j] && target[j][k])
          entry_write[k] = 1'b1;
        if (wq_valid[j] && target[j][k])
          entry_in[k] = entry_in[k] | lane_entry[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      used  <= '0;
    end else begin
      valid <= (valid & ~(pop ? take : '0)) | entry_write;
      used  <= used_next;
    end
  end

  assign queue_used = used;

  // QUEUE ENTRIES
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    fxs_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_in[k];
    end

    assign queue[k] = value;
  end

  // QUEUE HEAD
  logic [ENTRY_W-1:0] head_entry;
  logic [BLOCK_W-1:0] head_block;
  logic [ROW_W-1:0]   head_row;
  logic [ROUND_W-1:0] head_round;
  logic [3:0]         head_slot_entry;

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (take[k])
        head_entry = head_entry | queue[k];
    end
  end

  assign head_block      = head_entry[BLOCK_W-1:0];
  assign head_row        = head_entry[BLOCK_W +: ROW_W];
  assign head_round      = head_entry[BLOCK_W+ROW_W +: ROUND_W];
  assign head_slot_entry = entry_of(head_round);

  // ENTRY WINDOW
  // A write is let through only for a round in the twelve from the row's
  // next read, and not for the entry that is read in this cycle.
  logic [ROUND_W-1:0] next_read [BANK_ROWS];
  logic [ROUND_W-1:0] head_next_read;
  logic               head_row_ok;
  logic [ROUND_W:0]   head_distance;
  logic               head_in_window;
  logic               head_collides;
  logic               head_ok;

  always_comb begin
    head_next_read = '0;
    head_row_ok    = 1'b0;
    for (int r = 0; r < BANK_ROWS; r++) begin
      if (head_row == ROW_W'(r)) begin
        head_next_read = next_read[r];
        head_row_ok    = 1'b1;
      end
    end
  end

  assign head_distance  = {1'b0, head_round} - {1'b0, head_next_read};
  assign head_in_window = head_distance[ROUND_W] ? (head_distance + (ROUND_W+1)'(ROUND_MOD) < (ROUND_W+1)'(12)) : (head_distance < (ROUND_W+1)'(12));
  assign head_collides  = rd_en && rd_row == head_row && rd_entry == head_slot_entry;
  assign head_ok        = head_row_ok && head_in_window && !head_collides;

  // FLUSHED SLOTS
  // A flushed slot stays empty while the flush lasts, and the writes that
  // reach it meanwhile are dropped without being counted as late.
  logic [BANK_ROWS-1:0] stale;
  logic [BANK_ROWS-1:0] emptied;
  logic                 head_emptied;

  always_ff @(posedge clk) begin
    if (reset)
      stale <= '0;
    else
      stale <= flush_rows | (flushing ? stale : '0);
  end

  assign emptied = stale | flush_rows;

  always_comb begin
    head_emptied = 1'b0;
    for (int r = 0; r < BANK_ROWS; r++) begin
      if (head_row == ROW_W'(r))
        head_emptied = emptied[r];
    end
  end

  // WRITE STAGE
  logic               store_valid;
  logic [ROW_W-1:0]   store_row;
  logic [3:0]         store_entry;
  logic [6:0]         store_addr;
  logic [63:0]        store_payload;
  logic [1:0]         store_header;
  logic               store_clk;

  fxs_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_row     <= head_row;
    store_entry   <= head_slot_entry;
    store_addr    <= {head_row, 3'b0} + {1'b0, head_row, 2'b0} + {3'b0, head_slot_entry};
    store_payload <= head_block[BLOCK_W-1:2];
    store_header  <= head_block[1:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      store_valid <= 1'b0;
    else
      store_valid <= pop && head_ok && !head_emptied;
  end

  // The read of this cycle wins over a write of the same entry.
  logic store_collides;
  logic write_en;

  assign store_collides = rd_en && rd_row == store_row && rd_entry == store_entry;
  assign write_en       = store_valid && !store_collides;

  // MACRO
  logic [6:0] rd_addr;

  assign rd_addr = {rd_row, 3'b0} + {1'b0, rd_row, 2'b0} + {3'b0, rd_entry};

  fxs_sram_2p u_sram (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (store_addr),
    .wr_data (store_payload),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_payload)
  );

  // VALID BITS AND SYNC HEADERS
  logic [ENTRIES-1:0] full   [BANK_ROWS];
  logic [1:0]         header [BANK_ROWS][ENTRIES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < BANK_ROWS; r++)
        full[r] <= '0;
    end else begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (emptied[r])
            full[r][e] <= 1'b0;
          else if (write_en && store_row == ROW_W'(r) && store_entry == 4'(e))
            full[r][e] <= 1'b1;
          else if (rd_en && rd_row == ROW_W'(r) && rd_entry == 4'(e))
            full[r][e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < BANK_ROWS; r++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (store_valid && store_row == ROW_W'(r) && store_entry == 4'(e))
          header[r][e] <= store_header;
      end
    end
  end

  // NEXT READ ROUND PER ROW
  logic [ROUND_W-1:0] read_round_inc;

  assign read_round_inc = (rd_round == ROUND_W'(ROUND_MOD - 1)) ? '0 : rd_round + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < BANK_ROWS; r++)
        next_read[r] <= '0;
    end else begin
      for (int r = 0; r < BANK_ROWS; r++) begin
        if (rd_en && rd_row == ROW_W'(r))
          next_read[r] <= read_round_inc;
      end
    end
  end

  // READ SELECTION
  logic                   sel_full;
  logic [1:0]             sel_header;
  logic [CAL_ENTRY_W-1:0] sel_cal;

  always_comb begin
    sel_full   = 1'b0;
    sel_header = '0;
    sel_cal    = '0;
    for (int r = 0; r < BANK_ROWS; r++) begin
      if (rd_row == ROW_W'(r)) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (rd_entry == 4'(e)) begin
            sel_full   = full[r][e];
            sel_header = header[r][e];
          end
        end
        if (rd_cal)
          sel_cal = cal_b[CAL_ENTRY_W*(BANK + NUM_BANKS*r) +: CAL_ENTRY_W];
        else
          sel_cal = cal_a[CAL_ENTRY_W*(BANK + NUM_BANKS*r) +: CAL_ENTRY_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      rd_full <= 1'b0;
    else
      rd_full <= rd_en && sel_full;
  end

  always_ff @(posedge clk) begin
    rd_header     <= sel_header;
    rd_slot_entry <= sel_cal;
  end

  // LATE WRITES
  // The three causes are registered apart and added after the registers.
  logic [3:0] late_overflow;
  logic       late_head;
  logic       late_store;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_overflow <= '0;
      late_head     <= 1'b0;
      late_store    <= 1'b0;
    end else begin
      late_overflow <= overflow;
      late_head     <= pop && !head_ok;
      late_store    <= store_valid && store_collides;
    end
  end

  assign late_count = late_overflow + {3'b0, late_head} + {3'b0, late_store};

endmodule
