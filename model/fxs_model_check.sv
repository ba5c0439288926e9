// Self-test of the reference model against values worked out by hand.
module fxs_model_check;
  import fxs_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(string what, logic [127:0] got, logic [127:0] want);
    if (got != want) begin
      $display("MODEL FAIL %s: got %0d (0x%0h), want %0d (0x%0h)", what, got, got, want, want);
      errors++;
    end
  endtask

  task automatic expect_position(fxs_stream_model model, int index, pos_kind_t kind, int value);
    position_t p;
    p = model.next_position();
    if (p.kind != kind || (kind == POS_SLOT && p.slot != value) ||
        (kind == POS_OVERHEAD && p.inst != value)) begin
      $display("MODEL FAIL position %0d: kind %s slot %0d inst %0d, want %s %0d",
               index, p.kind.name(), p.slot, p.inst, kind.name(), value);
      errors++;
    end
  endtask

  initial begin
    fxs_stream_model model;
    position_t       p;
    logic [65:0]     block0;
    logic [65:0]     block1;
    logic [65:0]     block2;
    int              index;
    bit              unique_frame;

    // CRC-16, FED FROM PAYLOAD BIT 0
    expect_equal("crc of a single first bit", oh_crc16(64'h1, 64'h0, 48'h0), 16'hBA95);
    expect_equal("crc of a single last bit", oh_crc16(64'h0, 64'h0, 48'h8000_0000_0000), 16'h1021);
    expect_equal("crc of a frame", oh_crc16(64'h0000_0005_1234_554B, 64'h2104,
                                            48'h0001_0007_0003), 16'hB40C);

    // OVERHEAD FIELDS
    block0 = oh_block0(1'b1, 3, 1'b1, 20'h12345);
    expect_equal("block 0", block0, {64'h0000_0005_1234_554B, 2'b10});
    block0 = oh_block0(1'b0, 16, 1'b0, 20'h00000);
    expect_equal("block 0 with OMF", block0, {64'h0000_0005_0000_024B, 2'b10});
    block1 = oh_block1(0, 8'd2, 8'h21);
    expect_equal("block 1 with the PHY bit", block1, {64'h2104, 2'b01});
    block1 = oh_block1(1, 8'd2, 8'h21);
    expect_equal("block 1 of another frame", block1, {64'h2100, 2'b01});
    block1 = oh_block1(31, 8'd255, 8'h00);
    expect_equal("block 1 of PHY 255", block1, {64'h0080, 2'b01});
    expect_equal("client number", cal_client_number(8'h82, 5, 32), 3);
    expect_equal("unassigned entry", cal_client_number(8'h02, 5, 32), 0);
    expect_equal("client out of range", cal_client_number(8'hA0, 5, 32), 0);
    expect_equal("frame above 19", cal_client_number(8'h82, 20, 32), 0);
    block0 = oh_block0(1'b1, 3, 1'b1, 20'h12345);
    block1 = oh_block1(0, 8'd2, 8'h21);
    block2 = oh_block2(16'h0003, 16'h0007, 1'b1, 1'b0, block0, block1);
    expect_equal("block 2", block2, {64'hB40C_0001_0007_0003, 2'b01});
    expect_equal("error block", ERROR_BLOCK, {64'h3C78_F1E3_C78F_1E1E, 2'b10});

    // RESTART ROUND
    expect_equal("jump at LOW_WM 3", jump_rounds(3), 4);
    expect_equal("jump at LOW_WM 10", jump_rounds(10), 11);
    expect_equal("jump at LOW_WM 11", jump_rounds(11), 11);

    // SLOT BLOCK RULES
    expect_equal("unassigned slot", slot_block(1'b0, 1'b1, {64'h1234, 2'b01}, 1'b0), ERROR_BLOCK);
    expect_equal("slot with a block", slot_block(1'b1, 1'b1, {64'h1234, 2'b01}, 1'b1), {64'h1234, 2'b01});
    expect_equal("empty between packets", slot_block(1'b1, 1'b0, '0, 1'b0), IDLE_BLOCK);
    expect_equal("empty inside a packet", slot_block(1'b1, 1'b0, '0, 1'b1), ERROR_BLOCK);
    expect_equal("start opens a packet", packet_state_after(1'b0, {56'h0, 8'h78, 2'b10}), 1);
    expect_equal("data with a start type", packet_state_after(1'b0, {56'h0, 8'h78, 2'b01}), 0);
    expect_equal("terminate closes it", packet_state_after(1'b1, {56'h0, 8'hB4, 2'b10}), 0);
    expect_equal("Idle keeps the state", packet_state_after(1'b1, IDLE_BLOCK), 1);
    expect_equal("Idle is not an error", is_idle(ERROR_BLOCK), 0);

    // STREAM ORDER, 400G, CAL_REPEAT 2, PAD_INTERVAL 150
    model = new();
    model.reset(1'b0, 2, 150);
    index = 0;
    for (int i = 0; i < 4; i++)
      expect_position(model, index++, POS_OVERHEAD, i);
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 80; k++)
        expect_position(model, index++, POS_SLOT, k);
    for (int i = 0; i < 4; i++)
      expect_position(model, index++, POS_OVERHEAD, i);
    expect_position(model, index++, POS_PAD, 0);
    expect_position(model, index++, POS_PAD, 0);
    expect_equal("pad count after round 2", model.pad_count, 18);
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 80; k++)
        expect_position(model, index++, POS_SLOT, k);
    for (int i = 0; i < 4; i++)
      expect_position(model, index++, POS_OVERHEAD, i);
    expect_position(model, index++, POS_PAD, 0);
    expect_position(model, index++, POS_PAD, 0);
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 80; k++)
        expect_position(model, index++, POS_SLOT, k);
    for (int i = 0; i < 4; i++)
      expect_position(model, index++, POS_OVERHEAD, i);
    expect_equal("pad count at round 6", model.pad_count, 46);
    expect_equal("positions through round 5 and group 3", index, 500);
    expect_equal("round", model.current_round(), 6);

    // REQUESTS CUT THE SAME STREAM, 200G, PAD_INTERVAL 16 TAKEN AS 128
    model.reset(1'b1, 1, 16);
    expect_equal("pad interval floor", model.pad_interval, 128);
    model.serve(15);
    expect_equal("request above 8", model.served_count, 8);
    p = model.served[0];
    expect_equal("first is overhead", p.kind, POS_OVERHEAD);
    p = model.served[2];
    expect_equal("slot 0 after two overhead blocks", p.slot, 0);
    for (int j = 0; j < 15; j++)
      model.serve(8);
    p = model.served[5];
    expect_equal("last slot of round 2", p.slot, 39);
    p = model.served[6];
    expect_equal("overhead of round 3", p.kind, POS_OVERHEAD);
    model.serve(7);
    p = model.served[0];
    expect_equal("pad count reached at round 3", p.kind, POS_PAD);
    p = model.served[2];
    expect_equal("slot 0 of round 3", p.slot, 0);
    expect_equal("pad count after round 3", model.pad_count, 5);

    // FRAMES AND MULTIFRAMES
    model.reset(1'b0, 1, 163830);
    for (int g = 0; g < 300; g++) begin
      p = model.next_position();
      if (p.kind != POS_OVERHEAD || p.blk != g % 8 || p.frame != (g / 8) % 32 || p.inst != 0) begin
        $display("MODEL FAIL group %0d: kind %s b %0d f %0d", g, p.kind.name(), p.blk, p.frame);
        errors++;
      end
      for (int j = 0; j < 83; j++)
        void'(model.next_position());
    end

    // SWITCH FRAME, CAL_REPEAT 2: FRAMES START AT ROUNDS 0, 16, 32
    model.reset(1'b0, 2, 163830);
    for (int j = 0; j < 4 + 80 * 3 + 4 * 1; j++)
      void'(model.next_position());
    expect_equal("round before request", model.current_round(), 3);
    unique_frame = model.request_switch(3, 3);
    expect_equal("switch round", model.switch_round, 16);
    expect_equal("switch frame unique", unique_frame, 1);
    while (model.current_round() < 16) begin
      p = model.next_position();
      if (p.kind == POS_SLOT && p.cal != 1'b0) begin
        $display("MODEL FAIL round %0d uses the new calendar", p.round);
        errors++;
      end
    end
    expect_equal("pending before round 16", model.switch_pending, 1);
    p = model.next_position();
    expect_equal("group at round 16", p.kind, POS_OVERHEAD);
    expect_equal("C of the switch frame", p.c_bit, 1);
    expect_equal("b of the switch frame", p.blk, 0);
    for (int j = 0; j < 3 + 80; j++)
      p = model.next_position();
    expect_equal("slot 79", p.slot, 79);
    expect_equal("calendar of round 16", p.cal, 1);
    expect_equal("pending clears after round 16", model.switch_pending, 0);
    model.reset(1'b0, 2, 163830);
    unique_frame = model.request_switch(3, 4);
    expect_equal("switch round from round 4", model.switch_round, 32);
    expect_equal("ambiguous switch frame", unique_frame, 0);

    // MANAGEMENT CHANNEL OF EACH OVERHEAD BLOCK
    expect_equal("block 2 has no channel", mgmt_channel_of(2), -1);
    expect_equal("block 3 section", mgmt_channel_of(3), 0);
    expect_equal("block 4 section", mgmt_channel_of(4), 0);
    expect_equal("block 5 shim-to-shim", mgmt_channel_of(5), 1);
    expect_equal("block 7 shim-to-shim", mgmt_channel_of(7), 1);

    // OVERHEAD GROUP AND PAD PAIR AT ONE BOUNDARY, CAL_REPEAT 1, PAD_INTERVAL 128
    // Pad counts at the boundaries after the group: 4, 88, 172, so the first pair
    // follows the group of round 2, which starts at position 4 + 80 + 4 + 80.
    model.reset(1'b0, 1, 128);
    expect_equal("distance to the first joint group", model.distance_to_joint_group(400), 168);
    for (int j = 0; j < 100; j++)
      void'(model.next_position());
    expect_equal("distance after 100 positions", model.distance_to_joint_group(400), 68);
    expect_equal("lookahead leaves the model alone", model.pad_count, 100);
    expect_equal("none within the limit", model.distance_to_joint_group(50), -1);
    for (int j = 0; j < 68; j++)
      void'(model.next_position());
    for (int i = 0; i < 4; i++)
      expect_position(model, index++, POS_OVERHEAD, i);
    expect_position(model, index++, POS_PAD, 0);
    expect_position(model, index++, POS_PAD, 0);
    expect_position(model, index++, POS_SLOT, 0);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL with %0d errors", errors);
    $finish;
  end

endmodule
