// Map scheduler: rate accumulators, round-robin reads and word composition.
module map_scheduler
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [PATHS*16-1:0] rate_a,
  input  logic [PATHS*16-1:0] rate_b,

  input  logic [PATHS*11-1:0] held,
  input  logic [PATHS*11-1:0] terms_written,
  input  logic [PATHS-1:0]    last_cal,
  input  logic [PATHS-1:0]    enabled,
  input  logic [PATHS-1:0]    flushing,

  output logic                rd_valid,
  output logic [4:0]          rd_path,
  output logic [3:0]          rd_count,
  input  logic [575:0]        rd_data_blocks,
  output logic                ret_valid,
  output logic [4:0]          ret_path,
  output logic [3:0]          ret_count,

  input  logic                word_accept,
  input  logic                stalled,
  input  logic [1:0]          stored,        // words in the output queue
  output logic                word_valid,
  output logic [4:0]          word_path,
  output logic [527:0]        word_blocks,

  output logic                alarm_underrun
);

  localparam logic [1:0] KIND_IDLE  = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_TERM  = 2'd3;

  // Records of words on their way, one per stage:
  // 0 arbitration, 1 count, 2 to 4 the queue's read stages
  localparam int RECORDS = 5;
  localparam int ISSUE   = 1;   // record whose read enters the queue
  localparam int LOOK    = 3;   // record whose start rule is prepared
  localparam int LAST    = 4;   // record processed with the read data

  logic       record_valid    [RECORDS];
  logic [4:0] record_path     [RECORDS];
  logic [3:0] record_count    [RECORDS];
  logic       record_squashed [RECORDS];
  logic       record_idle     [RECORDS];   // idles sent without a read while waiting

  // PER-PATH STATE
  logic [15:0] accumulator [PATHS];
  logic [1:0]  due         [PATHS];
  logic        in_packet   [PATHS];
  logic        dropping    [PATHS];
  logic        waiting     [PATHS];   // head of queue is a start not yet sendable
  logic [10:0] consumed    [PATHS];   // terminates consumed, mod 2048
  logic        start_ready [PATHS];
  logic [3:0]  patience    [PATHS];   // cycles owing two words while not sendable

  logic [PATHS-1:0] grant;
  logic [PATHS-1:0] restore;          // due credit given back this cycle
  logic [PATHS-1:0] cancel;

  // Count stage
  logic [4:0]  count_path;
  logic [10:0] count_held;
  logic [10:0] count_free;
  logic [3:0]  count_places;
  logic [1:0]  count_due;
  logic [3:0]  count_patience;
  logic        count_wait;
  logic        count_busy;    // a read of the path is on its way
  logic        count_defer;
  logic        count_short;
  logic        count_cancel;

  // Word stage
  logic            out_valid;
  logic [4:0]      out_path;
  logic [7:0][1:0] out_kind;
  logic [527:0]    out_blocks;

  // RATE ACCUMULATORS
  for (genvar p = 0; p < PATHS; p++) begin : g_rate
    logic [16:0] sum;
    logic [1:0]  credit;

    assign sum    = {1'b0, accumulator[p]} + {1'b0, last_cal[p] ? rate_b[16*p +: 16] : rate_a[16*p +: 16]};
    assign credit = {1'b0, sum[16]} + {1'b0, restore[p]} + {1'b0, cancel[p]};

    always_ff @(posedge clk) begin
      if (!rst_n || !enabled[p]) begin
        accumulator[p] <= '0;
        due[p]         <= '0;
      end else begin
        logic [2:0] total;
        accumulator[p] <= sum[15:0];
        total = {1'b0, due[p]} + {1'b0, credit} - {2'b00, grant[p]};
        due[p] <= (total > 3'd3) ? 2'd3 : total[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || level_ok[p] || due[p] < 2'd2) begin
        patience[p] <= '0;
      end else if (patience[p] != 4'd15) begin
        patience[p] <= patience[p] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_ready[p] <= 1'b0;
      end else begin
        start_ready[p] <= held[11*p +: 11] >= 11'(START_LEVEL) ||
                          terms_written[11*p +: 11] != consumed[p];
      end
    end
  end

  // SENDABLE PATHS
  // A path inside a packet with fewer than eight places is left out here
  // rather than chosen and put off, so it never takes the grant from a path
  // that can send.
  logic [PATHS-1:0] sendable;
  logic [PATHS-1:0] level_ok;
  logic [3:0]       issue_count;

  assign issue_count = record_valid[ISSUE] ? record_count[ISSUE] : 4'd0;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [4:0]  chosen;
      logic        moving;
      logic [10:0] level;
      chosen = '0;
      moving = 1'b0;
      if (record_valid[0] && record_path[0] == 5'(p)) begin
        chosen = chosen + 5'd8;
      end
      if (record_path[ISSUE] == 5'(p)) begin
        chosen = chosen + {1'b0, issue_count};
      end
      for (int s = 0; s < RECORDS; s++) begin
        moving = moving || record_valid[s] && record_path[s] == 5'(p);
      end
      level = held[11*p +: 11];
      level_ok[p] = level >= 11'd8 + {6'd0, chosen} ||
                    level == 11'd0 && !moving && !in_packet[p] ||
                    waiting[p] && !start_ready[p];
      sendable[p] = due[p] != 2'd0 && enabled[p] &&
                    (level_ok[p] || due[p] >= 2'd2 && patience[p] == 4'd15);
    end
  end

  // ARBITRATION
  // While the framer holds off, paths are chosen only as long as their words
  // find a place in the word register and the output queue, so that nothing
  // is read only to be given back.
  logic       blocked;
  logic [3:0] in_pipe;

  always_comb begin
    in_pipe = {3'b000, out_valid} + {2'b00, stored};
    for (int s = 0; s < RECORDS; s++) begin
      in_pipe = in_pipe + {3'b000, record_valid[s]};
    end
  end

  assign blocked = stalled ? in_pipe >= 4'd3 : out_valid && !word_accept;

  logic [PATHS-1:0] candidates;
  logic [PATHS-1:0] after_last;
  logic [4:0]       last_grant;

  // Paths that owe three words go first, since their next credit would be
  // lost; round robin within each group.
  always_comb begin
    logic [PATHS-1:0] urgent;
    logic [PATHS-1:0] pool;
    logic [PATHS-1:0] upper;
    logic             found;
    for (int p = 0; p < PATHS; p++) begin
      candidates[p] = sendable[p] && !blocked;
      urgent[p]     = candidates[p] && due[p] == 2'd3;
      after_last[p] = 5'(p) > last_grant;
    end
    pool  = (urgent != '0) ? urgent : candidates;
    upper = pool & after_last;
    grant = '0;
    found = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (upper[p] && !found) begin
        grant[p] = 1'b1;
        found = 1'b1;
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      if (upper == '0 && pool[p] && !found) begin
        grant[p] = 1'b1;
        found = 1'b1;
      end
    end
  end

  logic [4:0] grant_path;

  always_comb begin
    grant_path = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (grant[p]) begin
        grant_path = grant_path | 5'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant != '0) begin
      last_grant <= grant_path;
    end
  end

  // COUNT STAGE
  // A path whose head is a start that cannot go yet sends idles without a
  // read until the start level or a terminate is held. A read is cancelled
  // when its path is given back in this cycle. A read of fewer than eight
  // places is put off, so that blocks arriving in bursts and the small excess
  // of the map rate neither cause an underrun nor stop a packet start. An
  // empty path between packets sends idles at once. A path that still owes
  // two words after its grant and has waited fifteen times in a row goes
  // ahead with what it holds.

  assign count_path = record_path[0];


  always_comb begin
    count_due      = '0;
    count_patience = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (count_path == 5'(p)) begin
        count_due      = count_due | due[p];
        count_patience = count_patience | patience[p];
      end
    end
  end

  always_comb begin
    count_busy = 1'b0;
    for (int s = ISSUE; s < RECORDS; s++) begin
      if (record_valid[s] && !record_squashed[s] && record_count[s] != 4'd0 && record_path[s] == count_path) begin
        count_busy = 1'b1;
      end
    end
    count_held  = '0;
    count_wait  = 1'b0;
    count_defer = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (count_path == 5'(p)) begin
        count_held  = count_held | held[11*p +: 11];
        count_wait  = count_wait | (waiting[p] && !start_ready[p]);
        count_defer = count_defer | in_packet[p];
      end
    end
    count_free = count_held - ((rd_valid && rd_path == count_path) ? {7'd0, rd_count} : 11'd0);
    count_places = count_wait ? 4'd0 : (count_free > 11'd8) ? 4'd8 : count_free[3:0];
    count_short  = record_valid[0] && !count_wait && count_free < 11'd8 &&
                   (count_defer || count_busy || count_free != 11'd0) &&
                   !(count_due >= 2'd2 && count_patience == 4'd15);
    count_cancel = record_valid[0] && ret_valid && ret_path == count_path || count_short;
    for (int p = 0; p < PATHS; p++) begin
      cancel[p] = count_cancel && count_path == 5'(p);
    end
  end

  // RECORD PIPELINE
  // A give-back also squashes every younger read of its path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < RECORDS; s++) begin
        record_valid[s] <= 1'b0;
      end
    end else begin
      record_valid[0] <= grant != '0;
      record_valid[1] <= record_valid[0] && !count_cancel;
      for (int s = 2; s < RECORDS; s++) begin
        record_valid[s] <= record_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_path[0]     <= grant_path;
    record_count[0]    <= '0;
    record_squashed[0] <= 1'b0;
    record_idle[0]     <= 1'b0;
    record_path[1]     <= count_path;
    record_count[1]    <= count_places;
    record_squashed[1] <= 1'b0;
    record_idle[1]     <= count_wait;
    for (int s = 2; s < RECORDS; s++) begin
      record_path[s]     <= record_path[s-1];
      record_count[s]    <= record_count[s-1];
      record_idle[s]     <= record_idle[s-1];
      record_squashed[s] <= record_squashed[s-1] || (ret_valid && ret_path == record_path[s-1]);
    end
  end

  assign rd_valid = record_valid[ISSUE] && record_count[ISSUE] != 4'd0;
  assign rd_path  = record_path[ISSUE];
  assign rd_count = record_count[ISSUE];

  // START RULE, ONE CYCLE AHEAD
  // Places held from the first place of the next read on, and the
  // terminates among them, both taken one cycle early and so never more
  // than the truth.
  logic [4:0]  look_path;
  logic [10:0] look_held;
  logic [10:0] look_written;
  logic [10:0] look_consumed;
  logic [11:0] look_level;
  logic [3:0]  look_last_terms;   // terminates of the read now processed
  logic [10:0] look_terms;
  logic [7:0]  allow_level;
  logic [3:0]  allow_terms;

  assign look_path = record_path[LOOK];

  always_comb begin
    look_held     = '0;
    look_written  = '0;
    look_consumed = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (look_path == 5'(p)) begin
        look_held     = look_held | held[11*p +: 11];
        look_written  = look_written | terms_written[11*p +: 11];
        look_consumed = look_consumed | consumed[p];
      end
    end
    look_level = {1'b0, look_held} + {8'd0, record_count[LOOK]};
    if (record_valid[LOOK-1] && !record_squashed[LOOK-1] && record_path[LOOK-1] == look_path) begin
      look_level = look_level + {8'd0, record_count[LOOK-1]};
    end
    look_last_terms = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < record_count[LAST] && rd_data_blocks[72*k+67]) begin
        look_last_terms = look_last_terms + 4'd1;
      end
    end
    look_terms = look_written - look_consumed;
    if (record_valid[LAST] && record_path[LAST] == look_path) begin
      look_terms = look_terms - {7'd0, look_last_terms};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      allow_level[k] <= look_level >= 12'(START_LEVEL + k);
    end
    allow_terms <= (look_terms > 11'd9) ? 4'd9 : look_terms[3:0];
  end

  // WORD COMPOSITION
  logic [4:0]  path;
  logic [3:0]  places;
  logic        squashed;
  logic        absorb;
  logic [7:0]  start_tag;
  logic [7:0]  term_tag;
  logic        start_in_packet;
  logic        start_dropping;

  assign path     = record_path[LAST];
  assign places   = record_count[LAST];
  // An idle word prepared while waiting is dropped when an older read has
  // started the packet meanwhile.
  assign squashed = !record_valid[LAST] || record_squashed[LAST] || (ret_valid && ret_path == path) ||
                    (record_idle[LAST] && start_in_packet);
  assign absorb   = !out_valid || word_accept;

  always_comb begin
    start_in_packet = 1'b0;
    start_dropping  = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (path == 5'(p)) begin
        start_in_packet = start_in_packet | in_packet[p];
        start_dropping  = start_dropping | dropping[p];
      end
    end
    for (int k = 0; k < 8; k++) begin
      start_tag[k] = 4'(k) < places && rd_data_blocks[72*k+66];
      term_tag[k]  = 4'(k) < places && rd_data_blocks[72*k+67];
    end
  end

  // Walk the places in order: inside a packet everything goes; between
  // packets a start goes only under the start rule, and otherwise the word
  // stops there; a dropping path discards up to its first start. A start
  // inside a packet (after an overflow or a flush) ends that packet with an
  // error block and a terminate, and the start is read again.
  logic [7:0]  stop;
  logic [7:0]  cut;            // start inside a packet
  logic [7:0]  sent;           // place goes out as data
  logic [7:0]  taken;          // place consumed
  logic        stopped;        // word ends before its last place
  logic        aborted;
  logic [3:0]  stop_return;
  logic [3:0]  end_place;      // where the error block goes
  logic        boundary_end;
  logic        dropping_end;
  logic        underrun;
  logic [7:0][1:0] kind;
  logic [3:0]  terms_taken;
  logic [3:0]  terms_all;

  logic [7:0] term_after;       // a terminate later in the read

  always_comb begin
    logic later;
    later = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      term_after[k] = later;
      later = later || term_tag[k];
    end
  end

  always_comb begin
    logic       boundary;
    logic       drop;
    logic       live;
    logic [3:0] terms_before;
    boundary     = !start_in_packet;
    drop         = start_dropping;
    live         = 1'b1;
    terms_before = '0;
    stop_return  = '0;
    terms_taken  = '0;
    end_place    = places;
    for (int k = 0; k < 8; k++) begin
      logic allowed;
      // A packet starting in this word must also fill it or end in it
      allowed  = (allow_level[k] || allow_terms > terms_before) && (places == 4'd8 || term_after[k]);
      stop[k]  = live && start_tag[k] && boundary && !allowed;
      cut[k]   = live && start_tag[k] && !boundary;
      if (stop[k] || cut[k]) begin
        stop_return = places - 4'(k);
      end
      if (cut[k]) begin
        end_place = 4'(k);
      end
      live     = live && !stop[k] && !cut[k];
      taken[k] = live && 4'(k) < places;
      sent[k]  = taken[k] && !(drop && !start_tag[k]);
      if (taken[k] && term_tag[k]) begin
        terms_taken = terms_taken + 4'd1;
      end
      if (start_tag[k]) begin
        boundary = 1'b0;
        drop     = 1'b0;
      end
      if (term_tag[k]) begin
        boundary = 1'b1;
      end
      terms_before = terms_before + {3'd0, term_tag[k]};
    end
    terms_all    = terms_before;
    aborted      = cut != 8'd0;
    stopped      = stop != 8'd0 || aborted;
    boundary_end = boundary;
    dropping_end = drop;
    underrun     = !stopped && !boundary_end && places != 4'd8;

    // Error block, then a terminate with no data, then idles. With one slot
    // left the error block takes the place before it, which is dropped.
    for (int k = 0; k < 8; k++) begin
      kind[k] = sent[k] ? KIND_DATA : KIND_IDLE;
      if (underrun || aborted) begin
        if (4'(k) == end_place - (end_place == 4'd7 ? 4'd1 : 4'd0)) begin
          kind[k] = KIND_ERROR;
        end else if (4'(k) == end_place + (end_place == 4'd7 ? 4'd0 : 4'd1)) begin
          kind[k] = KIND_TERM;
        end
      end
    end
  end

  // Results of the word
  logic commit;   // the word goes out and the path's state moves on

  assign commit = !squashed && absorb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid      <= 1'b0;
      alarm_underrun <= 1'b0;
    end else begin
      ret_valid      <= !squashed && places != 4'd0 && (!absorb || stopped);
      alarm_underrun <= commit && underrun;
    end
  end

  always_ff @(posedge clk) begin
    ret_path  <= path;
    ret_count <= absorb ? stop_return : places;
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      restore[p] = record_valid[LAST] && path == 5'(p) && !commit;
    end
  end

  // Terminates before a stop are added one cycle late; the path's next
  // read is processed well after that.
  logic       late_valid;
  logic [4:0] late_path;
  logic [3:0] late_terms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= commit && stopped;
    end
  end

  always_ff @(posedge clk) begin
    late_path  <= path;
    late_terms <= terms_taken;
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_packet[p] <= 1'b0;
        dropping[p]  <= 1'b0;
        waiting[p]   <= 1'b0;
        consumed[p]  <= '0;
      end else begin
        if (commit && path == 5'(p)) begin
          in_packet[p] <= !stopped && !underrun && !boundary_end;
          dropping[p]  <= !stopped && (underrun || dropping_end);
          if (places != 4'd0) begin
            waiting[p] <= stopped && !aborted;
          end
          if (!stopped) begin
            consumed[p] <= consumed[p] + {7'd0, terms_all};
          end
        end else if (late_valid && late_path == 5'(p)) begin
          consumed[p] <= consumed[p] + {7'd0, late_terms};
        end
        // A flushed path has lost its terminates with its places
        if (flushing[p]) begin
          consumed[p] <= terms_written[11*p +: 11];
        end
      end
    end
  end

  // WORD STAGE
  // The composed word waits here while the output queue is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || word_accept) begin
      out_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      out_path <= path;
      out_kind <= kind;
      for (int k = 0; k < 8; k++) begin
        out_blocks[66*k +: 66] <= rd_data_blocks[72*k +: 66];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (out_kind[k])
        KIND_DATA:  word_blocks[66*k +: 66] = out_blocks[66*k +: 66];
        KIND_ERROR: word_blocks[66*k +: 66] = ERROR_BLOCK;
        KIND_TERM:  word_blocks[66*k +: 66] = TERM0_BLOCK;
        default:    word_blocks[66*k +: 66] = IDLE_BLOCK;
      endcase
    end
  end

  assign word_valid = out_valid;
  assign word_path  = out_path;

endmodule
