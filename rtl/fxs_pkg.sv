// Shared sizes and block codes of the FlexE shim transmit block.
package fxs_pkg;

  // DATAPATH
  localparam int LANES        = 8;
  localparam int BLOCK_W      = 66;
  localparam int BUS_W        = LANES * BLOCK_W;
  localparam int LATENCY      = 5;

  // CALENDAR AND SLOT BUFFER
  localparam int NUM_SLOTS    = 80;
  localparam int SLOT_W       = 7;
  localparam int NUM_BANKS    = 8;
  localparam int BANK_ROWS    = 10;
  localparam int ROW_W        = 4;
  localparam int ENTRIES      = 12;
  localparam int ROUND_MOD    = 48;
  localparam int ROUND_W      = 6;
  localparam int CAL_ENTRY_W  = 7;
  localparam int MAX_CLIENTS  = 48;
  localparam int CLIENT_W     = 6;
  localparam int QUEUE_DEPTH  = 10;
  localparam int QUEUE_W      = 4;

  // SHARE OF A BEAT IN A WRITE QUEUE
  // The most blocks that a beat can put into one write queue, 0 to 8, kept
  // in three bits: codes 0 to 6 are the blocks, code 7 stands for 7 or 8
  // and counts as 8.
  localparam int SHARE_W      = 3;

  function automatic logic [SHARE_W-1:0] share_code(input logic [3:0] blocks);
    share_code = (blocks >= 4'd7) ? 3'd7 : blocks[2:0];
  endfunction

  function automatic logic [3:0] share_blocks(input logic [SHARE_W-1:0] code);
    share_blocks = (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  // OVERHEAD
  localparam int MAX_INSTANCES = 4;
  localparam int OH_BLOCKS     = 8;
  localparam int OH_FRAMES     = 32;
  localparam int MGMT_DEPTH    = 4;

  // SYNC HEADERS AND CONTROL BLOCKS
  localparam logic [1:0]  SYNC_DATA    = 2'b01;
  localparam logic [1:0]  SYNC_CTRL    = 2'b10;
  localparam logic [7:0]  TYPE_IDLE    = 8'h1E;
  localparam logic [7:0]  TYPE_START   = 8'h78;
  localparam logic [7:0]  TYPE_OSET    = 8'h4B;
  localparam logic [65:0] IDLE_BLOCK   = {64'h0000_0000_0000_001E, SYNC_CTRL};
  localparam logic [65:0] ERROR_BLOCK  = {{8{7'h1E}}, 8'h1E, SYNC_CTRL};

  // REGISTER RESET VALUES
  localparam logic [31:0] ID_VALUE         = 32'h0F5E_0100;
  localparam logic [9:0]  CAL_REPEAT_STD   = 10'd1023;
  localparam logic [17:0] PAD_INTERVAL_STD = 18'd163830;

endpackage
