// Four-block management FIFO of one instance and one channel.
module fxs_mgmt_fifo
  import fxs_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               push,
  input  logic [BLOCK_W-1:0] push_block,
  input  logic               pop,
  output logic [2:0]         level,
  output logic [BLOCK_W-1:0] head
);

  logic [1:0]         read_ptr;
  logic [1:0]         write_ptr;
  logic [BLOCK_W-1:0] store [MGMT_DEPTH];
  logic [2:0]         level_kept;   // level after a pop alone
  logic [2:0]         level_up;     // level after a pop and a push

  // The write slot follows from the read pointer and the level, so no write
  // pointer is kept. A push never meets a full FIFO, because the port is
  // held by a registered ready.
  assign write_ptr = read_ptr + level[1:0];

  // The push is decided late in the cycle from the port, so both levels
  // are formed beforehand.
  assign level_kept = level - {2'b0, pop};
  assign level_up   = level_kept + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
      level    <= '0;
    end else begin
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      if (push)
        level <= level_up;
      else
        level <= level_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || level < 3'(MGMT_DEPTH));
      assert (!pop || level != 3'd0);
    end
  end

  for (genvar k = 0; k < MGMT_DEPTH; k++) begin : g_store
    logic               store_clk;
    logic [BLOCK_W-1:0] value;

    fxs_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      value <= push_block;
    end

    assign store[k] = value;
  end

  assign head = store[read_ptr];

endmodule
