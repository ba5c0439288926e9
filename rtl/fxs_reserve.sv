// Grants of the client bus and the write-queue room that each grant reserves.
module fxs_reserve
  import fxs_pkg::*;
#(
  parameter int NUM_CLIENTS = 32
) (
  input  logic                             clk,
  input  logic                             reset,

  // CALENDARS AND THEIR SELECTION
  input  logic                             cfg_phy_mode,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_a,
  input  logic [NUM_SLOTS*CAL_ENTRY_W-1:0] cal_b,
  input  logic                             cur_cal,
  input  logic                             sw_valid,
  input  logic                             sw_cal,

  // PER-CLIENT DEMAND OF ONE BEAT
  // Blocks of one beat in a bank: none, one (mask), two (double) or the
  // peak (both).
  input  logic [NUM_CLIENTS*NUM_BANKS-1:0] demand_mask,
  input  logic [NUM_CLIENTS*NUM_BANKS-1:0] demand_double,
  input  logic [NUM_CLIENTS*4-1:0]         demand_peak,
  input  logic [NUM_CLIENTS-1:0]           demand_small,
  input  logic [NUM_CLIENTS-1:0]           eligible,
  input  logic [NUM_CLIENTS-1:0]           urgent,         // writes three rounds ahead of the reader or less
  input  logic [NUM_CLIENTS-1:0]           low_fill,       // writes two rounds ahead of the reader or less
  input  logic [NUM_CLIENTS-1:0]           relaxed,        // writes five rounds ahead of the reader or more
  input  logic [NUM_CLIENTS-1:0]           grant_unused,   // grant of cycle n-3 that carried no beat
  input  logic [NUM_CLIENTS-1:0]           behind,

  // BEAT IN THE INPUT REGISTER AND WRITE LANES, FOR THE CORRECTIONS
  input  logic                             beat_valid,
  input  logic [3:0]                       beat_count,
  input  logic [NUM_BANKS*4-1:0]           beat_bound,     // blocks per bank from the client's write position
  input  logic [NUM_BANKS*LANES-1:0]       wq_valid,

  output logic [NUM_CLIENTS-1:0]           ready_next
);

  localparam int NC = NUM_CLIENTS;
  localparam logic [2:0] TOKEN_CAP = 3'd2;

  // QUEUE BOUND
  // Grants decided in cycle n put their beat into the input register in
  // cycle n+3 and onto the write lanes in cycle n+7, and the bank queue
  // takes the lanes at edge n+8. Each queue drains one entry a cycle while
  // not empty, so Q(e+1) = max(Q(e) - 1, 0) + a(e-7) with a the blocks of
  // the grants of cycle e-7 in that bank. The bound follows the same rule
  // seven cycles ahead, V(n+1) = max(V(n) - 1, 0) + r(n), with r(n) the
  // largest per-bank bound of the grants of cycle n (one beat a cycle uses
  // them). The rule is monotone in both terms, so a <= r keeps Q(n+8) <=
  // V(n+1), and a grant is only given when max(V - 1, 0) + bound <= 8.
  //
  // Unrolled, V(n) is the largest of sum(r(i), i = k..n-1) - (n - 1 - k)
  // over k, and 0. Lowering r(j) by d lowers exactly the terms with k <= j,
  // so the bound with the lower amount is max(V - d, B_j), where B_j is the
  // same rule run from 0 over the grants after j. A tracker keeps B_j for
  // every grant still in flight. The amount is lowered twice: in cycle j+3
  // to the beat's block count (0 without a beat), or to the bank's count
  // from the client's write position where that is known, and in cycle
  // j+7 to the blocks on the bank's lanes. Each correction is registered and applied
  // one cycle later, the newer grant after the older.
  //
  // Every value below carries the newest reservation r(n-1) apart, in
  // newest, so that the grant decision does not pass an adder:
  //   V(n)     = bound_part + newest
  //   B_{n-k}  = tracker[k] + newest, for k = 3..8 (B_{n-1} = 0, B_{n-2} = newest)
  //   history[k] = amount of the grant of cycle n-1-k, k = 1..6

  logic [3:0] bound_part [NUM_BANKS];
  logic [3:0] newest     [NUM_BANKS];
  logic [3:0] tracker    [NUM_BANKS][3:8];
  logic [3:0] history    [NUM_BANKS][1:6];
  logic [3:0] early_cut  [NUM_BANKS];   // correction of the grant of cycle n-4
  logic [4:0] both_cut   [NUM_BANKS];   // with that of the grant of cycle n-8
  logic [3:0] early_amount [NUM_BANKS];
  logic [3:0] reserve_now  [NUM_BANKS];

  // TURNS OF THE CLIENTS
  logic [NC-1:0] has_token;    // small client with a grant kept
  logic [NC-1:0] big_has;      // big client with a grant kept
  logic [NC-1:0] big_ok;
  logic [2:0]    big_tokens [NC];
  logic [NC-1:0] polled;       // small client granted by the round robin in this period
  logic [NC-1:0] recent;       // the same in the last period of four cycles
  logic [NC-1:0] retry_next;   // pointer candidate offered again in the next cycle
  logic [NC-1:0] later_next;
  logic [NC-1:0] retry_later;  // a second one, offered after it

  // ROOM OF EACH BANK
  // room_ok[m][p]: a bound of p blocks fits in bank m in this cycle.
  logic [8:0] room_ok [NUM_BANKS];

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_room
    logic [4:0] level;

    assign level = {1'b0, bound_part[m]} + {1'b0, newest[m]};

    for (genvar p = 0; p <= 8; p++) begin : g_step
      assign room_ok[m][p] = (level + 5'(p) <= 5'd9);
    end
  end

  // GRANT POINTER
  // The pointer steps nine positions a cycle, modulo the calendar length.
  // Nine is prime to 40 and 80, so every position is visited once a pass,
  // and a client that owns a run of neighbouring positions is offered its
  // grants spread over the pass instead of in a burst.
  localparam logic [6:0] POINTER_STEP = 7'd9;

  logic [6:0] pointer;
  logic [6:0] positions;
  logic [7:0] pointer_sum;

  assign positions   = cfg_phy_mode ? 7'd40 : 7'd80;
  assign pointer_sum = {1'b0, pointer} + {1'b0, POINTER_STEP};

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (pointer_sum >= {1'b0, positions}) begin
      pointer <= 7'(pointer_sum - {1'b0, positions});
    end else begin
      pointer <= pointer_sum[6:0];
    end
  end

  logic [CAL_ENTRY_W-1:0] entry_a;
  logic [CAL_ENTRY_W-1:0] entry_b;
  logic [CAL_ENTRY_W-1:0] entry_cur;
  logic [CAL_ENTRY_W-1:0] entry_sw;

  always_comb begin
    entry_a = '0;
    entry_b = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if (pointer == 7'(k)) begin
        entry_a = cal_a[k*CAL_ENTRY_W +: CAL_ENTRY_W];
        entry_b = cal_b[k*CAL_ENTRY_W +: CAL_ENTRY_W];
      end
    end
  end

  assign entry_cur = cur_cal ? entry_b : entry_a;
  assign entry_sw  = sw_cal ? entry_b : entry_a;

  function automatic logic [NC-1:0] demand_mask_bank(input int m);
    for (int c = 0; c < NC; c++) begin
      demand_mask_bank[c] = demand_mask[c*NUM_BANKS+m] | demand_double[c*NUM_BANKS+m];
    end
  endfunction

  // WAITING AND STARVATION
  // The age of a small client counts periods of four cycles in which it
  // stayed eligible without a grant while it kept one or was urgent. From
  // age 2 it goes before younger clients in the round robin. From age 3,
  // after 12 to 16 cycles, an urgent one can become the starving client.
  // It is the round robin candidate of the cycle in which it is chosen, and
  // from that cycle until its grant no other client that uses one of its
  // banks is granted. One client starves at a time. A client that is not
  // urgent never starves, because its bar holds up every big client that
  // shares one of its banks, and those then fall behind their calendar rate.
  logic [3:0]           tick_count;
  logic                 tick;
  logic                 poll_tick;
  logic [2:0]           age [NC];
  logic [NC-1:0]        waiting;
  logic [NC-1:0]        older;
  logic [NC-1:0]        aged;
  logic                 starve_valid;
  logic [NC-1:0]        starve_hot;
  logic                 starve_granted;
  logic [NC-1:0]        barred;

  assign tick      = (tick_count[1:0] == 2'd3);
  assign poll_tick = (tick_count == 4'd15);
  assign waiting = demand_small & eligible & (has_token | urgent) & ~polled;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  for (genvar c = 0; c < NC; c++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset || !waiting[c] || ready_next[c]) begin
        age[c] <= '0;
      end else if (tick && (age[c] != 3'd7)) begin
        age[c] <= age[c] + 3'd1;
      end
    end

    assign older[c] = (age[c] >= 3'd2);
    assign aged[c]  = (age[c] >= 3'd3) && urgent[c];
  end

  logic [NC-1:0] starve_first;

  always_comb begin
    starve_first = '0;
    for (int c = NC - 1; c >= 0; c--) begin
      if (aged[c]) begin
        starve_first = NC'(1) << c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      starve_valid <= 1'b0;
      starve_hot   <= '0;
    end else if (starve_valid) begin
      if (~|(starve_hot & waiting) || starve_granted) begin
        starve_valid <= 1'b0;
        starve_hot   <= '0;
      end
    end else begin
      starve_valid <= |aged;
      starve_hot   <= starve_first;
    end
  end

  // A small client that is behind has no deadline, because it restarts
  // LOW_WM rounds ahead of the reader whenever its beat comes. It waits
  // while a client that shares one of its banks is urgent, so that its
  // restart beat does not take the queue room of that client's next beat.
  logic [NUM_BANKS-1:0] urgent_mask;
  logic [NC-1:0]        yielding;

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      urgent_mask[m] = |(urgent & eligible & demand_mask_bank(m));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      yielding <= '0;
    end else begin
      for (int c = 0; c < NC; c++) begin
        yielding[c] <= behind[c] && demand_small[c]
                       && |((demand_mask[c*NUM_BANKS +: NUM_BANKS] | demand_double[c*NUM_BANKS +: NUM_BANKS]) & urgent_mask);
      end
    end
  end

  // The bar is registered from the next state of the starving client, so
  // that it holds from the cycle of the choice. Only the end by the grant
  // comes late, as one gate after the grant order.
  logic [NUM_BANKS-1:0] held_mask;
  logic [NUM_BANKS-1:0] first_mask;
  logic                 held_waits;
  logic [NC-1:0]        bar_held;
  logic [NC-1:0]        bar_first;

  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      held_mask[m]  = |(starve_hot & demand_mask_bank(m));
      first_mask[m] = |(starve_first & demand_mask_bank(m));
    end
  end

  assign held_waits = |(starve_hot & waiting);

  for (genvar c = 0; c < NC; c++) begin : g_bar
    logic [NUM_BANKS-1:0] banks;

    assign banks        = demand_mask[c*NUM_BANKS +: NUM_BANKS] | demand_double[c*NUM_BANKS +: NUM_BANKS];
    assign bar_held[c]  = held_waits && !starve_hot[c] && |(banks & held_mask);
    assign bar_first[c] = |aged && !starve_first[c] && |(banks & first_mask);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      barred <= '0;
    end else if (starve_valid) begin
      barred <= bar_held & {NC{!starve_granted}};
    end else begin
      barred <= bar_first;
    end
  end

  // CANDIDATES, ONE-HOT AND REGISTERED
  // The pointer offers the owners of its position. Clients that are
  // eligible and hold a token also take turns in a round robin, the
  // starving client first, then small clients that are urgent, big
  // clients, and small clients that have waited. The room check comes
  // with the grant.
  logic [NC-1:0] pass_cur;
  logic [NC-1:0] pass_sw;
  logic [NC-1:0] hit_cur;
  logic [NC-1:0] hit_sw;
  logic [NC-1:0] hit_small;
  logic [NC-1:0] hit_retry;
  logic          small_first;     // the round robin candidate is small and urgent or starving
  logic [NC-1:0] small_ok;
  logic [NC-1:0] small_pick;
  logic [NC-1:0] turn_last;     // last client picked, lowest priority next
  logic [2:0]    tokens [NC];

  for (genvar c = 0; c < NC; c++) begin : g_pass
    assign pass_cur[c] = entry_cur[CAL_ENTRY_W-1] && (entry_cur[CLIENT_W-1:0] == CLIENT_W'(c));
    assign pass_sw[c]  = sw_valid && entry_sw[CAL_ENTRY_W-1] && (entry_sw[CLIENT_W-1:0] == CLIENT_W'(c));
  end

  // TOKENS OF THE SMALL CLIENTS
  // A small client earns a token each time the pointer passes one of its
  // positions and spends one per grant, so it gets no more grants than a
  // big client of the same slots, however often it is eligible. Every
  // grant reserves a full beat, and a client granted whenever eligible
  // would hold its bank with beats of one or two blocks. Two tokens can be
  // kept, so a grant is not lost to a short wait. A grant that carried no
  // beat gives its token back when the beat would have been sampled,
  // because a scheduler that sends full beats lets grants pass while it
  // gathers blocks. An urgent client needs no token. The token of a pass
  // comes in the cycle in which the owner is offered, and goes with the
  // grant if there is one.
  for (genvar c = 0; c < NC; c++) begin : g_token
    logic [2:0] earned;
    logic [3:0] total;

    assign earned = {2'd0, hit_cur[c] || hit_sw[c]} + {2'd0, grant_unused[c]};
    assign total  = {1'b0, tokens[c]} + {1'b0, earned} - {3'd0, ready_next[c]};

    always_ff @(posedge clk) begin
      if (reset || !demand_small[c]) begin
        tokens[c] <= '0;
      end else if (total[3]) begin
        tokens[c] <= '0;
      end else begin
        tokens[c] <= (total > {1'b0, TOKEN_CAP}) ? TOKEN_CAP : total[2:0];
      end
    end

    assign has_token[c] = (tokens[c] != 3'd0);
  end

  // One round robin grant in sixteen cycles at most, or in four for an
  // urgent client: an unused grant holds a full beat of its banks until
  // its beat is due. The period is not tied to the round, so that the
  // grants of an idle client do not keep one phase against its slots.

  always_ff @(posedge clk) begin
    if (reset || poll_tick) begin
      polled <= '0;
    end else begin
      polled <= polled | (hit_small & ready_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || tick) begin
      recent <= '0;
    end else begin
      recent <= recent | (hit_small & ready_next);
    end
  end

  assign small_ok = demand_small & eligible & ~barred & ~yielding & ((has_token & ~polled) | (urgent & ~recent));
  assign big_ok   = ~demand_small & eligible & ~barred & big_has;

  function automatic logic [NC-1:0] next_turn(input logic [NC-1:0] request, input logic [NC-1:0] last);
    logic [2*NC-1:0] wide;
    logic [2*NC-1:0] after;
    logic            found;
    logic            seen;

    wide      = {request, request};
    next_turn = '0;
    found     = 1'b0;
    seen      = 1'b0;
    for (int i = 0; i < 2 * NC; i++) begin
      after[i] = seen;
      if (i < NC) begin
        seen = seen || last[i];
      end
    end
    for (int i = 0; i < 2 * NC; i++) begin
      if (!found && wide[i] && after[i]) begin
        next_turn = next_turn | (NC'(1) << (i % NC));
        found     = 1'b1;
      end
    end
  endfunction

  logic [NC-1:0] pick_urgent;
  logic [NC-1:0] pick_big;
  logic [NC-1:0] pick_older;
  logic [NC-1:0] pick_any;

  assign pick_urgent = next_turn(small_ok & urgent, turn_last);
  assign pick_big    = next_turn(big_ok, turn_last);
  assign pick_older  = next_turn(small_ok & older, turn_last);
  assign pick_any    = next_turn(small_ok, turn_last);

  always_comb begin
    if (starve_valid && |(starve_hot & small_ok)) begin
      small_pick = starve_hot;
    end else if (!starve_valid && |(starve_first & small_ok)) begin
      small_pick = starve_first;
    end else if (|pick_urgent) begin
      small_pick = pick_urgent;
    end else if (|pick_big) begin
      small_pick = pick_big;
    end else if (|pick_older) begin
      small_pick = pick_older;
    end else begin
      small_pick = pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_cur     <= '0;
      hit_sw      <= '0;
      hit_small   <= '0;
      small_first <= 1'b0;
      hit_retry   <= '0;
      retry_later <= '0;
      turn_last   <= NC'(1) << (NC - 1);
    end else begin
      hit_cur     <= pass_cur;
      hit_sw      <= pass_sw;
      hit_small   <= small_pick;
      small_first <= |(small_pick & demand_small & (urgent | starve_hot));
      hit_retry   <= retry_next;
      retry_later <= later_next;
      if (|small_pick) begin
        turn_last   <= small_pick;
      end
    end
  end

  // HUNGRY BIG CLIENTS
  // A big client that is eligible and urgent is also offered a grant in a
  // cycle in which no other client is granted, so that an idle bus makes
  // up the offers it lost to bars and urgent small clients. Those with a
  // fill of 2 or less go first. The owner of the coming pointer position
  // is left out, because the pointer offers it anyway.
  logic [NC-1:0] hungry_ok;
  logic [NC-1:0] pick_lowest;
  logic [NC-1:0] pick_hungry;
  logic [NC-1:0] hungry_pick;
  logic [NC-1:0] hit_hungry;
  logic [NC-1:0] hungry_last;

  assign hungry_ok   = ~demand_small & eligible & urgent & ~barred & ~pass_cur & ~pass_sw;
  assign pick_lowest = next_turn(hungry_ok & low_fill, hungry_last);
  assign pick_hungry = next_turn(hungry_ok, hungry_last);
  assign hungry_pick = (|pick_lowest) ? pick_lowest : pick_hungry;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_hungry  <= '0;
      hungry_last <= NC'(1) << (NC - 1);
    end else begin
      hit_hungry <= hungry_pick;
      if (|hungry_pick) begin
        hungry_last <= hungry_pick;
      end
    end
  end

  // CANDIDATE BOUNDS
  logic [NUM_BANKS-1:0] mask_x   [5];
  logic [NUM_BANKS-1:0] double_x [5];
  logic [3:0]           peak_x   [5];
  logic [NC-1:0]        hit_x    [5];

  assign hit_x[0] = hit_cur;
  assign hit_x[1] = hit_sw & {NC{sw_valid}};
  assign hit_x[2] = hit_small;
  assign hit_x[3] = hit_retry;
  assign hit_x[4] = hit_hungry;

  always_comb begin
    for (int x = 0; x < 5; x++) begin
      mask_x[x]   = '0;
      double_x[x] = '0;
      peak_x[x]   = '0;
      for (int c = 0; c < NC; c++) begin
        mask_x[x]   = mask_x[x] | (demand_mask[c*NUM_BANKS +: NUM_BANKS] & {NUM_BANKS{hit_x[x][c]}});
        double_x[x] = double_x[x] | (demand_double[c*NUM_BANKS +: NUM_BANKS] & {NUM_BANKS{hit_x[x][c]}});
        peak_x[x]   = peak_x[x] | (demand_peak[c*4 +: 4] & {4{hit_x[x][c]}});
      end
    end
  end

  // GRANTS
  logic [NC-1:0] allowed;
  logic [4:0]    fit_x;
  logic [4:0]    granted_x;
  logic [NC-1:0] offered;

  assign allowed = eligible & ~barred & ~yielding;

  always_comb begin
    for (int x = 0; x < 5; x++) begin
      fit_x[x] = 1'b1;
      for (int m = 0; m < NUM_BANKS; m++) begin
        if (mask_x[x][m] && double_x[x][m] && !((peak_x[x] <= 4'd8) && room_ok[m][peak_x[x]])) begin
          fit_x[x] = 1'b0;
        end
        if (!mask_x[x][m] && double_x[x][m] && !room_ok[m][2]) begin
          fit_x[x] = 1'b0;
        end
      end
    end
  end

  // GRANT ORDER
  // The bus carries one beat a cycle, and a scheduler that finds two
  // clients ready sends one of them, so grants are given one at a time. A
  // small client that is urgent or starving goes first. Then the second
  // chance goes before the pointer's owners, which move to the second
  // chance of the next cycle, so that a big client's turn is only late,
  // not lost. The round robin takes the cycles left. Only the owners of one
  // position in both calendars near a switch are ready together.
  logic [1:0] big_x;       // the pointer candidate has eight slots or more
  logic [4:0] askable;     // eligible candidate present
  logic [4:0] ok_x;        // and it fits
  logic       small_go;
  logic       retry_go;
  logic       pointer_go;

  for (genvar x = 0; x < 5; x++) begin : g_ask
    logic [NC-1:0] able;

    assign able       = (x == 2) ? (allowed & (has_token | big_has | (urgent & ~recent))) : allowed;
    assign askable[x] = |(hit_x[x] & able);
    assign ok_x[x]    = askable[x] && fit_x[x];
  end

  assign big_x[0] = |(hit_cur & ~demand_small);
  assign big_x[1] = |(hit_x[1] & ~demand_small);

  // An urgent small client waits for a small owner's own position, so that
  // owners of one bank keep their turns.
  // It waits only when that owner is granted, that is when it fits and no
  // second chance takes the cycle.
  logic owner_wait;

  // A hungry big client goes ahead of a big owner or second chance that
  // writes five rounds ahead or more. That one keeps its turn as a second
  // chance, and has two rounds of slack before it is urgent itself. Small
  // owners keep their turns, because their beats need an almost empty bank.
  logic cur_holds;
  logic sw_holds;
  logic retry_holds;
  logic hungry_go;

  assign cur_holds   = |(hit_cur & (demand_small | ~relaxed));
  assign sw_holds    = |(hit_x[1] & (demand_small | ~relaxed));
  assign retry_holds = |(hit_retry & ~relaxed);

  assign owner_wait   = ok_x[0] && !big_x[0] && !ok_x[3];
  assign small_go     = ok_x[2] && small_first && !owner_wait;
  assign hungry_go    = ok_x[4] && !small_go && !(ok_x[3] && retry_holds)
                        && !(ok_x[0] && cur_holds) && !(ok_x[1] && sw_holds);
  assign retry_go     = ok_x[3] && !small_go && !hungry_go;
  assign pointer_go   = !small_go && !retry_go && !hungry_go;
  assign granted_x[0] = ok_x[0] && pointer_go;
  assign granted_x[1] = ok_x[1] && pointer_go;
  assign granted_x[3] = retry_go;
  assign granted_x[2] = ok_x[2] && !hungry_go && (small_go || (!askable[0] && !askable[1] && !askable[3]));
  assign granted_x[4] = hungry_go;

  always_comb begin
    offered = '0;
    for (int x = 0; x < 5; x++) begin
      offered = offered | (hit_x[x] & {NC{granted_x[x]}});
    end
  end

  logic [3:0] starve_offer;

  for (genvar x = 0; x < 4; x++) begin : g_starve_offer
    assign starve_offer[x] = |(hit_x[x] & starve_hot);
  end

  assign starve_granted = |(starve_offer & granted_x);

  assign ready_next = offered;

  // SECOND CHANCE
  // A pointer candidate that is eligible but not granted is offered again
  // in the next cycle, in front of that cycle's owner, which moves one
  // cycle on in its turn. A small client's grant fills its bank for a cycle
  // or two, and with periodic calendars that cycle can fall on the same
  // position of a big client in every pass of the pointer. Two deferred
  // grants are kept in order, so that a second chance that is refused or
  // passed over again does not push out the owner deferred behind it.
  logic [NC-1:0] deferred [4];

  assign deferred[0] = (askable[3] && !granted_x[3]) ? hit_retry : '0;
  assign deferred[1] = retry_later & allowed;
  assign deferred[2] = (askable[0] && big_x[0] && !granted_x[0]) ? hit_cur : '0;
  assign deferred[3] = (askable[1] && big_x[1] && !granted_x[1]) ? hit_x[1] : '0;

  always_comb begin
    retry_next = '0;
    later_next = '0;
    for (int k = 3; k >= 0; k--) begin
      if (|deferred[k]) begin
        later_next = retry_next;
        retry_next = deferred[k];
      end
    end
  end

  // TOKENS OF THE BIG CLIENTS
  // A big client keeps an offer that the bar takes, and one that is
  // deferred when two second chances are already kept. It is offered the
  // grant again by the round robin, in a cycle in which no other client is
  // ready, and loses it if no beat comes.
  logic [NC-1:0] pushed_out;
  logic [NC-1:0] bar_lost;

  assign pushed_out = (deferred[0] | deferred[1] | deferred[2] | deferred[3]) & ~retry_next & ~later_next;
  assign bar_lost   = ~demand_small & eligible & barred & (hit_cur | hit_x[1] | hit_retry | retry_later);

  for (genvar c = 0; c < NC; c++) begin : g_big_token
    logic       earned;
    logic       spent;
    logic [2:0] total;

    assign earned = pushed_out[c] || bar_lost[c];
    assign spent  = hit_small[c] && granted_x[2] && big_has[c];
    assign total  = big_tokens[c] + {2'd0, earned} - {2'd0, spent};

    always_ff @(posedge clk) begin
      if (reset || demand_small[c]) begin
        big_tokens[c] <= '0;
      end else if (total > TOKEN_CAP) begin
        big_tokens[c] <= TOKEN_CAP;
      end else begin
        big_tokens[c] <= total;
      end
    end

    assign big_has[c] = (big_tokens[c] != 3'd0);
  end

  // RESERVATION OF THIS CYCLE'S GRANTS
  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      reserve_now[m] = '0;
      for (int x = 0; x < 5; x++) begin
        logic [3:0] bound;
        bound = double_x[x][m] ? (mask_x[x][m] ? peak_x[x] : 4'd2) : (mask_x[x][m] ? 4'd1 : 4'd0);
        if (granted_x[x] && (bound > reserve_now[m])) begin
          reserve_now[m] = bound;
        end
      end
    end
  end

  // CORRECTIONS, MEASURED ONE CYCLE BEFORE THEY ARE APPLIED
  // The beat of the grant of cycle n-3 is in the input register, and the
  // lanes of the grant of cycle n-7 are on wq_valid.
  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_measure
    logic [3:0] lane_blocks;
    logic [3:0] early_next;
    logic [3:0] late_next;

    always_comb begin
      lane_blocks = '0;
      for (int j = 0; j < LANES; j++) begin
        lane_blocks = lane_blocks + {3'd0, wq_valid[m*LANES+j]};
      end
    end

    logic [3:0] bound;
    logic [3:0] early_cap;

    assign bound           = beat_bound[m*4 +: 4];
    assign early_cap       = (bound < beat_count) ? bound : beat_count;
    assign early_amount[m] = !beat_valid ? 4'd0 : ((early_cap < history[m][2]) ? early_cap : history[m][2]);
    assign early_next      = history[m][2] - early_amount[m];
    assign late_next       = (lane_blocks < history[m][6]) ? history[m][6] - lane_blocks : 4'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        early_cut[m] <= '0;
        both_cut[m]  <= '0;
      end else begin
        early_cut[m] <= early_next;
        both_cut[m]  <= {1'b0, early_next} + {1'b0, late_next};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (lane_blocks <= history[m][6]);
      end
    end
  end

  // BOUND AND TRACKER UPDATE
  // With c_e the correction of grant n-4 and c_l that of grant n-8:
  //   V' = max(V - c_l - c_e, B_{n-8} - c_e, B_{n-4})
  //   B_{n-k}' = max(B_{n-k} - c_e, B_{n-4}) for k = 5..7
  // and every value then takes one drain and this cycle's reservation.
  // newest is common to all terms, so it is added after the maximum.
  function automatic logic [3:0] drained(input logic signed [6:0] part, input logic [3:0] add);
    logic signed [6:0] total;
    total = part + $signed({3'b000, add}) - 7'sd1;
    drained = (total < 7'sd0) ? 4'd0 : total[3:0];
  endfunction

  function automatic logic signed [6:0] widen(input logic [4:0] value);
    widen = $signed({2'b00, value});
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int m = 0; m < NUM_BANKS; m++) begin
        bound_part[m] <= '0;
        newest[m]     <= '0;
        for (int k = 3; k <= 8; k++) begin
          tracker[m][k] <= '0;
        end
        for (int k = 1; k <= 6; k++) begin
          history[m][k] <= '0;
        end
      end
    end else begin
      for (int m = 0; m < NUM_BANKS; m++) begin
        logic signed [6:0] own;
        logic signed [6:0] late_term;
        logic signed [6:0] anchor;
        logic signed [6:0] corrected;
        logic signed [6:0] aged_term [5:7];

        own       = widen({1'b0, bound_part[m]}) - widen(both_cut[m]);
        late_term = widen({1'b0, tracker[m][8]}) - widen({1'b0, early_cut[m]});
        anchor    = widen({1'b0, tracker[m][4]});
        corrected = own;
        if (late_term > corrected) begin
          corrected = late_term;
        end
        if (anchor > corrected) begin
          corrected = anchor;
        end
        for (int k = 5; k <= 7; k++) begin
          aged_term[k] = widen({1'b0, tracker[m][k]}) - widen({1'b0, early_cut[m]});
          if (anchor > aged_term[k]) begin
            aged_term[k] = anchor;
          end
        end

        bound_part[m]  <= drained(corrected, newest[m]);
        newest[m]      <= reserve_now[m];
        tracker[m][3]  <= drained(7'sd0, newest[m]);
        tracker[m][4]  <= drained(widen({1'b0, tracker[m][3]}), newest[m]);
        tracker[m][5]  <= drained(anchor, newest[m]);
        tracker[m][6]  <= drained(aged_term[5], newest[m]);
        tracker[m][7]  <= drained(aged_term[6], newest[m]);
        tracker[m][8]  <= drained(aged_term[7], newest[m]);
        history[m][1]  <= newest[m];
        history[m][2]  <= history[m][1];
        history[m][3]  <= early_amount[m];
        history[m][4]  <= history[m][3];
        history[m][5]  <= history[m][4];
        history[m][6]  <= history[m][5];
      end
    end
  end

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_bound_check
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ({1'b0, bound_part[m]} + {1'b0, newest[m]} <= 5'(QUEUE_DEPTH));
      end
    end
  end

endmodule
