// Traffic, client sources and per-client scoreboard of the top-level testbench.
package fxs_tb_pkg;
  import fxs_model_pkg::*;

  localparam longint MICRO    = 1000000;
  localparam longint OPEN_END = 64'h4000_0000_0000_0000;

  // RANDOM NUMBERS
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in low to high, both included.
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CLIENT TRAFFIC
  class client_traffic;
    int          client;
    tb_random    rand_gen;
    bit          in_packet;
    int          remaining;       // data blocks left in the packet
    int          gap_left;        // idle blocks left before the next start
    int          seq;
    int          min_length;
    int          max_length;
    int          min_gap;
    int          max_gap;
    int          odd_percent;     // ordered sets, odd control and odd sync headers
    bit          start_next;      // next block is a start, no gap
    logic [65:0] last_block;

    function new(int client_id, longint unsigned seed);
      client     = client_id;
      rand_gen   = new(seed + longint'(client_id) * 977);
      in_packet  = 1'b0;
      remaining  = 0;
      gap_left   = 0;
      seq        = 0;
      min_length = 6;
      max_length = 60;
      min_gap    = 1;
      max_gap    = 4;
      odd_percent = 3;
      start_next = 1'b1;
      last_block = IDLE_BLOCK;
    endfunction

    function logic [55:0] tag();
      seq++;
      return {8'(client), 24'(seq), 24'(rand_gen.next64())};
    endfunction

    // Type 0x1E with a payload that is neither Idle nor error.
    function logic [55:0] tag_odd_control();
      logic [55:0] bits;
      bits    = tag();
      bits[0] = 1'b1;
      return bits;
    endfunction

    function logic [65:0] data_block();
      logic [63:0] payload;
      logic [1:0]  sync;
      payload = {8'(client), 24'(seq), 32'(rand_gen.next64())};
      seq++;
      sync = SYNC_DATA;
      if (rand_gen.chance(odd_percent)) begin
        case (rand_gen.range(0, 5))
          0: payload[7:0] = 8'h78;
          1: payload[7:0] = 8'h87;
          2: payload[7:0] = 8'h1E;
          3: sync = 2'b00;
          4: sync = 2'b11;
          default: payload = 64'h0000_0000_0000_001E;
        endcase
      end
      return {payload, sync};
    endfunction

    function logic [65:0] terminate_block();
      logic [7:0] kind;
      case (rand_gen.range(0, 7))
        0: kind = 8'h87;
        1: kind = 8'h99;
        2: kind = 8'hAA;
        3: kind = 8'hB4;
        4: kind = 8'hCC;
        5: kind = 8'hD2;
        6: kind = 8'hE1;
        default: kind = 8'hFF;
      endcase
      return {tag(), kind, SYNC_CTRL};
    endfunction

    function logic [65:0] between_block();
      if (rand_gen.chance(odd_percent)) begin
        if (rand_gen.chance(50))
          return {tag(), 8'h4B, SYNC_CTRL};
        return {tag_odd_control(), 8'h1E, SYNC_CTRL};
      end
      return IDLE_BLOCK;
    endfunction

    function logic [65:0] next_block();
      logic [65:0] block;
      bit          idle_inside;
      if (in_packet) begin
        if (remaining > 0) begin
          remaining--;
          // Decide first and call data_block() from a one-sided if. The simulator
          // turns a wide if/else into one conditional and evaluates both sides.
          idle_inside = 1'b0;
          if (rand_gen.chance(odd_percent))
            idle_inside = rand_gen.chance(30);
          block       = IDLE_BLOCK;
          if (!idle_inside)
            block = data_block();
        end else begin
          block     = terminate_block();
          in_packet = 1'b0;
          gap_left  = rand_gen.range(min_gap, max_gap);
        end
      end else if (gap_left > 0 && !start_next) begin
        gap_left--;
        block = between_block();
      end else begin
        block      = {tag(), 8'h78, SYNC_CTRL};
        in_packet  = 1'b1;
        start_next = 1'b0;
        remaining  = rand_gen.range(min_length, max_length);
      end
      last_block = block;
      return block;
    endfunction

    // True right after the last block of a packet.
    function bit at_packet_end();
      return !in_packet;
    endfunction
  endclass

  // CLIENT SOURCE
  typedef enum int {SRC_OFF, SRC_RATE, SRC_GREEDY} source_mode_t;

  class client_source;
    int            client;
    client_traffic traffic;
    source_mode_t  mode;
    logic [65:0]   backlog[$];
    longint        credit;          // in millionths of a block
    int            ppm;
    int            prefill;
    bit            paused;
    bit            whole_beats;     // sends only beats of eight blocks
    int            pause_request;   // 1 between packets, 2 inside a packet
    bit            stopping;
    bit            flush;
    bit            started;
    longint        produced;
    longint        accepted_blocks;
    longint        beats;

    function new(int client_id, longint unsigned seed);
      client          = client_id;
      traffic         = new(client_id, seed);
      mode            = SRC_OFF;
      credit          = 0;
      ppm             = 0;
      prefill         = 8;
      paused          = 1'b0;
      whole_beats     = 1'b0;
      pause_request   = 0;
      stopping        = 1'b0;
      flush           = 1'b0;
      started         = 1'b0;
      produced        = 0;
      accepted_blocks = 0;
      beats           = 0;
    endfunction

    function void clear();
      backlog.delete();
      mode     = SRC_OFF;
      credit   = 0;
      paused   = 1'b0;
      whole_beats = 1'b0;
      pause_request = 0;
      stopping = 1'b0;
      flush    = 1'b0;
      started  = 1'b0;
    endfunction

    function void produce_one();
      backlog.push_back(traffic.next_block());
      produced++;
      if (stopping && traffic.at_packet_end()) begin
        mode     = SRC_OFF;
        stopping = 1'b0;
        flush    = 1'b1;
      end
      if ((pause_request == 1 && !traffic.in_packet) ||
          (pause_request == 2 && traffic.in_packet && traffic.remaining >= 8)) begin
        paused        = 1'b1;
        pause_request = 0;
        flush         = 1'b1;
      end
    endfunction

    // One calendar slot of this client went by at the reader.
    // A source starts at its first slot once its port has been ready, so that no
    // backlog builds up before.
    function void slot_credit(bit ready);
      if (mode != SRC_RATE || paused)
        return;
      if (!started && !ready)
        return;
      if (!started) begin
        started = 1'b1;
        for (int k = 0; k < prefill && mode == SRC_RATE && !paused; k++)
          produce_one();
      end
      credit += MICRO + longint'(ppm);
      while (credit >= MICRO && mode == SRC_RATE && !paused) begin
        credit -= MICRO;
        produce_one();
      end
    endfunction

    function void greedy_fill();
      if (mode != SRC_GREEDY || paused)
        return;
      started = 1'b1;
      while (backlog.size() < 8 && mode == SRC_GREEDY && !paused)
        produce_one();
    endfunction

    // Blocks for a beat when permitted. Permission comes by calendar position,
    // so a source sends what it holds rather than waiting for a full beat.
    function int beat_size();
      if (whole_beats && backlog.size() < 8)
        return 0;
      return (backlog.size() > 8) ? 8 : backlog.size();
    endfunction
  endclass

  // PER-CLIENT SCOREBOARD
  // The sent stream is matched against the blocks taken out of the client's slots.
  class client_board;
    int          client;
    logic [65:0] sent[$];
    bit          sent_spare[$];     // an Idle that the Deletion rule may take
    bit          tx_in;             // writer packet state at the head of sent
    bit          tail_in;           // writer packet state after the last block sent
    int          beat_spare;        // Idle blocks of the present beat that may still go
    longint      gap_spare;         // Idle blocks of the present gap that may go
    longint      gap_skipped;       // and those that went
    bit          gap_unchecked;     // blocks of the gap were dropped while behind
    bit          rx_in;             // reader packet state
    bit          drop_mode;         // behind: sent blocks may go missing up to the next start
    bit          idle_since_match;
    longint      sent_total;
    longint      sent_idles;
    longint      rx_total;
    longint      rx_idles;
    longint      rx_errors;
    longint      tx_idles_consumed;
    longint      matched;
    longint      inserted;
    longint      skipped_idles;     // deleted, or dropped while behind
    longint      dropped;           // dropped while behind, exact
    longint      since_clear_errors;

    function new(int client_id);
      client = client_id;
      clear_all();
    endfunction

    function void clear_all();
      sent.delete();
      sent_spare.delete();
      tx_in              = 1'b0;
      tail_in            = 1'b0;
      beat_spare         = 0;
      gap_spare          = 0;
      gap_skipped        = 0;
      gap_unchecked      = 1'b0;
      rx_in              = 1'b0;
      drop_mode          = 1'b1;
      idle_since_match   = 1'b0;
      sent_total         = 0;
      sent_idles         = 0;
      rx_total           = 0;
      rx_idles           = 0;
      rx_errors          = 0;
      tx_idles_consumed  = 0;
      matched            = 0;
      inserted           = 0;
      skipped_idles      = 0;
      dropped            = 0;
      since_clear_errors = 0;
    endfunction

    // Enabling a client makes it behind.
    function void enabled();
      drop_mode = 1'b1;
    endfunction

    // A beat loses at most the first spare Idle blocks that lie between packets.
    function void begin_beat(int spare);
      beat_spare = spare;
    endfunction

    function void push_sent(logic [65:0] block);
      bit spare;
      spare = is_idle(block) && !tail_in && beat_spare > 0;
      if (spare)
        beat_spare--;
      tail_in = packet_state_after(tail_in, block);
      sent.push_back(block);
      sent_spare.push_back(spare);
      sent_total++;
      if (is_idle(block))
        sent_idles++;
    endfunction

    function void pop_head(bit count_as_drop);
      logic [65:0] head;
      head  = sent.pop_front();
      if (sent_spare.pop_front() && !tx_in)
        gap_spare++;
      tx_in = packet_state_after(tx_in, head);
      if (is_idle(head))
        tx_idles_consumed++;
      if (count_as_drop) begin
        dropped++;
        gap_unchecked = 1'b1;
      end else if (!is_idle(head)) begin
        gap_spare     = 0;
        gap_skipped   = 0;
        gap_unchecked = 1'b0;
      end
    endfunction

    // Returns an empty string when the block is allowed, else the reason.
    function string receive(logic [65:0] block);
      int    found;
      string excess;
      excess = "";
      rx_total++;
      if (is_error(block)) begin
        rx_errors++;
        since_clear_errors++;
        if (!rx_in)
          return "error block while the client is between packets at the reader";
        rx_in     = 1'b0;
        drop_mode = 1'b1;
        return "";
      end
      if (is_idle(block)) begin
        rx_idles++;
        if (!drop_mode && sent.size() > 0 && is_idle(sent[0])) begin
          pop_head(1'b0);
          matched++;
          return "";
        end
        if (rx_in)
          return "Idle block inside a packet that was not sent";
        inserted++;
        idle_since_match = 1'b1;
        return "";
      end
      if (drop_mode) begin
        found = -1;
        for (int k = 0; k < sent.size(); k++) begin
          if (sent[k] === block) begin
            found = k;
            break;
          end
          if (is_start(sent[k]))
            break;
        end
        if (found < 0)
          return $sformatf("block %h was not sent before the next start (behind client)", block);
        for (int k = 0; k < found; k++)
          pop_head(1'b1);
        if (is_start(block))
          drop_mode = 1'b0;
      end else begin
        while (sent.size() > 0 && is_idle(sent[0]) && !tx_in) begin
          pop_head(1'b0);
          skipped_idles++;
          gap_skipped++;
        end
        if (sent.size() == 0)
          return $sformatf("block %h was never sent", block);
        if (sent[0] !== block) begin
          found = -1;
          if (is_start(block) && !tx_in && idle_since_match) begin
            for (int k = 0; k < sent.size(); k++) begin
              if (sent[k] === block) begin
                found = k;
                break;
              end
              if (is_start(sent[k]) || is_terminate(sent[k]) || !is_control(sent[k]))
                break;
            end
          end
          if (found < 0)
            return $sformatf("block %h where %h was sent", block, sent[0]);
          for (int k = 0; k < found; k++)
            pop_head(1'b1);
        end
      end
      if (gap_skipped > gap_spare && !gap_unchecked)
        excess = $sformatf("%0d Idle blocks deleted between packets where its beats may lose %0d", gap_skipped,
                           gap_spare);
      pop_head(1'b0);
      matched++;
      rx_in            = packet_state_after(rx_in, block);
      idle_since_match = 1'b0;
      return excess;
    endfunction

    // Debug aid: after a reported mismatch, continue from the received block if it was sent.
    function void resync(logic [65:0] block);
      for (int k = 0; k < sent.size(); k++)
        if (sent[k] === block) begin
          for (int j = 0; j <= k; j++)
            pop_head(1'b0);
          rx_in     = packet_state_after(rx_in, block);
          drop_mode = 1'b0;
          return;
        end
    endfunction

    // A behind client whose source stops before its next start block has
    // the rest of its blocks dropped.
    function void drop_tail();
      while (drop_mode && sent.size() > 0 && !is_start(sent[0]))
        pop_head(1'b1);
    endfunction

    // Blocks sent but never seen, once everything written has been read.
    function string leftover();
      for (int k = 0; k < sent.size(); k++)
        if (!is_idle(sent[k]) || tx_in)
          return $sformatf("%0d sent blocks never left the PCS port, first %h", sent.size(), sent[0]);
      return "";
    endfunction

    function void settle_leftover();
      while (sent.size() > 0) begin
        pop_head(1'b0);
        skipped_idles++;
      end
    endfunction
  endclass

  // CONFIGURATION FIELD HISTORY
  // A field read by the overhead may hold any value written from the setup
  // of a write until 64 core cycles after its completion.
  class field_history;
    logic [31:0] settled;
    logic [31:0] values[$];
    longint      t_setup[$];
    longint      t_done[$];

    function new(logic [31:0] reset_value);
      settled = reset_value;
    endfunction

    function void reset(logic [31:0] reset_value);
      settled = reset_value;
      values.delete();
      t_setup.delete();
      t_done.delete();
    endfunction

    function void write(logic [31:0] value, longint setup_cycle, longint done_cycle);
      values.push_back(value);
      t_setup.push_back(setup_cycle);
      t_done.push_back(done_cycle);
    endfunction

    // A write in progress may act at the core before it completes on the APB.
    function void open(logic [31:0] value, longint setup_cycle);
      write(value, setup_cycle, OPEN_END);
    endfunction

    function void close(longint done_cycle);
      if (t_done.size() > 0 && t_done[t_done.size() - 1] == OPEN_END)
        t_done[t_done.size() - 1] = done_cycle;
    endfunction

    function void cancel();
      if (t_done.size() > 0 && t_done[t_done.size() - 1] == OPEN_END) begin
        void'(values.pop_back());
        void'(t_setup.pop_back());
        void'(t_done.pop_back());
      end
    endfunction

    function void settle(longint t);
      while (values.size() > 0 && t_done[0] + 64 <= t) begin
        settled = values.pop_front();
        void'(t_setup.pop_front());
        void'(t_done.pop_front());
      end
    endfunction

    function bit allows(longint t, logic [31:0] value);
      settle(t);
      if (value == settled)
        return 1'b1;
      for (int k = 0; k < values.size(); k++)
        if (t_setup[k] <= t && values[k] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // The value in force for certain at t.
    function logic [31:0] certain(longint t);
      settle(t);
      return settled;
    endfunction

    function bit stable(longint t);
      settle(t);
      for (int k = 0; k < values.size(); k++)
        if (t_setup[k] <= t)
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
