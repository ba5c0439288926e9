// Per-client slot lists of calendars A and B, built serially after each calendar write.
module fxs_cal_lists
  import fxs_pkg::*;
#(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // CALENDARS
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0]     cal_a,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0]     cal_b,
  input  logic                                 cal_a_write,
  input  logic                                 cal_b_write,
  input  logic                                 cur_cal,
  input  logic                                 cfg_phy_mode,

  // LISTS, CALENDAR A IN THE LOWER HALF OF EACH VECTOR
  output logic [1:0]                           list_valid,
  output logic [2*NUM_SLOTS*SLOT_W-1:0]        list_order,
  output logic [2*NUM_CLIENTS*SLOT_W-1:0]      list_base,
  output logic [2*NUM_CLIENTS*SLOT_W-1:0]      list_count,
  output logic [2*NUM_CLIENTS*NUM_BANKS*SHARE_W-1:0] list_share,  // share of a beat in each bank

  // BEATS ACROSS A SWITCH FROM CALENDAR cross_from TO THE OTHER
  output logic                                 cross_valid,
  output logic                                 cross_from,
  output logic [NUM_CLIENTS*NUM_BANKS*SHARE_W-1:0] cross_share
);

  localparam int NC    = NUM_CLIENTS;
  localparam int DRAIN = 8;

  typedef enum logic [4:0] {
    IDLE,
    WAIT,
    CLEAR,
    COUNT,
    PREFIX,
    PLACE,
    REBASE,
    WLOAD,
    WRUN,
    WDRAIN,
    WWRITE,
    XHEAD,
    XTAIL,
    XRUNP,
    XRUNQ,
    XDRAIN,
    XWRITE
  } phase_t;

  // BUILD STATE
  phase_t               phase;
  logic                 sel;
  logic [1:0]           pending;
  logic [6:0]           step;
  logic [CLIENT_W-1:0]  client;
  logic [SLOT_W-1:0]    sum;

  // CALENDAR READ, ONE POSITION PER CYCLE
  logic                   issue;
  logic [CAL_ENTRY_W-1:0] entry_a;
  logic [CAL_ENTRY_W-1:0] entry_b;
  logic                   entry_valid_q;
  logic [CAL_ENTRY_W-1:0] entry_q;
  logic [6:0]             position_q;
  logic [CLIENT_W-1:0]    entry_client;
  logic                   entry_used;

  assign issue = ((phase == COUNT) || (phase == PLACE)) && (step < 7'(NUM_SLOTS));

  always_comb begin
    entry_a = '0;
    entry_b = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if (step == 7'(k)) begin
        entry_a = cal_a[k*CAL_ENTRY_W +: CAL_ENTRY_W];
        entry_b = cal_b[k*CAL_ENTRY_W +: CAL_ENTRY_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    entry_q    <= sel ? entry_b : entry_a;
    position_q <= step;
  end

  assign entry_client = entry_q[CLIENT_W-1:0];
  // At 200G positions 40 to 79 are never read, so their entries are left out.
  assign entry_used   = entry_valid_q && entry_q[CAL_ENTRY_W-1] && (entry_client < CLIENT_W'(NC))
                        && !(cfg_phy_mode && (position_q >= 7'd40));

  // CLIENT READ PORTS OF THE CALENDAR BEING BUILT OR CROSSED
  logic                crossing;    // pass over the switch from one list into the other
  logic                cross_cal;   // calendar read by that pass
  logic                read_cal;
  logic [CLIENT_W-1:0] read_client;
  logic [SLOT_W-1:0]   count_read;
  logic [SLOT_W-1:0]   base_read;

  assign crossing = (phase == XHEAD) || (phase == XTAIL) || (phase == XRUNP) || (phase == XRUNQ)
                    || (phase == XDRAIN) || (phase == XWRITE);
  assign read_cal = crossing ? cross_cal : sel;

  assign read_client = ((phase == COUNT) || (phase == PLACE)) ? entry_client : client;

  always_comb begin
    count_read = '0;
    base_read  = '0;
    for (int c = 0; c < NC; c++) begin
      if (read_client == CLIENT_W'(c)) begin
        count_read = read_cal ? list_count[(NC+c)*SLOT_W +: SLOT_W] : list_count[c*SLOT_W +: SLOT_W];
        base_read  = read_cal ? list_base[(NC+c)*SLOT_W +: SLOT_W] : list_base[c*SLOT_W +: SLOT_W];
      end
    end
  end

  // WINDOW PASS
  // Each client's list is read once around plus seven more positions, and a
  // window of the last eight banks gives the most blocks in one bank. Each
  // bank's share is the most blocks that one window puts into it, so that
  // a beat reserves no more there than it can use.
  logic [6:0]           window_address;
  logic [6:0]           window_first;
  logic [6:0]           window_last;
  logic [6:0]           window_left;
  logic                 window_empty;
  logic                 bank_valid_q;
  logic [2:0]           bank_q;
  logic [2:0]           bank_read;
  logic [2:0]           history [NUM_BANKS];
  logic [3:0]           history_size;
  logic [3:0]           bank_count [NUM_BANKS];
  logic [SHARE_W-1:0]   share_acc [NUM_BANKS];
  logic                 window_issue;

  assign window_issue = (phase == WRUN) || (phase == XRUNP) || (phase == XRUNQ);

  always_comb begin
    bank_read = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if (window_address == 7'(k)) begin
        bank_read = read_cal ? list_order[(NUM_SLOTS+k)*SLOT_W +: 3] : list_order[k*SLOT_W +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid_q <= 1'b0;
    end else begin
      bank_valid_q <= window_issue;
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= bank_read;
  end

  logic       drop_oldest;
  logic [3:0] added_level;

  assign drop_oldest = (history_size == 4'd8) && (history[NUM_BANKS-1] == bank_q);

  always_comb begin
    added_level = 4'd0;
    for (int m = 0; m < NUM_BANKS; m++) begin
      if (bank_q == 3'(m)) begin
        added_level = bank_count[m] + 4'd1;
      end
    end
    if (drop_oldest) begin
      added_level = added_level - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == WLOAD) || (phase == XTAIL)) begin
      history_size <= '0;
      for (int m = 0; m < NUM_BANKS; m++) begin
        share_acc[m]  <= '0;
        bank_count[m] <= '0;
        history[m]    <= '0;
      end
    end else if (bank_valid_q) begin
      history_size <= (history_size == 4'd8) ? 4'd8 : history_size + 4'd1;
      history[0]   <= bank_q;
      for (int m = 1; m < NUM_BANKS; m++) begin
        history[m] <= history[m-1];
      end
      for (int m = 0; m < NUM_BANKS; m++) begin
        if (bank_q == 3'(m)) begin
          bank_count[m] <= added_level;
        end else if ((history_size == 4'd8) && (history[NUM_BANKS-1] == 3'(m))) begin
          bank_count[m] <= bank_count[m] - 4'd1;
        end
      end
      if (share_code(added_level) > share_acc[bank_q]) begin
        share_acc[bank_q] <= share_code(added_level);
      end
    end
  end

  // CROSSING PASS
  // A beat across the switch round ends in the tail of one list and goes
  // on in the head of the other. Each client's list in the calendar in use
  // is read once around plus seven positions, from the position seven
  // before its end, and the list of the other calendar then once around
  // plus seven from its head, all through the same window. So the pass
  // gives the largest share of a beat in either list and across the
  // switch round, the last seven positions of the one followed by the first
  // seven of the other. Short lists are read around from the position
  // seven before their end. The pass runs after every build and after
  // every switch, and its result is valid for the calendar in use at its
  // start.
  logic                cross_pending;
  logic                cur_prev;
  logic                cur_changed;
  logic                cal_written;
  logic [6:0]          head_first;
  logic [6:0]          head_last;
  logic [6:0]          head_left;    // positions to read in the other list
  logic                head_empty;
  logic [6:0]          tail_start;

  assign cur_changed = (cur_cal != cur_prev);
  assign cal_written = cal_a_write || cal_b_write;

  always_comb begin
    case (count_read)
      7'd1:    tail_start = 7'd0;
      7'd2:    tail_start = 7'd1;
      7'd3:    tail_start = 7'd2;
      7'd4:    tail_start = 7'd1;
      7'd5:    tail_start = 7'd3;
      7'd6:    tail_start = 7'd5;
      default: tail_start = count_read - 7'd7;
    endcase
  end

  // PHASE CONTROL
  logic restart;
  logic client_last;

  assign restart     = (phase != IDLE) && (crossing ? (cal_written || cur_changed) : (sel ? cal_b_write : cal_a_write));
  assign client_last = (client == CLIENT_W'(NC - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_prev      <= 1'b0;
      cross_pending <= 1'b1;
      cross_valid   <= 1'b0;
      cross_from    <= 1'b0;
      cross_cal     <= 1'b0;
      head_first    <= '0;
      head_last     <= '0;
      head_left     <= '0;
      head_empty    <= 1'b1;
    end else begin
      cur_prev <= cur_cal;
      if (cal_written || cur_changed) begin
        cross_pending <= 1'b1;
        cross_valid   <= 1'b0;
      end

      if ((phase == IDLE) && !pending[0] && !pending[1] && cross_pending && !cal_written && !cur_changed) begin
        cross_pending <= 1'b0;
        cross_from    <= cur_cal;
        cross_cal     <= !cur_cal;
      end

      if (phase == XHEAD) begin
        head_first <= base_read;
        head_last  <= base_read + count_read - 7'd1;
        head_left  <= count_read + 7'd7;
        head_empty <= (count_read == '0);
        cross_cal  <= cross_from;
      end

      if (((phase == XRUNP) && (window_left == 7'd1)) || ((phase == XTAIL) && (count_read == '0))) begin
        cross_cal <= !cross_from;
      end

      if (phase == XWRITE) begin
        cross_cal <= !cross_from;
        if (client_last && !restart) begin
          cross_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase          <= IDLE;
      sel            <= 1'b0;
      pending        <= 2'b00;
      step           <= '0;
      client         <= '0;
      sum            <= '0;
      window_address <= '0;
      window_first   <= '0;
      window_last    <= '0;
      window_left    <= '0;
      window_empty   <= 1'b0;
    end else begin
      if (cal_a_write) begin
        pending[0] <= 1'b1;
      end
      if (cal_b_write) begin
        pending[1] <= 1'b1;
      end

      unique case (phase)
        IDLE: begin
          step <= '0;
          if (pending[0] && !cal_a_write) begin
            sel        <= 1'b0;
            pending[0] <= 1'b0;
            phase      <= WAIT;
          end else if (pending[1] && !cal_b_write) begin
            sel        <= 1'b1;
            pending[1] <= 1'b0;
            phase      <= WAIT;
          end else if (cross_pending && !cal_written && !cur_changed) begin
            client <= '0;
            phase  <= XHEAD;
          end
        end

        // Beats granted before the lists went invalid still read them.
        WAIT: begin
          step <= step + 7'd1;
          if (step == 7'(DRAIN - 1)) begin
            phase <= CLEAR;
          end
        end

        CLEAR: begin
          step  <= '0;
          phase <= COUNT;
        end

        COUNT: begin
          step <= step + 7'd1;
          if (step == 7'(NUM_SLOTS)) begin
            client <= '0;
            sum    <= '0;
            phase  <= PREFIX;
          end
        end

        PREFIX: begin
          sum    <= sum + count_read;
          client <= client + CLIENT_W'(1);
          if (client_last) begin
            step  <= '0;
            phase <= PLACE;
          end
        end

        PLACE: begin
          step <= step + 7'd1;
          if (step == 7'(NUM_SLOTS)) begin
            client <= '0;
            sum    <= '0;
            phase  <= REBASE;
          end
        end

        REBASE: begin
          sum    <= sum + count_read;
          client <= client + CLIENT_W'(1);
          if (client_last) begin
            client <= '0;
            phase  <= WLOAD;
          end
        end

        WLOAD: begin
          window_address <= base_read;
          window_first   <= base_read;
          window_last    <= base_read + count_read - 7'd1;
          window_left    <= count_read + 7'd7;
          window_empty   <= (count_read == '0);
          phase          <= (count_read == '0) ? WWRITE : WRUN;
        end

        WRUN: begin
          window_address <= (window_address == window_last) ? window_first : window_address + 7'd1;
          window_left    <= window_left - 7'd1;
          if (window_left == 7'd1) begin
            phase <= WDRAIN;
          end
        end

        WDRAIN: begin
          phase <= WWRITE;
        end

        WWRITE: begin
          client <= client + CLIENT_W'(1);
          phase  <= client_last ? IDLE : WLOAD;
        end

        XHEAD: begin
          phase <= XTAIL;
        end

        // A list that is empty in one calendar is read alone.
        XTAIL: begin
          window_empty <= (count_read == '0) && head_empty;
          if (count_read == '0) begin
            window_address <= head_first;
            window_first   <= head_first;
            window_last    <= head_last;
            window_left    <= head_left;
            phase          <= head_empty ? XWRITE : XRUNQ;
          end else begin
            window_address <= base_read + tail_start;
            window_first   <= base_read;
            window_last    <= base_read + count_read - 7'd1;
            window_left    <= count_read + 7'd7;
            phase          <= XRUNP;
          end
        end

        XRUNP: begin
          window_address <= (window_address == window_last) ? window_first : window_address + 7'd1;
          window_left    <= window_left - 7'd1;
          if (window_left == 7'd1) begin
            window_address <= head_first;
            window_first   <= head_first;
            window_last    <= head_last;
            window_left    <= head_left;
            phase          <= head_empty ? XDRAIN : XRUNQ;
          end
        end

        XRUNQ: begin
          window_address <= (window_address == window_last) ? window_first : window_address + 7'd1;
          window_left    <= window_left - 7'd1;
          if (window_left == 7'd1) begin
            phase <= XDRAIN;
          end
        end

        XDRAIN: begin
          phase <= XWRITE;
        end

        XWRITE: begin
          client <= client + CLIENT_W'(1);
          phase  <= client_last ? IDLE : XHEAD;
        end

        default: begin
          phase <= IDLE;
        end
      endcase

      if (restart) begin
        phase <= IDLE;
        step  <= '0;
      end
    end
  end

  // SHARED WRITE DATA
  logic [SLOT_W-1:0]    count_data;
  logic [SLOT_W-1:0]    base_data;
  logic [SLOT_W-1:0]    order_data;
  logic [NUM_BANKS*SHARE_W-1:0] share_data;

  assign count_data = (reset || (phase == CLEAR)) ? '0 : count_read + 7'd1;
  assign base_data  = reset ? '0 : ((phase == PLACE) ? base_read + 7'd1 : sum);
  assign order_data = reset ? '0 : position_q;
  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_share_data
    assign share_data[m*SHARE_W +: SHARE_W] = (reset || window_empty) ? '0 : share_acc[m];
  end

  // WRITE ENABLES AND CLOCK GATES
  // Every list word has a gate of its own, so the stored lists need no hold
  // multiplexers. A reset writes zeros, which matches an empty calendar.
  for (genvar x = 0; x < 2; x++) begin : g_cal
    logic building;

    assign building = (phase != IDLE) && !crossing && (sel == 1'(x));

    for (genvar c = 0; c < NC; c++) begin : g_client
      logic [SLOT_W-1:0]    count_word;
      logic [SLOT_W-1:0]    base_word;
      logic [NUM_BANKS*SHARE_W-1:0] share_word;
      logic count_write;
      logic base_write;
      logic result_write;
      logic count_clk;
      logic base_clk;
      logic result_clk;

      assign count_write  = reset || (building && ((phase == CLEAR)
                                     || ((phase == COUNT) && entry_used && (entry_client == CLIENT_W'(c)))));
      assign base_write   = reset || (building && ((((phase == PREFIX) || (phase == REBASE)) && (client == CLIENT_W'(c)))
                                     || ((phase == PLACE) && entry_used && (entry_client == CLIENT_W'(c)))));
      assign result_write = reset || (building && (phase == WWRITE) && (client == CLIENT_W'(c)));

      fxs_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_write),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      fxs_clock_gate u_base_gate (
        .clk       (clk),
        .enable    (base_write),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
      );

      fxs_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_write),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
      );

      always_ff @(posedge count_clk) begin
        count_word <= count_data;
      end

      always_ff @(posedge base_clk) begin
        base_word <= base_data;
      end

      always_ff @(posedge result_clk) begin
        share_word <= share_data;
      end

      assign list_base[(x*NC+c)*SLOT_W +: SLOT_W]       = base_word;
      assign list_count[(x*NC+c)*SLOT_W +: SLOT_W]      = count_word;
      assign list_share[(x*NC+c)*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W] = share_word;
    end

    for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_order
      logic [SLOT_W-1:0] order_word;
      logic order_write;
      logic order_clk;

      assign order_write = reset || (building && (phase == PLACE) && entry_used && (base_read == 7'(k)));

      fxs_clock_gate u_order_gate (
        .clk       (clk),
        .enable    (order_write),
        .scan_en   (scan_en),
        .gated_clk (order_clk)
      );

      always_ff @(posedge order_clk) begin
        order_word <= order_data;
      end

      assign list_order[(x*NUM_SLOTS+k)*SLOT_W +: SLOT_W] = order_word;
    end

    assign list_valid[x] = !pending[x] && !building;
  end

  for (genvar c = 0; c < NC; c++) begin : g_cross
    logic [NUM_BANKS*SHARE_W-1:0] share_word;
    logic                 cross_write;
    logic                 cross_clk;

    assign cross_write = reset || ((phase == XWRITE) && (client == CLIENT_W'(c)));

    fxs_clock_gate u_cross_gate (
      .clk       (clk),
      .enable    (cross_write),
      .scan_en   (scan_en),
      .gated_clk (cross_clk)
    );

    always_ff @(posedge cross_clk) begin
      share_word <= share_data;
    end

    assign cross_share[c*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W] = share_word;
  end

endmodule
