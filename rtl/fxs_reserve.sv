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
  // The share of one beat in each bank (share_code of fxs_pkg).
  input  logic [NUM_CLIENTS*NUM_BANKS*SHARE_W-1:0] demand_share,
  input  logic [NUM_CLIENTS-1:0]           demand_single,  // one slot in every calendar it may write
  input  logic [NUM_CLIENTS*3-1:0]         token_cap,
  input  logic [NUM_CLIENTS-1:0]           eligible,
  input  logic [NUM_CLIENTS-1:0]           urgent,         // writes three rounds ahead of the reader or less
  input  logic [NUM_CLIENTS-1:0]           low_fill,       // writes two rounds ahead of the reader or less
  input  logic [NUM_CLIENTS-1:0]           write_packet,   // inside a packet at its write position
  input  logic [NUM_CLIENTS-1:0]           grant_unused,   // grant of cycle n-3 that carried no beat
  input  logic [NUM_CLIENTS-1:0]           behind,
  input  logic [NUM_CLIENTS-1:0]           ready_q,        // grants of cycle n-1
  input  logic [NUM_CLIENTS-1:0]           ready_last,     // grants of cycle n-2

  // BEAT IN THE INPUT REGISTER AND WRITE LANES, FOR THE CORRECTIONS
  input  logic                             beat_valid,
  input  logic [3:0]                       beat_count,
  input  logic [NUM_BANKS*4-1:0]           beat_bound,     // blocks per bank from the client's write position
  input  logic [NUM_BANKS*LANES-1:0]       wq_valid,

  output logic [NUM_CLIENTS-1:0]           ready_next
);

  localparam int NC = NUM_CLIENTS;
  localparam int NX = 6;              // candidates checked in a cycle

  // QUEUE BOUND
  // Grants decided in cycle n put their beat into the input register in
  // cycle n+3 and onto the write lanes in cycle n+7, and the bank queue
  // takes the lanes at edge n+8. Each queue drains one entry a cycle while
  // not empty, so Q(e+1) = max(Q(e) - 1, 0) + a(e-7) with a the blocks of
  // the grants of cycle e-7 in that bank. The bound follows the same rule
  // seven cycles ahead, V(n+1) = max(V(n) - 1, 0) + r(n), with r(n) the
  // largest per-bank bound of the grants of cycle n (one beat a cycle uses
  // them). The rule is monotone in both terms, so a <= r keeps Q(n+8) <=
  // V(n+1), and a grant is only given when max(V - 1, 0) + bound <= QUEUE_DEPTH.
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

  // ROOM OF EACH BANK
  // A share fits in bank m when its blocks are at most QUEUE_DEPTH + 1 less
  // the bank's level. room_ok[m] is the largest share code that fits in
  // this cycle and room_ahead[m] the one that fits after one more drain
  // (share_code of fxs_pkg, where code 7 stands for 8 blocks). Codes 0 and
  // 1 always fit, since no bound exceeds QUEUE_DEPTH, and are not checked.
  logic [SHARE_W-1:0] room_ok    [NUM_BANKS];
  logic [SHARE_W-1:0] room_ahead [NUM_BANKS];

  function automatic logic [SHARE_W-1:0] largest_fit(input logic [4:0] level, input logic [4:0] limit);
    logic [4:0] free;
    free = (level >= limit) ? 5'd0 : limit - level;
    if (free >= 5'd8) begin
      largest_fit = 3'd7;
    end else if (free == 5'd7) begin
      largest_fit = 3'd6;
    end else begin
      largest_fit = free[2:0];
    end
  endfunction

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_room
    logic [4:0] level;

    assign level         = {1'b0, bound_part[m]} + {1'b0, newest[m]};
    assign room_ok[m]    = largest_fit(level, 5'(QUEUE_DEPTH + 1));
    assign room_ahead[m] = largest_fit(level, 5'(QUEUE_DEPTH + 2));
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

  // TOKENS
  // Each visit of a position gives its owner a token, in the cycle in which
  // the owner is offered, and every grant that is not urgent spends one. A
  // client keeps at most its cap, about two rounds of its blocks. A behind
  // client's grant that carried no beat gives its token back when the beat
  // would have been sampled, since the client has nothing in flight until
  // its source restarts.
  //
  // A one-slot client that is not behind is served by its fill. Its urgent
  // grants spend its tokens too, and it is granted by a token only with
  // its tokens at the cap, that is when it writes faster than its slot.
  logic [2:0]    tokens [NC];
  logic [NC-1:0] has_token;
  logic [NC-1:0] full;
  logic [NC-1:0] single_now;   // one slot and not behind: served by its fill
  logic [NC-1:0] by_fill;
  logic [NC-1:0] spent;
  logic [NC-1:0] spent_1;
  logic [NC-1:0] spent_2;
  logic [NC-1:0] spent_3;
  logic [NC-1:0] given_back;
  logic [NC-1:0] hit_cur;
  logic [NC-1:0] hit_sw;

  always_ff @(posedge clk) begin
    if (reset) begin
      spent_1 <= '0;
      spent_2 <= '0;
      spent_3 <= '0;
    end else begin
      spent_1 <= spent;
      spent_2 <= spent_1;
      spent_3 <= spent_2;
    end
  end

  assign given_back = grant_unused & spent_3 & behind;

  for (genvar c = 0; c < NC; c++) begin : g_token
    logic [2:0] cap;
    logic [3:0] total;

    assign cap   = token_cap[c*3 +: 3];
    assign total = {1'b0, tokens[c]} + {3'd0, hit_cur[c] || hit_sw[c]} + {3'd0, given_back[c]}
                   - {3'd0, spent[c]};

    always_ff @(posedge clk) begin
      if (reset) begin
        tokens[c] <= '0;
      end else if (total > {1'b0, cap}) begin
        tokens[c] <= cap;
      end else begin
        tokens[c] <= total[2:0];
      end
    end

    assign has_token[c] = (tokens[c] != 3'd0);
    assign full[c]      = ({1'b0, tokens[c]} + {3'd0, hit_cur[c] || hit_sw[c]} >= {1'b0, cap});
  end

  assign single_now = demand_single & ~behind;
  assign by_fill    = single_now & ~full;

  // CANDIDATES, CHOSEN A CYCLE AHEAD
  // An urgent client (fill of 3 or less) needs no token, but waits four
  // cycles from its last grant, the time its beat takes to reach its
  // context. Two urgent clients are taken, those at a fill of 2 or less
  // first, then those whose beat puts five blocks or more into one queue,
  // then the others, and two token holders, each group in turn after the
  // last one granted. Among those at a fill of 2 or less, the clients
  // whose last grant carried no beat and whose last written block is not
  // inside a packet come last: a stopped source leaves its client so, and
  // its grants would keep the turn from a client inside a packet. A client
  // of the last group fits without emptying a queue, so it is not held for
  // at a fill of 3. The turn of the urgent
  // clients moves only when the first one is granted, so that a held
  // client is not passed over by the second. The room is checked only in
  // the grant cycle.
  logic [NC-1:0] heavy;        // five blocks or more of a beat in one queue
  logic [NC-1:0] pool_low;
  logic [NC-1:0] pool_heavy;
  logic [NC-1:0] pool_rest;
  logic [NC-1:0] pool_idle;    // the same at a fill of 2 or less, unused and between packets
  logic [NC-1:0] pool_token;
  logic [NC-1:0] pool_busy;    // token holders that are not short and fit after one drain
  logic [NC-1:0] fit_ahead;
  logic [NC-1:0] fit_soon;     // fit_ahead of the cycle before
  logic [NC-1:0] token_soon;   // holds a token in the next cycle, counting this cycle's visit
  logic [NC-1:0] urgent_last;
  logic [NC-1:0] token_last;
  logic [NC-1:0] pick_u1;
  logic [NC-1:0] pick_u2;
  logic [NC-1:0] pick_k1;
  logic [NC-1:0] pick_k2;
  logic [NC-1:0] hit_u1;
  logic [NC-1:0] hit_u2;
  logic [NC-1:0] hit_k1;
  logic [NC-1:0] hit_k2;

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

  for (genvar c = 0; c < NC; c++) begin : g_heavy
    logic [NUM_BANKS-1:0] five;

    for (genvar m = 0; m < NUM_BANKS; m++) begin : g_bank
      assign five[m] = (demand_share[(c*NUM_BANKS+m)*SHARE_W +: SHARE_W] >= 3'd5);
    end

    assign heavy[c] = |five;
  end

  // CLIENTS SHORT OF A BEAT
  // A grant whose beat is short or missing marks its client short until a
  // grant of it carries a full beat. A short owner that is not behind
  // yields to a token holder that is not short, and a short token holder
  // is the last choice among the token holders. Tokens come at 1.28 times
  // the calendar rate, so a source at its rate has no full beat at about a
  // fifth of its grants, and those grants would take the cycles that the
  // other clients need.
  //
  // An urgent client at a fill of 3 yields only after a grant that carried
  // no beat at all. A source that sends what it holds has a short beat at
  // most urgent grants, and such a client must not be passed over near its
  // low watermark.
  logic [NC-1:0] ready_third;  // grants of cycle n-3
  logic [NC-1:0] short_last;
  logic [NC-1:0] short_now;
  logic [NC-1:0] unused_last;  // last grant carried no beat
  logic [NC-1:0] unused_now;
  logic [NC-1:0] idle_now;     // unused and between packets at its write position

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_third <= '0;
      short_last  <= '0;
      unused_last <= '0;
    end else begin
      ready_third <= ready_last;
      short_last  <= (ready_third & (grant_unused | {NC{beat_count < 4'd8}})) | (~ready_third & short_last);
      unused_last <= (ready_third & grant_unused) | (~ready_third & unused_last);
    end
  end

  assign short_now  = short_last & ~behind;
  assign unused_now = unused_last & ~behind;

  assign idle_now   = unused_now & ~write_packet;
  assign pool_low   = eligible & urgent & low_fill & ~idle_now & ~ready_q & ~ready_last;
  assign pool_idle  = eligible & urgent & low_fill & idle_now & ~ready_q & ~ready_last;
  assign pool_heavy = eligible & urgent & ~low_fill & heavy & ~ready_q & ~ready_last;
  assign pool_rest  = eligible & urgent & ~low_fill & ~heavy & ~ready_q & ~ready_last;
  assign pool_token = eligible & has_token & ~by_fill;
  assign pool_busy  = pool_token & ~short_now & fit_soon;
  assign token_soon = eligible & ~by_fill & (has_token | hit_cur | hit_sw);

  // Token holders that fit after one drain are chosen first, because a
  // candidate that does not fit leaves the cycle unused. The check is
  // registered and used a cycle later, to keep the queue room out of the
  // path into the choice.
  // A share of one block always fits, since no bound exceeds QUEUE_DEPTH.
  always_comb begin
    for (int c = 0; c < NC; c++) begin
      fit_ahead[c] = 1'b1;
      for (int m = 0; m < NUM_BANKS; m++) begin
        logic [SHARE_W-1:0] code;
        code = demand_share[(c*NUM_BANKS+m)*SHARE_W +: SHARE_W];
        if ((code >= 3'd2) && (code > room_ahead[m])) begin
          fit_ahead[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_soon <= '0;
    end else begin
      fit_soon <= fit_ahead;
    end
  end

  // A client held in this cycle stays the first candidate of its kind.
  logic [NC-1:0] held_next;
  logic [NC-1:0] held_token_next;

  function automatic logic [NC-1:0] first_of4(input logic [NC-1:0] first, input logic [NC-1:0] second,
                                               input logic [NC-1:0] third, input logic [NC-1:0] fourth,
                                               input logic [NC-1:0] last);
    if (|first) begin
      first_of4 = next_turn(first, last);
    end else if (|second) begin
      first_of4 = next_turn(second, last);
    end else if (|third) begin
      first_of4 = next_turn(third, last);
    end else begin
      first_of4 = next_turn(fourth, last);
    end
  endfunction

  function automatic logic [NC-1:0] first_of3(input logic [NC-1:0] first, input logic [NC-1:0] second,
                                               input logic [NC-1:0] third, input logic [NC-1:0] last);
    if (|first) begin
      first_of3 = next_turn(first, last);
    end else if (|second) begin
      first_of3 = next_turn(second, last);
    end else begin
      first_of3 = next_turn(third, last);
    end
  endfunction

  // The held client only steers a last choice between the first two of the
  // plain order, so that the grant, which decides the hold, stays off the
  // path through the turn logic.
  logic [NC-1:0] urgent_first;
  logic [NC-1:0] urgent_second;
  logic [NC-1:0] token_first_pick;
  logic [NC-1:0] token_second_pick;
  logic          urgent_held;
  logic          token_held_pick;

  always_comb begin
    urgent_first      = first_of4(pool_low, pool_idle, pool_heavy, pool_rest, urgent_last);
    urgent_second     = first_of4(pool_low & ~urgent_first, pool_idle & ~urgent_first, pool_heavy & ~urgent_first,
                                  pool_rest & ~urgent_first, urgent_last);
    token_first_pick  = first_of3(pool_busy, pool_token & fit_soon, pool_token, token_last);
    token_second_pick = first_of3(pool_busy & ~token_first_pick, pool_token & fit_soon & ~token_first_pick,
                                  pool_token & ~token_first_pick, token_last);
    urgent_held       = |(held_next & (pool_low | pool_heavy | pool_rest | pool_idle));
    token_held_pick   = |(held_token_next & token_soon);

    if (urgent_held) begin
      pick_u1 = held_next;
      pick_u2 = |(urgent_first & held_next) ? urgent_second : urgent_first;
    end else begin
      pick_u1 = urgent_first;
      pick_u2 = urgent_second;
    end
    if (token_held_pick) begin
      pick_k1 = held_token_next;
      pick_k2 = |(token_first_pick & held_token_next) ? token_second_pick : token_first_pick;
    end else begin
      pick_k1 = token_first_pick;
      pick_k2 = token_second_pick;
    end
  end

  logic [NC-1:0] pass_cur;
  logic [NC-1:0] pass_sw;

  for (genvar c = 0; c < NC; c++) begin : g_pass
    assign pass_cur[c] = entry_cur[CAL_ENTRY_W-1] && (entry_cur[CLIENT_W-1:0] == CLIENT_W'(c));
    assign pass_sw[c]  = sw_valid && entry_sw[CAL_ENTRY_W-1] && (entry_sw[CLIENT_W-1:0] == CLIENT_W'(c));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_cur <= '0;
      hit_sw  <= '0;
      hit_u1  <= '0;
      hit_u2  <= '0;
      hit_k1  <= '0;
      hit_k2  <= '0;
    end else begin
      hit_cur <= pass_cur;
      hit_sw  <= pass_sw;
      hit_u1  <= pick_u1;
      hit_u2  <= pick_u2;
      hit_k1  <= pick_k1;
      hit_k2  <= pick_k2;
    end
  end

  // CANDIDATE BOUNDS
  logic [NUM_BANKS*SHARE_W-1:0] share_x [NX];
  logic [NUM_BANKS-1:0] mask_x   [NX];   // banks with a share
  logic [NC-1:0]        hit_x    [NX];

  assign hit_x[0] = hit_u1;
  assign hit_x[1] = hit_u2;
  assign hit_x[2] = hit_cur;
  assign hit_x[3] = hit_sw & {NC{sw_valid}};
  assign hit_x[4] = hit_k1;
  assign hit_x[5] = hit_k2;

  always_comb begin
    for (int x = 0; x < NX; x++) begin
      share_x[x] = '0;
      for (int c = 0; c < NC; c++) begin
        share_x[x] = share_x[x]
                     | (demand_share[c*NUM_BANKS*SHARE_W +: NUM_BANKS*SHARE_W] & {NUM_BANKS*SHARE_W{hit_x[x][c]}});
      end
      for (int m = 0; m < NUM_BANKS; m++) begin
        mask_x[x][m] = (share_x[x][m*SHARE_W +: SHARE_W] != '0);
      end
    end
  end

  // ROOM OF EACH CANDIDATE
  // blocked_x[x][m]: the candidate's bound in bank m does not fit.
  logic [NUM_BANKS-1:0] blocked_x [NX];
  logic [NX-1:0]        fit_x;

  always_comb begin
    for (int x = 0; x < NX; x++) begin
      for (int m = 0; m < NUM_BANKS; m++) begin
        logic [SHARE_W-1:0] code;
        code            = share_x[x][m*SHARE_W +: SHARE_W];
        blocked_x[x][m] = (code >= 3'd2) && (code > room_ok[m]);
      end
      fit_x[x] = ~|blocked_x[x];
    end
  end

  // GRANT ORDER
  // One client is ready a cycle: the first candidate that may go and fits,
  // in the order urgent, urgent, owner, owner in the new calendar, token,
  // token, except that a short client yields as given above. The
  // candidates are still checked against this cycle's state, since they
  // were chosen a cycle ago.
  //
  // Hold: while the first urgent candidate does not fit and must be
  // granted now, no other candidate is granted that has blocks for a bank
  // in which it has a share. Those banks take no new reservation and drain
  // one entry a cycle, so it fits within seven cycles. Holding only the
  // banks where it does not fit would let the others refill the rest in
  // turn.
  //
  // A heavy client fits only in a queue with few entries, and the owners are
  // tried first and granted also when they send nothing. The owner visited
  // just before a heavy client's own position can therefore keep it from
  // fitting at every visit, and as a token holder it loses every cycle to
  // the owners. A client that is not behind falls to a fill of 3 and gets
  // the hold above, but a behind client is never urgent. A behind heavy
  // client that does not fit at its own position is therefore held for
  // until it is granted: it stays the first token candidate, no owner or
  // other token holder with a share in its queues is granted, and once it
  // fits it goes before the owners. Urgent candidates still go first.
  logic [NX-1:0]        may_x;
  logic [NX-1:0]        busy_x;   // candidate is not short
  logic [NX-1:0]        ok_x;
  logic [NX-1:0]        granted_x;
  logic [NUM_BANKS-1:0] held;
  logic [NUM_BANKS-1:0] held_token;
  logic [NC-1:0]        urgent_now;

  assign urgent_now = eligible & urgent & ~ready_q;

  for (genvar x = 0; x < NX; x++) begin : g_busy
    assign busy_x[x] = ~|(hit_x[x] & short_now);
  end

  assign may_x[0] = |(hit_x[0] & urgent_now);
  assign may_x[1] = |(hit_x[1] & urgent_now);
  assign may_x[2] = |(hit_x[2] & eligible & ~by_fill);
  assign may_x[3] = |(hit_x[3] & eligible & ~by_fill);
  assign may_x[4] = |(hit_x[4] & eligible & has_token & ~by_fill);
  assign may_x[5] = |(hit_x[5] & eligible & has_token & ~by_fill);

  logic          holding;
  logic          hold_first_token;
  logic          hold_owner;
  logic          token_first;
  logic [NX-1:0] token_exempt;
  logic [NC-1:0] token_held;     // behind client held for as the first token candidate

  assign holding   = may_x[0] && !fit_x[0] && |(hit_x[0] & (low_fill | heavy));
  assign held      = holding ? mask_x[0] : '0;
  assign held_next = holding ? hit_x[0] : '0;

  assign hold_first_token = may_x[4] && |(hit_x[4] & token_held);
  assign hold_owner       = may_x[2] && !fit_x[2] && |(hit_x[2] & heavy & behind);
  assign token_first      = hold_first_token && fit_x[4] && ~|(mask_x[4] & held);

  always_comb begin
    held_token   = '0;
    token_exempt = NX'(3);
    if (hold_first_token) begin
      held_token   = mask_x[4];
      token_exempt = NX'(3) | (NX'(1) << 4);
    end else if (hold_owner) begin
      held_token   = mask_x[2];
      token_exempt = NX'(3) | (NX'(1) << 2);
    end
  end

  // WAITING OWNERS
  // An owner that needs the hold while another client has it waits. The
  // waiting owners are held one after another, in turn after the client
  // held last, also when a hold ends in the cycle of their visit.
  // The next held client is chosen beside the grant, not after it, to keep
  // the grant out of the path into pick_k1. A choice that is granted in
  // this cycle is dropped, and the next one is taken a cycle later.
  logic [NC-1:0] token_waiting;   // behind heavy owners waiting for the hold
  logic [NC-1:0] waiting_next;
  logic [NC-1:0] held_last;
  logic [NC-1:0] next_waiting;
  logic [NC-1:0] next_with_owner;

  assign next_waiting    = next_turn(token_waiting & token_soon, held_last);
  assign next_with_owner = next_turn((token_waiting | hit_x[2]) & token_soon, held_last);

  always_comb begin
    if (hold_first_token && !granted_x[4]) begin
      held_token_next = hit_x[4];
    end else if (hold_owner) begin
      held_token_next = next_with_owner & ~ready_next;
    end else begin
      held_token_next = next_waiting & ~ready_next;
    end
    waiting_next = (token_waiting | (hit_x[2] & {NC{hold_owner}})) & eligible & ~by_fill & ~ready_next
                   & ~held_token_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_held    <= '0;
      token_waiting <= '0;
      held_last     <= NC'(1) << (NC - 1);
    end else begin
      token_held    <= held_token_next;
      token_waiting <= waiting_next;
      if (|held_token_next) begin
        held_last <= held_token_next;
      end
    end
  end

  always_comb begin
    for (int x = 0; x < NX; x++) begin
      ok_x[x] = may_x[x] && fit_x[x] && ((x == 0) || ~|(mask_x[x] & held))
                && (token_exempt[x] || ~|(mask_x[x] & held_token))
                && ((x < 2) || (x == 4) || !token_first);
    end
    for (int x = 0; x < 2; x++) begin
      if (|(hit_x[x] & unused_now & ~low_fill & ~heavy) && |(ok_x[NX-1:2] & busy_x[NX-1:2])) begin
        ok_x[x] = 1'b0;
      end
    end
    for (int x = 2; x < 4; x++) begin
      if (|(hit_x[x] & short_now) && |(ok_x[5:4] & busy_x[5:4])) begin
        ok_x[x] = 1'b0;
      end
    end
    granted_x = '0;
    for (int x = NX - 1; x >= 0; x--) begin
      if (ok_x[x]) begin
        granted_x = NX'(1) << x;
      end
    end
  end

  always_comb begin
    ready_next = '0;
    for (int x = 0; x < NX; x++) begin
      ready_next = ready_next | (hit_x[x] & {NC{granted_x[x]}});
    end
  end

  assign spent = ready_next & ({NC{|granted_x[NX-1:2]}} | (single_now & has_token));

  always_ff @(posedge clk) begin
    if (reset) begin
      urgent_last <= NC'(1) << (NC - 1);
      token_last  <= NC'(1) << (NC - 1);
    end else begin
      if (granted_x[0]) begin
        urgent_last <= ready_next;
      end
      if (|granted_x[5:4]) begin
        token_last <= ready_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($onehot0(ready_next));
      for (int x = 1; x < NX; x++) begin
        assert (!granted_x[x] || ~|(mask_x[x] & held));
      end
      for (int x = 0; x < NX; x++) begin
        assert (token_exempt[x] || !granted_x[x] || ~|(mask_x[x] & held_token));
      end
    end
  end

  // RESERVATION OF THIS CYCLE'S GRANTS
  always_comb begin
    for (int m = 0; m < NUM_BANKS; m++) begin
      reserve_now[m] = '0;
      for (int x = 0; x < NX; x++) begin
        logic [3:0] bound;
        bound = share_blocks(share_x[x][m*SHARE_W +: SHARE_W]);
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
