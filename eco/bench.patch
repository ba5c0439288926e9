--- a/model/fxs_model_check.sv
+++ b/model/fxs_model_check.sv
@@ -168,6 +168,32 @@
     expect_equal("switch round from round 4", model.switch_round, 32);
     expect_equal("ambiguous switch frame", unique_frame, 0);
 
+    // DELAYED SWITCH, CAL_REPEAT 2: THE FRAME AFTER ROUND 16 STARTS AT ROUND 32
+    model.reset(1'b0, 2, 163830);
+    for (int j = 0; j < 4 + 80 * 3 + 4 * 1; j++)
+      void'(model.next_position());
+    unique_frame = model.request_switch(3, 3, 1'b1);
+    expect_equal("delayed switch round", model.switch_round, 32);
+    while (model.current_round() < 32) begin
+      p = model.next_position();
+      if (p.kind == POS_OVERHEAD && p.blk == 0 && p.c_bit != 1'b0) begin
+        $display("MODEL FAIL group %0d before the delayed round carries the new C", p.group);
+        errors++;
+      end
+      if (p.kind == POS_SLOT && p.cal != 1'b0) begin
+        $display("MODEL FAIL round %0d before the delayed round uses the new calendar", p.round);
+        errors++;
+      end
+    end
+    expect_equal("pending before round 32", model.switch_pending, 1);
+    p = model.next_position();
+    expect_equal("C of the delayed switch frame", p.c_bit, 1);
+    expect_equal("b of the delayed switch frame", p.blk, 0);
+    for (int j = 0; j < 3 + 80; j++)
+      p = model.next_position();
+    expect_equal("calendar of round 32", p.cal, 1);
+    expect_equal("pending clears after round 32", model.switch_pending, 0);
+
     // MANAGEMENT CHANNEL OF EACH OVERHEAD BLOCK
     expect_equal("block 2 has no channel", mgmt_channel_of(2), -1);
     expect_equal("block 3 section", mgmt_channel_of(3), 0);
--- a/model/fxs_model_pkg.sv
+++ b/model/fxs_model_pkg.sv
@@ -195,6 +195,7 @@
     int         switch_round;
     bit         switch_pending;
     int         pending_round;
+    bit         switch_delayed;   // requested with DELAY set
 
     int         slots_served;
     int         overhead_served;
@@ -225,6 +226,7 @@
       switch_round     = 0;
       switch_pending   = 1'b0;
       pending_round    = 0;
+      switch_delayed   = 1'b0;
       slots_served     = 0;
       overhead_served  = 0;
       pads_served      = 0;
@@ -270,12 +272,16 @@
     endfunction
 
     // A switch request reached the sequencer in a round from earliest to latest.
-    // Returns 0 when the two ends give different switch frames.
-    function bit request_switch(int earliest, int latest);
+    // Returns 0 when the two ends give different switch frames. With delay the
+    // switch takes the frame after, 8 x CAL_REPEAT rounds later.
+    function bit request_switch(int earliest, int latest, bit delay = 1'b0);
       int from_earliest;
       int from_latest;
-      from_earliest  = frame_start_at_or_after(earliest + SWITCH_MARGIN);
-      from_latest    = frame_start_at_or_after(latest + SWITCH_MARGIN);
+      int frame_delay;
+      frame_delay    = delay ? 8 * cal_repeat : 0;
+      from_earliest  = frame_start_at_or_after(earliest + SWITCH_MARGIN) + frame_delay;
+      from_latest    = frame_start_at_or_after(latest + SWITCH_MARGIN) + frame_delay;
+      switch_delayed = delay;
       switch_fixed   = 1'b1;
       switch_round   = from_latest;
       switch_pending = 1'b1;
@@ -391,6 +397,7 @@
       copy.switch_round     = switch_round;
       copy.switch_pending   = switch_pending;
       copy.pending_round    = pending_round;
+      copy.switch_delayed   = switch_delayed;
       return copy;
     endfunction
 
--- a/tb/olbia_fxs_tb.sv
+++ b/tb/olbia_fxs_tb.sv
@@ -641,6 +641,8 @@
       return;
     ready_count = $countones(cl_ready);
     other       = switch_window || model.switch_fixed || model.switch_pending;
+    if (model.switch_delayed && model.switch_fixed && model.current_round() < model.switch_round - 14)
+      other = 1'b0;
     if (ready_count > (other ? 2 : 1))
       fail($sformatf("%0d clients are ready in one cycle (cl_ready %h)", ready_count, cl_ready));
     for (int c = 0; c < NUM_CLIENTS; c++)
@@ -1807,14 +1809,21 @@
   // Requests a switch to the calendar that is not in use and waits until it is done.
   // A client that the new calendar removes can be stopped with the request: it keeps
   // its slots up to round R, so it must be served until its last packet has ended.
-  task automatic do_switch(bit pause_pcs, bit check_refusals, bit cr, bit ca, int stop_client = -1);
+  // With delay the request sets DELAY. A follow value of 0 or 1 is written to DELAY
+  // with SWITCH at 0 in the access right after the request.
+  bit        switch_target;
+  bit        switch_delay_bit;     // DELAY as last written
+  req_mode_t switch_saved_mode;
+
+  task automatic start_switch(bit pause_pcs, bit check_refusals, bit cr, bit ca, int stop_client = -1,
+                              bit delay = 1'b0, int follow = -1);
     int          earliest;
     int          latest;
     bit          target;
-    req_mode_t   saved;
     logic [11:0] entry_addr;
-    target = !model.cal_in_use;
-    saved  = req_mode;
+    target            = !model.cal_in_use;
+    switch_target     = target;
+    switch_saved_mode = req_mode;
     wait_until_cycle(switch_allowed_at);
     if (pause_pcs) begin
       req_mode = REQ_ZERO;
@@ -1824,30 +1833,44 @@
         next_cycle();
     end
     switch_window = 1'b1;
-    write_reg(A_CAL_CTRL, {28'h0, 1'b1, ca, cr, 1'b0});
+    write_reg(A_CAL_CTRL, {27'h0, delay, 1'b1, ca, cr, 1'b0});
     earliest = apb_setup_round;
+    switch_delay_bit = delay;
+    if (follow >= 0) begin
+      write_reg(A_CAL_CTRL, {27'h0, follow[0], 1'b0, ca, cr, 1'b0});
+      switch_delay_bit = follow[0];
+    end
     if (stop_client >= 0)
       source[stop_client].stopping = 1'b1;
     wait_cycles(64);
     latest = model.current_round();
-    if (!model.request_switch(earliest, latest))
+    if (!model.request_switch(earliest, latest, delay))
       fail($sformatf("bench error: the switch frame is not certain for rounds %0d to %0d", earliest, latest));
-    $display("switch to calendar %s requested in rounds %0d to %0d, round R %0d", target ? "B" : "A",
-             earliest, latest, model.switch_round);
-    expect_reg(A_CAL_CTRL, {26'h0, 1'b1, 2'b00, ca, cr, !target});
+    $display("switch to calendar %s requested in rounds %0d to %0d with DELAY %0d, round R %0d", target ? "B" : "A",
+             earliest, latest, delay, model.switch_round);
+    expect_reg(A_CAL_CTRL, {25'h0, delay, 1'b1, switch_delay_bit, 1'b0, ca, cr, !target});
     if (check_refusals) begin
       entry_addr = (target ? A_CAL_B : A_CAL_A) + 12'(4 * 5);
       write_expect_error(entry_addr, {24'h0, ~cal_table[target][5][7], 1'b0, ~cal_table[target][5][5:0]});
       expect_reg(entry_addr, 32'(cal_table[target][5]));
       write_expect_error(A_CAL_CTRL, {28'h0, 1'b1, !ca, !cr, 1'b0});
-      expect_reg(A_CAL_CTRL, {26'h0, 1'b1, 2'b00, ca, cr, !target});
+      expect_reg(A_CAL_CTRL, {25'h0, delay, 1'b1, switch_delay_bit, 1'b0, ca, cr, !target});
     end
-    req_mode = saved;
+    req_mode = switch_saved_mode;
+  endtask
+
+  task automatic end_switch(bit cr, bit ca);
     while (model.switch_pending)
       next_cycle();
     wait_cycles(64);
     switch_window = 1'b0;
-    expect_reg(A_CAL_CTRL, {26'h0, 1'b0, 2'b00, ca, cr, target});
+    expect_reg(A_CAL_CTRL, {25'h0, 1'b0, 1'b0, switch_delay_bit, 1'b0, ca, cr, switch_target});
+  endtask
+
+  task automatic do_switch(bit pause_pcs, bit check_refusals, bit cr, bit ca, int stop_client = -1,
+                           bit delay = 1'b0, int follow = -1);
+    start_switch(pause_pcs, check_refusals, cr, ca, stop_client, delay, follow);
+    end_switch(cr, ca);
   endtask
 
   // Copies the bench's copy of one calendar into the other, writing changed entries only.
@@ -3680,7 +3703,7 @@
     write_reg(A_PAD_INTERVAL, 32'hFFFF_FFFF);
     expect_reg(A_PAD_INTERVAL, 32'h0003_FFFF);
     write_reg(A_CAL_CTRL, 32'hFFFF_FFF7);
-    expect_reg(A_CAL_CTRL, 32'h0000_0006);
+    expect_reg(A_CAL_CTRL, 32'h0000_0016);
     write_reg(A_CAL_A + 12'(4 * 79), 32'hFFFF_FFFF);
     expect_reg(A_CAL_A + 12'(4 * 79), 32'h0000_00BF);
     write_reg(A_CAL_B + 12'(4 * 3), 32'hFFFF_FF7F);
@@ -4199,6 +4222,209 @@
     final_accounting(1'b1);
   endtask
 
+  // TEST 13: DELAYED SWITCHES AT 400G
+  // At every switch client 0 goes from four slots to two and client 1 from two to four,
+  // or back, so a switch at any other round puts blocks in the wrong slots.
+  task automatic resize_in_other_calendar();
+    copy_calendar(model.cal_in_use);
+    if (owner(model.cal_in_use, 2) == 0)
+      assign_slots(!model.cal_in_use, 1, 2, 2);
+    else
+      assign_slots(!model.cal_in_use, 0, 2, 2);
+  endtask
+
+  // Between the standard R and the delayed R the switch is still pending and C is old.
+  task automatic expect_extra_frame(bit cr, bit ca);
+    int standard;
+    standard = model.switch_round - 8 * model.cal_repeat;
+    while (model.current_round() <= standard + 1)
+      next_cycle();
+    if (model.current_round() + 12 > model.switch_round)
+      fail("bench error: the extra frame is too short for a register read");
+    expect_reg(A_CAL_CTRL, {25'h0, 1'b1, 1'b1, switch_delay_bit, 1'b0, ca, cr, !switch_target});
+  endtask
+
+  task automatic test_delayed();
+    setup_phy(1'b0, 6, 5000);
+    set_identity(20'h05A5A, 32'h0403_0201, 8'd6);
+    assign_slots(1'b0, 0, 0, 4);
+    assign_slots(1'b0, 1, 4, 2);
+    assign_slots(1'b0, 2, 8, 10);
+    enable_and_start('{0, 1, 2});
+    req_mode = REQ_AVERAGE;
+    wait_cycles(300);
+
+    // revision probe
+    write_reg(A_CAL_CTRL, 32'h0000_0010);
+    expect_reg(A_CAL_CTRL, 32'h0000_0010);
+    write_reg(A_CAL_CTRL, 32'h0000_0000);
+    expect_reg(A_CAL_CTRL, 32'h0000_0000);
+
+    // delayed, with refusals while pending and a read in the extra frame
+    resize_in_other_calendar();
+    start_switch(1'b0, 1'b1, 1'b1, 1'b0, -1, 1'b1);
+    expect_extra_frame(1'b1, 1'b0);
+    end_switch(1'b1, 1'b0);
+    expect_served(300);
+
+    // delayed, DELAY cleared by the next write: the switch keeps its frame
+    resize_in_other_calendar();
+    start_switch(1'b0, 1'b0, 1'b1, 1'b1, -1, 1'b1, 0);
+    expect_extra_frame(1'b1, 1'b1);
+    end_switch(1'b1, 1'b1);
+    expect_served(300);
+
+    // standard, DELAY set by the next write: the switch keeps its frame
+    resize_in_other_calendar();
+    do_switch(1'b0, 1'b0, 1'b0, 1'b1, -1, 1'b0, 1);
+    expect_served(300);
+
+    // DELAY set earlier does not delay a request that writes it as 0
+    resize_in_other_calendar();
+    write_reg(A_CAL_CTRL, 32'h0000_0014);
+    expect_reg(A_CAL_CTRL, {27'h0, 1'b1, 3'b010, model.cal_in_use});
+    do_switch(1'b0, 1'b0, 1'b0, 1'b1);
+    expect_served(300);
+    stop_and_drain();
+    expect_no_underrun();
+    final_accounting(1'b1);
+  endtask
+
+  // TEST 14: DELAYED SWITCHES AT 200G, AT THE 13-ROUND THRESHOLD
+  // The PCS stops asking before each request, so the sequencer takes it in a known round.
+  // With CAL_REPEAT 2 a frame is 16 rounds: a frame start 13 rounds ahead is the standard
+  // switch frame and one 12 rounds ahead is not. With CAL_REPEAT 1 a group follows every
+  // round, and C in every block 0 and the CRC in every block 2 are checked.
+  task automatic switch_at_distance(int distance, bit delay, int rounds, bit cr, bit ca,
+                                    req_mode_t resume = REQ_AVERAGE);
+    int first;
+    wait_until_cycle(switch_allowed_at);
+    for (int tries = 0; tries < 400; tries++) begin
+      req_mode = REQ_ZERO;
+      wait_cycles(LATENCY + 2);
+      first = model.current_round();
+      if (model.frame_start_at_or_after(first) - first == distance)
+        break;
+      req_mode = REQ_AVERAGE;
+      wait_cycles(1);
+    end
+    if (model.frame_start_at_or_after(first) - first != distance)
+      fail($sformatf("bench error: no pause found %0d rounds before a frame start", distance));
+    req_mode = resume;
+    start_switch(1'b1, 1'b0, cr, ca, -1, delay);
+    if (model.switch_round - first != rounds)
+      fail($sformatf("bench error: round R is %0d rounds after the request, want %0d", model.switch_round - first,
+                     rounds));
+    end_switch(cr, ca);
+  endtask
+
+  task automatic test_delayed_200g();
+    setup_phy(1'b1, 2, 200);
+    set_identity(20'h0C3C3, 32'h0000_2211, 8'd2);
+    assign_slots(1'b0, 0, 0, 4);
+    assign_slots(1'b0, 1, 4, 2);
+    assign_slots(1'b0, 2, 8, 10);
+    enable_and_start('{0, 1, 2});
+    req_mode = REQ_AVERAGE;
+    wait_cycles(300);
+    resize_in_other_calendar();
+    switch_at_distance(13, 1'b1, 13 + 16, 1'b1, 1'b0);
+    resize_in_other_calendar();
+    switch_at_distance(12, 1'b1, 28 + 16, 1'b0, 1'b1);
+    resize_in_other_calendar();
+    switch_at_distance(13, 1'b0, 13, 1'b1, 1'b1);
+
+    // CAL_REPEAT 1, set while the PCS waits so that no group starts meanwhile
+    req_mode = REQ_ZERO;
+    wait_cycles(LATENCY + 2);
+    write_reg(A_CAL_REPEAT, 32'd1);
+    wait_cycles(70);
+    model.configure(1'b1, 1, 200);
+    req_mode = REQ_AVERAGE;
+    wait_cycles(300);
+    resize_in_other_calendar();
+    switch_at_distance(5, 1'b1, 13 + 8, 1'b0, 1'b0);
+    expect_served(300);
+
+    // CAL_REPEAT written while a delayed switch is pending: R keeps its round, and
+    // the new C first shows in the first block 0 group after R
+    resize_in_other_calendar();
+    start_switch(1'b1, 1'b0, 1'b1, 1'b0, -1, 1'b1);
+    req_mode = REQ_ZERO;
+    wait_cycles(LATENCY + 2);
+    write_reg(A_CAL_REPEAT, 32'd3);
+    wait_cycles(70);
+    model.configure(1'b1, 3, 200);
+    req_mode = REQ_AVERAGE;
+    end_switch(1'b1, 1'b0);
+    expect_served(300);
+    stop_and_drain();
+    expect_no_underrun();
+    final_accounting(1'b1);
+  endtask
+
+  // TEST 15: EACH RESET ALONE IN THE EXTRA FRAME OF A DELAYED SWITCH
+  // The APB reset cuts a CAL_CTRL write that asks for a second switch with CR changed;
+  // the pending switch goes ahead and CR is the old one. The core reset drops the
+  // switch, and traffic on calendar A goes on past where round R would have been.
+  task automatic test_delayed_resets();
+    setup_phy(1'b0, 6, 5000);
+    assign_slots(1'b0, 0, 0, 10);
+    assign_slots(1'b0, 1, 10, 10);
+    assign_slots(1'b0, 2, 20, 10);
+    enable_and_start('{0, 1, 2});
+    req_mode = REQ_AVERAGE;
+    wait_cycles(300);
+
+    // APB reset alone
+    copy_calendar(1'b0);
+    assign_slots(1'b1, 2, 20, 4);
+    start_switch(1'b0, 1'b0, 1'b1, 1'b0, -1, 1'b1);
+    expect_extra_frame(1'b1, 1'b0);
+    fork
+      apb_op(OP_ANY_WRITE, A_CAL_CTRL, 32'h0000_0008);
+      begin
+        #(27.0);
+        apb_rst_n = 1'b0;
+        #(35.0);
+        apb_rst_n = 1'b1;
+      end
+    join
+    while (apb_high < 2)
+      @(posedge apb_clk);
+    expect_reg(A_CAL_CTRL, {25'h0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, !switch_target});
+    end_switch(1'b1, 1'b0);
+    expect_served(300);
+
+    // core reset alone
+    start_switch(1'b0, 1'b0, 1'b0, 1'b1, -1, 1'b1);
+    expect_extra_frame(1'b0, 1'b1);
+    pulse_core_reset(20.0, 1'b1);
+    first_accesses_after_core_reset();
+    switch_window = 1'b0;
+    expect_reg(A_CAL_CTRL, 32'h0);
+    small_traffic();
+    wait_rounds(8 * 6 + 16);
+    stop_and_drain();
+    expect_no_underrun();
+    final_accounting(1'b1);
+  endtask
+
+  // LONGEST DELAYED WAIT, OUTSIDE SIGN-OFF
+  // With the standard CAL_REPEAT, a delayed request taken 12 rounds before a frame
+  // start waits 16,380 rounds for R, the largest count the sequencer holds. The PCS
+  // asks at its peak, and no client is enabled.
+  task automatic test_delayed_long();
+    int distance;
+    req_mode = REQ_PEAK;
+    distance = model.frame_start_at_or_after(model.current_round()) - model.current_round();
+    while (distance < 12 || distance > 14) begin
+      next_cycle();
+      distance = model.frame_start_at_or_after(model.current_round()) - model.current_round();
+    end
+    switch_at_distance(12, 1'b1, 12 + 16 * 1023, 1'b0, 1'b0, REQ_PEAK);
+  endtask
+
   // RUN SELECTION
   task automatic run_test(string name);
     case (name)
@@ -4214,6 +4440,10 @@
       "200g":       begin watchdog_ns = 50000;  test_200g(); phase_200g_after_400g_setup(); phase_mode_write_switches(); end
       "overhead":   begin watchdog_ns = 70000;  test_overhead(); calendar_after_reset(); end
       "lockout":    begin watchdog_ns = 30000;  test_lockout(); phase_owner_moved_in_use(); end
+      "delayed":    begin watchdog_ns = 40000;  test_delayed(); end
+      "delayed_200g":   begin watchdog_ns = 40000;  test_delayed_200g(); end
+      "delayed_resets": begin watchdog_ns = 40000;  test_delayed_resets(); end
+      "delayed_long":   begin watchdog_ns = 400000; test_delayed_long(); end
       "peak_writes": begin watchdog_ns = 40000; test_peak_writes(); end
       default: fail($sformatf("unknown test %s", name));
     endcase
