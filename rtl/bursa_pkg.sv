// Shared block codes, sizes and block classification for Bursa-MAP.
package bursa_pkg;

  // SIZES
  localparam int BLOCK_BITS   = 66;
  localparam int ENTRY_BLOCKS = 4;
  localparam int WORD_BLOCKS  = 8;
  localparam int SLOT_TAG_BITS = 6;
  localparam int QUEUE_BLOCK_BITS = 72;
  localparam int LANES        = 4;
  localparam int POSITIONS    = 80;
  localparam int WORDS_PER_ROUND = 10;
  localparam int PATH_BITS    = 5;
  localparam int START_LEVEL  = 24;
  localparam int MIN_REGION_ROWS = 6;
  localparam int DESKEW_SKEW_ENTRIES = 118;

  // SYNC HEADERS AND BLOCK TYPES
  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  localparam logic [7:0] TYPE_IDLE     = 8'h1E;
  localparam logic [7:0] TYPE_START    = 8'h78;
  localparam logic [7:0] TYPE_ORDERED  = 8'h4B;
  localparam logic [7:0] TYPE_TERM0    = 8'h87;

  localparam logic [3:0] OCODE_OVERHEAD = 4'h5;
  localparam logic [3:0] OCODE_OAM      = 4'hC;

  localparam logic [65:0] IDLE_BLOCK  = {56'd0, TYPE_IDLE, SYNC_CONTROL};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, TYPE_IDLE, SYNC_CONTROL};
  localparam logic [65:0] TERM0_BLOCK = {56'd0, TYPE_TERM0, SYNC_CONTROL};

  // CLASSIFICATION
  function automatic logic is_control(input logic [65:0] block);
    return block[1:0] == SYNC_CONTROL;
  endfunction

  function automatic logic is_bad_sync(input logic [65:0] block);
    return block[1:0] == 2'b00 || block[1:0] == 2'b11;
  endfunction

  function automatic logic is_idle(input logic [65:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_IDLE && block[65:10] == 56'd0;
  endfunction

  function automatic logic is_start(input logic [65:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_START;
  endfunction

  function automatic logic is_terminate(input logic [65:0] block);
    logic [7:0] kind;
    kind = block[9:2];
    return block[1:0] == SYNC_CONTROL &&
           (kind == 8'h87 || kind == 8'h99 || kind == 8'hAA || kind == 8'hB4 ||
            kind == 8'hCC || kind == 8'hD2 || kind == 8'hE1 || kind == 8'hFF);
  endfunction

  function automatic logic is_oam(input logic [65:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_ORDERED && block[37:34] == OCODE_OAM;
  endfunction

  function automatic logic is_overhead(input logic [65:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_ORDERED && block[37:34] == OCODE_OVERHEAD;
  endfunction

  // Overhead check byte: D3 = ~(D1 ^ D2), reserved bits zero
  function automatic logic overhead_check_ok(input logic [65:0] block);
    return is_overhead(block) && block[65:38] == 28'd0 && block[17:13] == 5'd0 &&
           block[25:20] == 6'd0 && block[33:26] == ~(block[17:10] ^ block[25:18]);
  endfunction

  function automatic logic [65:0] overhead_block(input logic cal, input logic request,
                                                 input logic acknowledge, input logic [1:0] lane);
    logic [7:0] d1;
    logic [7:0] d2;
    d1 = {5'd0, acknowledge, request, cal};
    d2 = {6'd0, lane};
    return {28'd0, OCODE_OVERHEAD, ~(d1 ^ d2), d2, d1, TYPE_ORDERED, SYNC_CONTROL};
  endfunction

endpackage
