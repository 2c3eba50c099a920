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
  localparam int STATUS_TX_PENDING = 11;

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
  localparam int ALARM_OAM_TX_FULL    = 26;
  localparam int ALARM_OAM_DISCARD    = 27;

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

  typedef struct packed {
    ahb_beat_t   beat;
    logic        last;
    logic        immediate;
    logic        check;
    logic [31:0] expected;
    logic [31:0] mask;
    int          ticket;
  } ahb_request_t;

  // RUN STATE
  int     error_count = 0;
  int     errors_printed = 0;
  int     error_stop = 100;
  longint lane_captured [4] = '{-1, -1, -1, -1};

  // Kept in a class so that each call stays a call
  class bench_log;
    static function void fail(input string message);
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
  endclass

  function automatic void fail(input string message);
    bench_log::fail(message);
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
  // Client blocks carry a marker bit, a random bit, the direction, the path
  // and a running number, so every block of a run is unique and readable in
  // a message. Bit 64 is random so that no bit of a queue place stays
  // constant.
  function automatic logic [65:0] data_block(input bit transmit, input int path, input longint number);
    logic [63:0] noise;
    noise = random64();
    return {1'b1, noise[63], transmit, path[4:0], number[23:0], noise[31:0], SYNC_DATA};
  endfunction

  function automatic logic [65:0] control_block(input logic [7:0] kind, input bit transmit,
                                                input int path, input longint number);
    logic [63:0] noise;
    noise = random64();
    return {1'b1, noise[63], transmit, path[4:0], number[23:0], noise[23:0], kind, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] oam_block(input bit transmit, input int path, input longint number);
    logic [63:0] noise;
    noise = random64();
    return {1'b1, noise[63], transmit, path[4:0], number[19:0], OCODE_OAM, noise[23:0], TYPE_ORDERED, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] noise_block();
    logic [63:0] noise;
    noise = random64();
    return {noise, SYNC_DATA};
  endfunction

  class block_text;
    static function string describe(input logic [65:0] block);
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
        if (is_oam(block)) return $sformatf("%s %s path %0d seq %0d (%h)", block[63] ? "tx" : "rx", kind,
                                            block[62:58], block[57:38], block);
        return $sformatf("%s %s path %0d seq %0d (%h)", block[63] ? "tx" : "rx", kind, block[62:58],
                         block[57:34], block);
      end
      return $sformatf("%s (%h)", kind, block);
    endfunction
  endclass

  function automatic string describe(input logic [65:0] block);
    return block_text::describe(block);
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
    bit          lossy;             // input may be lost at any time, as on an overflowing queue
    bit          muted;             // output not followed while a disturbance is judged otherwise
    bit          tracing;           // every block but an idle is also kept in trace_q
    logic [65:0] trace_q [$];
    longint      carried;
    longint      idles;
    longint      skipped;
    longint      oam_carried;
    longint      starts;
    longint      cut;               // packets ended by the error block and TERM0
    logic [65:0] start_block;
    logic [65:0] watched;
    bit          watched_seen;
    longint      strict_after;      // loss ends at the first start numbered above this
    bit          settled;

    function new(input string name, input int path, input bit transmit);
      this.name = name;
      this.path = path;
      this.transmit = transmit;
      carried = 0;
      idles = 0;
      skipped = 0;
      oam_carried = 0;
      starts = 0;
      cut = 0;
      lossy = 1'b0;
      muted = 1'b0;
      tracing = 1'b0;
      watched = '0;
      watched_seen = 1'b0;
      strict_after = -1;
      settled = 1'b0;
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
      if (!hunting && !lossy) loss_allowed = 1'b0;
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
      if (tracing && !is_idle(block)) trace_q.push_back(block);
      if (muted) return;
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
        end else begin
          cut++;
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
      loss_allowed = lossy;
      partial_allowed = 1'b0;
      return 1'b1;
    endfunction

    function void accept(input longint now);
      expected_t head;
      head = expect_q[0];
      if (head.block == watched) watched_seen = 1'b1;
      if (strict_after >= 0 && is_start(head.block) && longint'(head.block[57:34]) > strict_after) begin
        strict_after = -1;
        settled = 1'b1;
        lossy = 1'b0;
        loss_allowed = 1'b0;
      end
      if (is_start(head.block)) begin
        if (in_packet) fail($sformatf("%s: start block %s inside a packet", name, describe(head.block)));
        // A packet cut by a loss of input may start short
        if (!loss_allowed) check_start_level(now);
        in_packet = 1'b1;
        starts++;
        start_block = head.block;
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

  // WORD SCRIPTS
  // Framer words written as a string of block kinds, and the lane output of
  // a traced path compared with the blocks expected. Kept in a class, so
  // that each call stays a call.
  class word_script;
    static longint      number = 20000;
    static logic [65:0] expected_q [$];

    static function logic [527:0] word(input int path, input string kinds);
      logic [527:0] result;
      for (int place = 0; place < 8; place++) begin
        number++;
        case (kinds[place])
          "S": result[66*place +: 66] = control_block(TYPE_START, 1'b1, path, number);
          "T": result[66*place +: 66] = control_block(TERMINATE_TYPES[3], 1'b1, path, number);
          "D": result[66*place +: 66] = data_block(1'b1, path, number);
          default: result[66*place +: 66] = IDLE_BLOCK;
        endcase
      end
      return result;
    endfunction

    // Client blocks of a word from place `first` on, as the lanes should carry them
    static function void expect_word(input logic [527:0] value, input int first);
      for (int place = first; place < 8; place++)
        if (!is_idle(value[66*place +: 66])) expected_q.push_back(value[66*place +: 66]);
    endfunction

    static function void expect_closing();
      expected_q.push_back(ERROR_BLOCK);
      expected_q.push_back(TERM0_BLOCK);
    endfunction

    static function string letter(input logic [65:0] block);
      if (block == ERROR_BLOCK) return "E";
      if (block == TERM0_BLOCK) return "Z";
      if (is_start(block)) return "S";
      if (is_terminate(block)) return "T";
      if (block[1:0] == SYNC_DATA) return "D";
      return "?";
    endfunction

    // Lane output as runs of letters (E error block, Z terminate 0x87 without data)
    static function string trace_text(input path_board board);
      string text;
      string next;
      string last;
      int    run;
      text = "";
      last = "";
      run = 0;
      for (int i = 0; i <= board.trace_q.size(); i++) begin
        next = i < board.trace_q.size() ? letter(board.trace_q[i]) : "";
        if (next != last && run > 0) begin
          text = {text, " ", last};
          if (run > 1) text = {text, $sformatf("%0d", run)};
          run = 0;
        end
        last = next;
        run++;
      end
      return text.len() == 0 ? " nothing" : text;
    endfunction

    // Blocks of the trace that match the expected stream from its start
    static function int matched(input path_board board);
      int count;
      count = 0;
      while (count < board.trace_q.size() && count < expected_q.size() && board.trace_q[count] == expected_q[count])
        count++;
      return count;
    endfunction

    static function void compare(input path_board board, input string name);
      int count;
      count = matched(board);
      if (count < expected_q.size() && count < board.trace_q.size())
        fail($sformatf("%s: block %0d of %s is %s, expected %s", name, count, board.name,
                       describe(board.trace_q[count]), describe(expected_q[count])));
      else if (count < expected_q.size())
        fail($sformatf("%s: %s carried %0d blocks, expected %0d, next %s", name, board.name, count,
                       expected_q.size(), describe(expected_q[count])));
      else if (board.trace_q.size() > count)
        fail($sformatf("%s: %s carried %s after the expected stream", name, board.name,
                       describe(board.trace_q[count])));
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
    logic [65:0] start_block;
    logic [65:0] script_q [$];       // blocks sent ahead of the generated stream
    int     wait_position;           // idles until this calendar position comes round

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
      wait_position = -1;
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

    // A packet of `length` blocks for the script, numbered as the stream
    function void script_packet(input int length);
      number++;
      script_q.push_back(control_block(TYPE_START, transmit, path, number));
      for (int i = 1; i < length - 1; i++) begin
        number++;
        script_q.push_back(data_block(transmit, path, number));
      end
      number++;
      script_q.push_back(control_block(TERMINATE_TYPES[random_range(0, 7)], transmit, path, number));
    endfunction

    function logic [65:0] next();
      int length;
      if (script_q.size() != 0) return script_q.pop_front();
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
      start_block = control_block(TYPE_START, transmit, path, number);
      return start_block;
    endfunction

  endclass

  // AHB CLIENT
  int ahb_submitted = 0;             // requests queued
  int ahb_completed = 0;             // tickets below this one are done

  // Transfers are queued here and driven by the master's single process;
  // being class methods they are compiled once, not at every call.
  class ahb_client;
    ahb_request_t  request_q [$];
    string         request_what [$];
    ahb_response_t results [int];
    ahb_beat_t     group_beats [$];
    ahb_response_t group_responses [$];
    int            next_ticket;

    function new();
      next_ticket = 0;
    endfunction

    function int submit(input logic [31:0] address, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size, input bit immediate, input bit check,
                        input logic [31:0] expected, input logic [31:0] mask, input string what);
      ahb_request_t request;
      request.beat.select = 1'b1;
      request.beat.trans = 2'b10;
      request.beat.write = write;
      request.beat.size = size;
      request.beat.burst = 3'd0;
      request.beat.address = address;
      request.beat.wdata = wdata;
      request.last = 1'b1;
      request.immediate = immediate;
      request.check = check;
      request.expected = expected;
      request.mask = mask;
      request.ticket = next_ticket;
      next_ticket++;
      request_q.push_back(request);
      request_what.push_back(what);
      ahb_submitted++;
      return request.ticket;
    endfunction

    function int submit_group();
      ahb_request_t request;
      for (int i = 0; i < group_beats.size(); i++) begin
        request.beat = group_beats[i];
        request.last = i == group_beats.size() - 1;
        request.immediate = 1'b0;
        request.check = 1'b0;
        request.expected = '0;
        request.mask = '0;
        request.ticket = next_ticket;
        request_q.push_back(request);
        request_what.push_back("");
        ahb_submitted++;
      end
      next_ticket++;
      return request.ticket;
    endfunction

    task await(input int ticket, output ahb_response_t response);
      wait (ahb_completed > ticket);
      response = results[ticket];
      results.delete(ticket);
    endtask

    task transfer(input logic [31:0] address, input bit write, input logic [31:0] wdata,
                  input logic [2:0] size, input bit immediate, output ahb_response_t response);
      await(submit(address, write, wdata, size, immediate, 1'b0, '0, '0, ""), response);
    endtask

    task write(input int address, input logic [31:0] data);
      ahb_response_t response;
      await(submit(address, 1'b1, data, 3'd2, 1'b0, 1'b1, '0, '0, "write"), response);
    endtask

    task read(input int address, output logic [31:0] data);
      ahb_response_t response;
      await(submit(address, 1'b0, '0, 3'd2, 1'b0, 1'b1, '0, '0, "read"), response);
      data = response.rdata;
    endtask

    task read_expect(input int address, input logic [31:0] expected, input logic [31:0] mask,
                     input string what);
      ahb_response_t response;
      await(submit(address, 1'b0, '0, 3'd2, 1'b0, 1'b1, expected, mask, what), response);
    endtask

    // Register-level waits and alarm checks
    task wait_aligned(input real timeout_ns, input string what);
      logic [31:0] status;
      realtime     start;
      start = $realtime;
      forever begin
        read(REG_STATUS, status);
        if (status[4:0] == 5'h1F) return;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%s: lanes not locked and aligned after %0.0f ns (STATUS 0x%08h)", what, timeout_ns, status));
          return;
        end
        #(100.0);
      end
    endtask

    task clear_alarms();
      write(REG_ALARMS, 32'hFFFF_FFFF);
    endtask

    task check_alarms(input logic [31:0] required, input logic [31:0] allowed, input string what);
      logic [31:0] alarms;
      read(REG_ALARMS, alarms);
      if ((alarms & required) != required)
        fail($sformatf("%s: ALARMS 0x%08h lacks 0x%08h", what, alarms, required & ~alarms));
      if ((alarms & ~(allowed | required)) != 0)
        fail($sformatf("%s: ALARMS 0x%08h has unexpected bits 0x%08h", what, alarms, alarms & ~(allowed | required)));
    endtask

    task wait_for_status(input logic [31:0] mask, input logic [31:0] expected, input real timeout_ns,
                         input string what);
      logic [31:0] value;
      realtime     start;
      start = $realtime;
      forever begin
        read(REG_STATUS, value);
        if ((value & mask) == (expected & mask)) return;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%s: STATUS 0x%08h after %0.0f ns, expected 0x%08h under mask 0x%08h", what, value,
                         timeout_ns, expected, mask));
          return;
        end
        #(50.0);
      end
    endtask

  endclass

  ahb_client bus;

  // TEST PLAN
  // Calendars, regions and rates of a run, and how they are programmed
  class bench_plan;
    int  paths;
    int  interval;
    real period_ns;
    real rate_factor;
    real client_factor;
    int  rx_cal [2][80];
    int  tx_cal [2][80];
    int  region_base [32];
    int  region_rows [32];
    int  rx_select;
    int  tx_select;

    function new();
      paths = 16;
      interval = 8;
      period_ns = 1.0;
      rate_factor = 1.005;
      client_factor = 0.998;
      rx_select = 0;
      tx_select = 0;
      calendar_clear();
      for (int path = 0; path < 32; path++) begin
        region_base[path] = 0;
        region_rows[path] = 0;
      end
    endfunction

    function int path_reg(input int path, input int offset);
      return REG_PATH + PATH_STRIDE * path + offset;
    endfunction

    function int cal_reg(input bit transmit, input int select, input int index);
      if (transmit) return (select ? REG_TX_CAL_B : REG_TX_CAL_A) + 4 * index;
      return (select ? REG_RX_CAL_B : REG_RX_CAL_A) + 4 * index;
    endfunction

    function logic [31:0] cal_word(input bit transmit, input int select, input int index);
      logic [31:0] word;
      int          path;
      word = '0;
      for (int k = 0; k < 4; k++) begin
        path = transmit ? tx_cal[select][4 * index + k] : rx_cal[select][4 * index + k];
        if (path >= 0) word[8*k +: 8] = {1'b1, 2'b00, path[4:0]};
      end
      return word;
    endfunction

    function int positions_of(input bit transmit, input int select, input int path);
      int count;
      count = 0;
      for (int position = 0; position < 80; position++)
        if ((transmit ? tx_cal[select][position] : rx_cal[select][position]) == path) count++;
      return count;
    endfunction

    function real slot_blocks_per_ns(input int positions);
      return positions * 0.078125 * (20.0 * interval) / (20.0 * interval + 1.0);
    endfunction

    function int map_rate(input int positions);
      real value;
      value = slot_blocks_per_ns(positions) * period_ns / 8.0 * 65536.0 * rate_factor;
      if (value > 65535.0) value = 65535.0;
      return int'(value);
    endfunction

    // CALENDARS
    function void calendar_clear();
      for (int select = 0; select < 2; select++) begin
        for (int position = 0; position < 80; position++) begin
          rx_cal[select][position] = -1;
          tx_cal[select][position] = -1;
        end
      end
    endfunction

    function void calendar_contiguous(input int count);
      for (int position = 0; position < 80; position++) begin
        rx_cal[0][position] = position * count / 80;
        tx_cal[0][position] = position * count / 80;
      end
    endfunction

    function void calendar_lane_confined(input int count);
      int per_lane;
      per_lane = count / 4;
      for (int position = 0; position < 80; position++) begin
        rx_cal[0][position] = position % 4 + 4 * ((position / 4) * per_lane / 20);
        tx_cal[0][position] = rx_cal[0][position];
      end
    endfunction

    function void calendar_round_robin(input int count);
      for (int position = 0; position < 80; position++) begin
        rx_cal[0][position] = position % count;
        tx_cal[0][position] = (position + 3) % count;
      end
    endfunction

    // Every path gets a position; a few positions are left unused or name a
    // path number the design does not have.
    // Every path gets a position and path 0 about half of the rest, so
    // paths differ widely in size; two positions are left unused and one
    // names path 31, which the design does not have.
    function void calendar_random(input int count);
      for (int bank = 0; bank < 2; bank++) begin
        int table_ [80];
        for (int position = 0; position < 80; position++) begin
          if (position < count) table_[position] = position;
          else if (random_percent(50)) table_[position] = 0;
          else table_[position] = random_range(0, count - 1);
        end
        for (int position = count; position < count + 3; position++) table_[position] = position == count ? 31 : -1;
        for (int position = 79; position > 0; position--) begin
          int other;
          int keep;
          other = random_range(0, position);
          keep = table_[position];
          table_[position] = table_[other];
          table_[other] = keep;
        end
        for (int position = 0; position < 80; position++) begin
          if (bank == 0) rx_cal[0][position] = table_[position];
          else tx_cal[0][position] = table_[position];
        end
      end
    endfunction

    function void calendar_single();
      for (int position = 0; position < 80; position++) begin
        rx_cal[0][position] = 0;
        tx_cal[0][position] = 0;
      end
    endfunction

    // Rows for a path of n positions: 40 + 7n/4 places in even rows, at least six
    function int rows_for(input int positions);
      int most [10] = '{4, 13, 22, 32, 41, 50, 59, 68, 77, 80};
      for (int step = 0; step < 10; step++)
        if (positions <= most[step]) return 6 + 2 * step;
      return 24;
    endfunction

    // Regions packed from row 0, sized for the larger of each path's calendars
    function void regions_by_positions(input int count);
      int base;
      int positions;
      int rows;
      base = 0;
      for (int path = 0; path < 32; path++) begin
        region_base[path] = 0;
        region_rows[path] = 0;
      end
      for (int path = 0; path < count; path++) begin
        positions = 0;
        for (int select = 0; select < 2; select++) begin
          if (positions_of(1'b0, select, path) > positions) positions = positions_of(1'b0, select, path);
          if (positions_of(1'b1, select, path) > positions) positions = positions_of(1'b1, select, path);
        end
        rows = rows_for(positions);
        region_base[path] = base;
        region_rows[path] = rows;
        base += rows;
      end
      if (base > 128) fail($sformatf("regions need %0d rows", base));
    endfunction

    // Regions for the first count paths, each 1/share of the queue
    function void regions_equal(input int count, input int share);
      int rows;
      rows = (128 / share) & ~1;
      for (int path = 0; path < 32; path++) begin
        region_base[path] = 0;
        region_rows[path] = 0;
      end
      for (int path = 0; path < count; path++) begin
        region_base[path] = path * rows;
        region_rows[path] = rows;
      end
    endfunction

    // PROGRAMMING
    task program_design();
      if (interval != 1023) bus.write(REG_OH_INTERVAL, interval);
      for (int index = 0; index < 20; index++) begin
        for (int select = 0; select < 2; select++) begin
          if (cal_word(1'b0, select, index) != 0) bus.write(cal_reg(1'b0, select, index), cal_word(1'b0, select, index));
          if (cal_word(1'b1, select, index) != 0) bus.write(cal_reg(1'b1, select, index), cal_word(1'b1, select, index));
        end
      end
      for (int path = 0; path < paths && path < 32; path++) begin
        if (region_rows[path] != 0) begin
          bus.write(path_reg(path, PATH_RX_REGION), {16'd0, region_rows[path][7:0], 1'b0, region_base[path][6:0]});
          bus.write(path_reg(path, PATH_TX_REGION), {16'd0, region_rows[path][7:0], 1'b0, region_base[path][6:0]});
        end
        if (positions_of(1'b0, 0, path) != 0) bus.write(path_reg(path, PATH_RATE_A), map_rate(positions_of(1'b0, 0, path)));
        if (positions_of(1'b0, 1, path) != 0) bus.write(path_reg(path, PATH_RATE_B), map_rate(positions_of(1'b0, 1, path)));
      end
      rx_select = 0;
      tx_select = 0;
    endtask

  endclass

  bench_plan plan;

  // SHARED SCOREBOARDS AND SOURCES
  path_board    rx_boards [32];
  path_board    tx_boards [32];
  packet_source rx_sources [32];
  packet_source tx_sources [32];

endpackage
