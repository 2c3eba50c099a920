`timescale 1ns/1ps
package bursa_tb_pkg;
  import bursa_pkg::*;

  // REGISTER OFFSETS
  localparam int REG_ID            = 'h000;
  localparam int REG_CONTROL       = 'h004;
  localparam int REG_STATUS        = 'h008;
  localparam int REG_ALARMS        = 'h00C;
  localparam int REG_OH_INTERVAL   = 'h010;
  localparam int REG_BLOCK_ERRORS  = 'h014;
  localparam int REG_DEMAP_DROPS   = 'h018;
  localparam int REG_OAM_RX_STATUS = 'h020;
  localparam int REG_OAM_RX_DATA0  = 'h024;
  localparam int REG_OAM_RX_DATA1  = 'h028;
  localparam int REG_OAM_RX_DATA2  = 'h02C;
  localparam int REG_OAM_TX_STATUS = 'h030;
  localparam int REG_OAM_TX_DATA0  = 'h034;
  localparam int REG_OAM_TX_DATA1  = 'h038;
  localparam int REG_OAM_TX_DATA2  = 'h03C;
  localparam int REG_RX_CAL_A      = 'h400;
  localparam int REG_RX_CAL_B      = 'h480;
  localparam int REG_TX_CAL_A      = 'h500;
  localparam int REG_TX_CAL_B      = 'h580;
  localparam int REG_PATH          = 'h800;
  localparam int PATH_STRIDE       = 32;
  localparam int PATH_RX_REGION    = 'h00;
  localparam int PATH_TX_REGION    = 'h04;
  localparam int PATH_RATE_A       = 'h08;
  localparam int PATH_RATE_B       = 'h0C;
  localparam int PATH_COUNTS       = 'h10;

  // CONTROL AND STATUS BITS
  localparam int CONTROL_RX_ACCEPT = 0;
  localparam int CONTROL_TX_SWITCH = 1;
  localparam int STATUS_ALIGNED    = 4;
  localparam int STATUS_RX_CAL     = 5;
  localparam int STATUS_TX_CAL     = 6;
  localparam int STATUS_CR_IN      = 7;
  localparam int STATUS_CA_IN      = 8;
  localparam int STATUS_CR_OUT     = 9;
  localparam int STATUS_CA_OUT     = 10;

  // ALARM BITS
  localparam int ALARM_NO_MAJORITY    = 0;
  localparam int ALARM_RANGE          = 1;
  localparam int ALARM_MISALIGNED     = 2;
  localparam int ALARM_OVERFLOW       = 3;
  localparam int ALARM_RX_QUEUE       = 4;
  localparam int ALARM_TX_QUEUE       = 5;
  localparam int ALARM_RX_UNDERRUN    = 6;
  localparam int ALARM_TX_UNDERRUN    = 7;
  localparam int ALARM_OAM_RX         = 8;
  localparam int ALARM_OH_BAD         = 9;
  localparam int ALARM_OH_MISS        = 13;
  localparam int ALARM_TX_FIFO        = 17;
  localparam int ALARM_RX_FIFO        = 21;
  localparam int ALARM_UNEXPECTED     = 25;

  localparam logic [7:0] TERMINATE_TYPES [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  // AHB TRANSFERS
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] address;
    logic [31:0] wdata;
  } ahb_beat_t;

  typedef struct packed {
    logic        error;
    logic        aborted;
    logic [31:0] rdata;
    int          waits;
  } ahb_response_t;

  // RUN STATE
  int     error_count = 0;
  int     errors_printed = 0;
  int     error_stop = 100;
  longint lane_captured [4] = '{-1, -1, -1, -1};

  function automatic void fail(input string message);
    if (error_count >= error_stop) return;
    error_count++;
    if (errors_printed < 40) begin
      errors_printed++;
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
    if (error_count >= error_stop) begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Own generator, so a run repeats from its seed whatever $urandom does
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void random_seed(input longint unsigned seed);
    random_state = seed ^ 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0) random_state = 1;
    repeat (8) void'(random64());
  endfunction

  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    if (high <= low) return low;
    span = 64'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // BLOCKS
  // Client blocks carry a marker bit, the direction, the path and a running
  // number, so every block of a run is unique and readable in a message.
  function automatic logic [65:0] data_block(input bit transmit, input int path, input longint number);
    logic [63:0] noise;
    noise = random64();
    return {1'b1, transmit, path[4:0], number[24:0], noise[31:0], SYNC_DATA};
  endfunction

  function automatic logic [65:0] control_block(input logic [7:0] kind, input bit transmit,
                                                input int path, input longint number);
    logic [63:0] noise;
    noise = random64();
    return {1'b1, transmit, path[4:0], number[24:0], noise[23:0], kind, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] oam_block(input bit transmit, input int path, input longint number);
    logic [63:0] noise;
    noise = random64();
    return {1'b1, transmit, path[4:0], number[20:0], OCODE_OAM, noise[23:0], TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] noise_block();
    logic [63:0] noise;
    noise = random64();
    return {noise, SYNC_DATA};
  endfunction

  function automatic string describe(input logic [65:0] block);
    string kind;
    if (is_idle(block)) return "idle";
    if (block == ERROR_BLOCK) return "error block";
    if (block == TERM0_BLOCK) return "terminate 0x87 without data";
    if (block[1:0] == SYNC_DATA) kind = "data";
    else if (is_start(block)) kind = "start";
    else if (is_terminate(block)) kind = "terminate";
    else if (is_oam(block)) kind = "OAM";
    else if (is_overhead(block)) kind = "overhead";
    else kind = "control";
    if (block[65] && !is_overhead(block)) begin
      if (is_oam(block)) return $sformatf("%s %s path %0d seq %0d (%h)", block[64] ? "tx" : "rx", kind,
                                          block[63:59], block[58:38], block);
      return $sformatf("%s %s path %0d seq %0d (%h)", block[64] ? "tx" : "rx", kind, block[63:59],
                       block[58:34], block);
    end
    return $sformatf("%s (%h)", kind, block);
  endfunction

  // EXPECTED BLOCKS
  // For a received block, mark is the far-end entry that carried it on lane
  // `lane`; for a transmitted block it is the time in ps the framer handed it over.
  typedef struct packed {
    logic [65:0] block;
    logic        on_lane;
    logic [1:0]  lane;
    longint      mark;
  } expected_t;

  function automatic bit arrived(input expected_t item, input longint now);
    if (item.on_lane) return lane_captured[item.lane] >= item.mark;
    return item.mark < now;
  endfunction

  // PATH SCOREBOARD
  // One per path and direction. It follows the output stream of the path,
  // compares every client block in order and enforces the packet rules.
  class path_board;
    string       name;
    int          path;
    bit          transmit;
    expected_t   expect_q [$];
    logic [65:0] oam_q [$];
    bit          in_packet;
    bit          hunting;
    bit          loss_allowed;
    bit          partial_allowed;
    bit          underrun_open;
    longint      carried;
    longint      idles;
    longint      skipped;
    longint      oam_carried;
    longint      starts;

    function new(input string name, input int path, input bit transmit);
      this.name = name;
      this.path = path;
      this.transmit = transmit;
      carried = 0;
      idles = 0;
      skipped = 0;
      oam_carried = 0;
      starts = 0;
      restart(1'b0);
    endfunction

    // Output starts over at a start block, and earlier blocks may be lost
    function void restart(input bit partial);
      in_packet = 1'b0;
      hunting = 1'b1;
      loss_allowed = 1'b1;
      partial_allowed = partial;
      underrun_open = 1'b0;
    endfunction

    // A disturbance may cut the packet in flight short
    function void allow_loss();
      loss_allowed = 1'b1;
    endfunction

    function void forbid_loss();
      if (!hunting) loss_allowed = 1'b0;
    endfunction

    function void push(input logic [65:0] block, input bit on_lane, input int lane, input longint mark);
      expected_t item;
      item.block = block;
      item.on_lane = on_lane;
      item.lane = lane[1:0];
      item.mark = mark;
      expect_q.push_back(item);
    endfunction

    function void push_oam(input logic [65:0] block);
      oam_q.push_back(block);
    endfunction

    function int pending();
      return expect_q.size();
    endfunction

    function void take(input logic [65:0] block, input longint now);
      if (is_idle(block)) begin
        idles++;
        if (in_packet && !hunting && !underrun_open)
          fail($sformatf("%s: idle inside a packet", name));
        return;
      end

      if (is_oam(block)) begin
        if (!transmit) begin
          fail($sformatf("%s: OAM block in the framer output: %s", name, describe(block)));
          return;
        end
        if (in_packet && !hunting) fail($sformatf("%s: OAM block inside a packet: %s", name, describe(block)));
        take_oam(block);
        return;
      end

      if (underrun_open) begin
        underrun_open = 1'b0;
        in_packet = 1'b0;
        hunting = 1'b1;
        if (block != TERM0_BLOCK) begin
          fail($sformatf("%s: error block not followed by terminate 0x87 but by %s", name, describe(block)));
          resync();
        end
        return;
      end

      if (hunting) begin
        if (!is_start(block)) begin
          if (!partial_allowed)
            fail($sformatf("%s: %s before the first start block", name, describe(block)));
          return;
        end
        if (!find(block)) return;
        hunting = 1'b0;
      end

      if (expect_q.size() != 0 && expect_q[0].block == block) begin
        accept(now);
        return;
      end

      if (loss_allowed && in_packet && block == ERROR_BLOCK) begin
        underrun_open = 1'b1;
        return;
      end

      if (loss_allowed && !in_packet && is_start(block)) begin
        if (find(block)) accept(now);
        return;
      end

      if (expect_q.size() == 0)
        fail($sformatf("%s: got %s with nothing outstanding", name, describe(block)));
      else
        fail($sformatf("%s: got %s, expected %s", name, describe(block), describe(expect_q[0].block)));
      resync();
    endfunction

    function void take_oam(input logic [65:0] block);
      int index;
      index = -1;
      for (int i = 0; i < oam_q.size(); i++) begin
        if (oam_q[i] == block) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("%s: unknown OAM block %s", name, describe(block)));
        return;
      end
      if (index > 0) fail($sformatf("%s: OAM block %s out of order, %0d earlier ones missing", name,
                                    describe(block), index));
      for (int i = 0; i <= index; i++) void'(oam_q.pop_front());
      oam_carried++;
    endfunction

    function bit find(input logic [65:0] block);
      int index;
      index = -1;
      for (int i = 0; i < expect_q.size(); i++) begin
        if (expect_q[i].block == block) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("%s: %s is not in the path's stream", name, describe(block)));
        resync();
        return 1'b0;
      end
      if (index > 0 && !loss_allowed)
        fail($sformatf("%s: %0d blocks lost before %s", name, index, describe(block)));
      skipped += index;
      for (int i = 0; i < index; i++) void'(expect_q.pop_front());
      loss_allowed = 1'b0;
      partial_allowed = 1'b0;
      return 1'b1;
    endfunction

    function void accept(input longint now);
      expected_t head;
      head = expect_q[0];
      if (is_start(head.block)) begin
        if (in_packet) fail($sformatf("%s: start block %s inside a packet", name, describe(head.block)));
        check_start_level(now);
        in_packet = 1'b1;
        starts++;
      end else if (is_terminate(head.block)) begin
        in_packet = 1'b0;
      end
      void'(expect_q.pop_front());
      carried++;
    endfunction

    // A start block leaves only with START_LEVEL blocks of its packet, or
    // its terminate, at hand. A block that had not reached our pins yet
    // could not have been held.
    function void check_start_level(input longint now);
      for (int i = 0; i < START_LEVEL; i++) begin
        if (i >= expect_q.size() || !arrived(expect_q[i], now)) begin
          fail($sformatf("%s: %s sent with only %0d blocks of its packet delivered", name,
                         describe(expect_q[0].block), i));
          return;
        end
        if (i > 0 && is_terminate(expect_q[i].block)) return;
      end
    endfunction

    function void resync();
      restart(1'b1);
    endfunction

  endclass

  // PACKET SOURCE
  // The client stream of one path: packets of start, data and terminate
  // blocks, with idles and OAM blocks between them.
  class packet_source;
    int     path;
    bit     transmit;
    int     length_min;
    int     length_max;
    int     short_percent;
    int     gap_min;
    int     gap_max;
    int     oam_percent;
    bit     enabled;
    bit     stopping;
    int     remaining;
    int     gap_left;
    int     oam_left;
    int     oam_before_gap;
    longint number;
    longint oam_number;
    longint packets;
    longint oam_sent;

    function new(input int path, input bit transmit);
      this.path = path;
      this.transmit = transmit;
      length_min = 40;
      length_max = 400;
      short_percent = 0;
      gap_min = 0;
      gap_max = 4;
      oam_percent = 0;
      enabled = 1'b0;
      stopping = 1'b0;
      remaining = 0;
      gap_left = 0;
      oam_left = 0;
      oam_before_gap = 0;
      number = 0;
      oam_number = 0;
      packets = 0;
      oam_sent = 0;
    endfunction

    function void shape(input int length_min, input int length_max, input int gap_min, input int gap_max,
                        input int short_percent, input int oam_percent);
      this.length_min = length_min;
      this.length_max = length_max;
      this.gap_min = gap_min;
      this.gap_max = gap_max;
      this.short_percent = short_percent;
      this.oam_percent = oam_percent;
    endfunction

    function bit start_next();
      return remaining == 0 && oam_left == 0 && gap_left == 0 && enabled && !stopping;
    endfunction

    function bit between_packets();
      return remaining == 0;
    endfunction

    function void queue_oam(input int count);
      oam_left += count;
    endfunction

    function logic [65:0] next();
      int length;
      if (remaining > 0) begin
        remaining--;
        number++;
        if (remaining == 0)
          return control_block(TERMINATE_TYPES[random_range(0, 7)], transmit, path, number);
        return data_block(transmit, path, number);
      end
      if (oam_left > 0) begin
        oam_left--;
        oam_number++;
        oam_sent++;
        return oam_block(transmit, path, oam_number);
      end
      if (gap_left > 0) begin
        gap_left--;
        return IDLE_BLOCK;
      end
      if (!enabled || stopping) return IDLE_BLOCK;

      if (random_percent(short_percent)) length = random_range(2, START_LEVEL - 1);
      else length = random_range(length_min, length_max);
      remaining = length - 1;
      gap_left = random_range(gap_min, gap_max);
      if (random_percent(oam_percent)) oam_left = random_range(1, 2);
      packets++;
      number++;
      return control_block(TYPE_START, transmit, path, number);
    endfunction

  endclass

  // SHARED SCOREBOARDS AND SOURCES
  path_board    rx_boards [32];
  path_board    tx_boards [32];
  packet_source rx_sources [32];
  packet_source tx_sources [32];

endpackage
