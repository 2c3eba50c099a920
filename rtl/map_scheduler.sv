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

  // Records of words on their way, one per stage:
  // 0 arbitration, 1 count, 2 to 4 the queue's read stages, 5 the walk
  localparam int RECORDS = 6;
  localparam int ISSUE   = 1;   // record whose read enters the queue
  localparam int TAGS    = 4;   // record whose read data arrive
  localparam int LOOK    = 4;   // record whose start rule is prepared
  localparam int LAST    = 5;   // record walked

  // Each record keeps its path both as a number and one-hot, so that the
  // per-path state is picked without a decoder.
  logic             record_valid    [RECORDS];
  logic [4:0]       record_path     [RECORDS];
  logic [PATHS-1:0] record_hot      [RECORDS];
  logic [3:0]       record_count    [RECORDS];
  logic [7:0]       record_mask     [RECORDS];   // places below the count
  logic             record_squashed [RECORDS];
  logic             record_idle     [RECORDS];   // idles sent without a read while waiting

  // PER-PATH STATE
  logic [15:0] accumulator [PATHS];
  logic [2:0]  due         [PATHS];   // words owed, given-back words included
  logic [PATHS-1:0] in_packet;
  logic [PATHS-1:0] dropping;
  logic [PATHS-1:0] waiting;          // head of queue is a start not yet sendable
  logic [10:0] consumed    [PATHS];   // terminates consumed, mod 2048
  logic [PATHS-1:0] start_ready;
  logic [3:0]  patience    [PATHS];   // cycles owing two words while not sendable

  logic [PATHS-1:0] grant;
  logic [PATHS-1:0] restore;          // due credit given back this cycle
  logic [PATHS-1:0] restored;         // and in the cycle before
  logic [PATHS-1:0] cancelled;
  logic [PATHS-1:0] cancel;
  logic [PATHS-1:0] level_ok;
  logic [2:0]  due_kept    [PATHS];   // due after this cycle without a grant
  logic [2:0]  due_granted [PATHS];   // and with one

  // Word stage
  logic            out_valid;
  logic [4:0]      out_path;
  logic [7:0]      out_sent;          // place goes out as data
  logic [6:0]      out_end;           // the error block and the terminate after it, one place apart
  logic [7:0]      out_error;
  logic [7:0]      out_term;
  logic [527:0]    out_blocks;

  // RATE ACCUMULATORS
  // The due count after the grant is formed for both outcomes of the
  // arbitration, which only picks one. Credit given back by the walk or the
  // count stage returns a cycle later, off their paths. The accumulator adds
  // in two halves, the low half's carry joining the high half a cycle
  // later, and its carry is registered before it counts as credit. The rate
  // is unchanged, each credit coming at most two cycles late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restored  <= '0;
      cancelled <= '0;
    end else begin
      restored  <= restore;
      cancelled <= cancel;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_rate
    logic [15:0] rate;
    logic [8:0]  low_sum;
    logic [8:0]  high_sum;
    logic        low_carry;
    logic        credit;
    logic [3:0]  total;
    logic [2:0]  kept;
    logic [2:0]  granted;

    assign rate     = last_cal[p] ? rate_b[16*p +: 16] : rate_a[16*p +: 16];
    assign low_sum  = {1'b0, accumulator[p][7:0]} + {1'b0, rate[7:0]};
    assign high_sum = {1'b0, accumulator[p][15:8]} + {1'b0, rate[15:8]} + {8'd0, low_carry};
    assign total    = {1'b0, due[p]} + {3'd0, credit} + {3'd0, restored[p]} + {3'd0, cancelled[p]};
    assign kept     = (total > 4'd7) ? 3'd7 : total[2:0];
    assign granted  = (total > 4'd8) ? 3'd7 : 3'(total - 4'd1);

    assign due_kept[p]    = kept;
    assign due_granted[p] = granted;

    always_ff @(posedge clk) begin
      if (!rst_n || !enabled[p]) begin
        accumulator[p] <= '0;
        low_carry      <= 1'b0;
        credit         <= 1'b0;
        due[p]         <= '0;
      end else begin
        accumulator[p] <= {high_sum[7:0], low_sum[7:0]};
        low_carry      <= low_sum[8];
        credit         <= high_sum[8];
        due[p]         <= grant[p] ? granted : kept;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || level_ok[p] || due[p] < 3'd2) begin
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
  // that can send. The test is formed a cycle ahead, once for a grant in
  // that cycle and once without, and the grant only picks one. The level is
  // the places held less the read being issued and eight for each read
  // chosen since. Writes of that cycle are not counted, so the test never
  // passes more than the truth, and the count stage checks the read again.
  // A path that has owed two words for 15 cycles is made sendable only when
  // no read of it is on its way or was granted in the cycle before, and
  // never right behind its own grant. The count stage would cancel such a
  // read as busy, and the path would take every grant while sending nothing.
  logic [PATHS-1:0] sendable;
  logic [PATHS-1:0] urgent;            // sendable and owing three words or more
  logic [PATHS-1:0] level_ok_granted;  // for a path granted in the cycle before
  logic [PATHS-1:0] level_ok_passed;
  logic [PATHS-1:0] sendable_granted;
  logic [PATHS-1:0] sendable_passed;
  logic [PATHS-1:0] urgent_granted;
  logic [PATHS-1:0] urgent_passed;

  function automatic logic at_least(input logic [10:0] level, input logic [4:0] threshold);
    return level[10:5] != 6'd0 || level[4:0] >= threshold;
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      logic [10:0] level;
      logic [5:0]  chosen;      // places chosen beyond the held count
      logic        reading;     // a read with places is on its way
      logic        empty_ok;
      logic        idle_ok;
      logic        passed_ok;
      logic        granted_ok;
      logic        patient;     // patience reaches 15 in the next cycle
      level   = held[11*p +: 11];
      chosen  = (rd_valid && record_hot[ISSUE][p]) ? {2'b00, rd_count} : 6'd0;
      if (record_valid[0] && record_hot[0][p]) begin
        chosen = chosen + 6'd8;
      end
      // With nothing held, the reads granted in this cycle and the one
      // before are counted at zero places, so only older reads can open a
      // packet.
      reading = 1'b0;
      for (int s = ISSUE; s < RECORDS - 1; s++) begin
        reading = reading || record_valid[s] && !record_squashed[s] && record_count[s] != 4'd0 && record_hot[s][p];
      end
      empty_ok   = level == 11'd0 && !reading && !in_packet[p];
      idle_ok    = waiting[p] && !start_ready[p];
      passed_ok  = level >= 11'(chosen + 6'd8) || empty_ok || idle_ok;
      granted_ok = level >= 11'(chosen + 6'd16) || empty_ok || idle_ok;
      patient    = !level_ok[p] && due[p] >= 3'd2 && patience[p] >= 4'd14 &&
                   !reading && !(record_valid[0] && record_hot[0][p]);
      level_ok_passed[p]  <= passed_ok;
      level_ok_granted[p] <= granted_ok;
      if (!rst_n || !enabled[p]) begin
        sendable_passed[p]  <= 1'b0;
        sendable_granted[p] <= 1'b0;
        urgent_passed[p]    <= 1'b0;
        urgent_granted[p]   <= 1'b0;
      end else begin
        sendable_passed[p]  <= due_kept[p] != 3'd0 && (passed_ok || due_kept[p] >= 3'd2 && patient);
        sendable_granted[p] <= due_granted[p] != 3'd0 && granted_ok;
        urgent_passed[p]    <= due_kept[p] >= 3'd3 && (passed_ok || patient);
        urgent_granted[p]   <= due_granted[p] >= 3'd3 && granted_ok;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      level_ok[p] = record_hot[0][p] ? level_ok_granted[p] : level_ok_passed[p];
      sendable[p] = enabled[p] && (record_hot[0][p] ? sendable_granted[p] : sendable_passed[p]);
      urgent[p]   = enabled[p] && (record_hot[0][p] ? urgent_granted[p] : urgent_passed[p]);
    end
  end

  // ARBITRATION
  // While the framer holds off, paths are chosen only as long as their words
  // find a place in the word register and the output queue, so that nothing
  // is read only to be given back.
  // The records past the arbitration are counted a cycle early, with a
  // read cancelled in the count stage still counted for that cycle.
  logic       blocked;
  logic [3:0] in_pipe;
  logic [2:0] in_records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_records <= '0;
    end else begin
      logic [2:0] total;
      total = '0;
      for (int s = 0; s < RECORDS - 1; s++) begin
        total = total + {2'b00, record_valid[s]};
      end
      in_records <= total;
    end
  end

  assign in_pipe = {1'b0, in_records} + {3'b000, record_valid[0]} + {3'b000, out_valid} + {2'b00, stored};

  assign blocked = stalled ? in_pipe >= 4'd3 : out_valid && !word_accept;

  // Round robin from the path after the last grant, kept as a mask
  logic [PATHS-1:0] after_last;

  function automatic logic [PATHS-1:0] first_of(input logic [PATHS-1:0] pool,
                                                input logic [PATHS-1:0] after);
    logic [PATHS-1:0] upper;
    logic [PATHS-1:0] result;
    logic             found;
    upper  = pool & after;
    result = '0;
    found  = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (upper[p] && !found) begin
        result[p] = 1'b1;
        found = 1'b1;
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      if (upper == '0 && pool[p] && !found) begin
        result[p] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Paths that owe three words or more go first, so that a path behind its
  // rate catches up before its credit reaches the cap of seven. Round robin
  // within each group. The hold-off only gates the choice, so that it stays
  // off the round-robin logic.
  logic [PATHS-1:0] choice;

  always_comb begin
    choice = (urgent != '0) ? first_of(urgent, after_last) : first_of(sendable, after_last);
    grant  = blocked ? '0 : choice;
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
      after_last <= {{(PATHS-1){1'b1}}, 1'b0};
    end else if (!blocked && sendable != '0) begin
      for (int p = 0; p < PATHS; p++) begin
        after_last[p] <= 1'b0;
        for (int q = 0; q < p; q++) begin
          if (choice[q]) begin
            after_last[p] <= 1'b1;
          end
        end
      end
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
  // ahead with what it holds, once no read of it is on its way, since such
  // a read can open a packet whose blocks are not yet counted here.
  //
  // The places free are taken a cycle early for every path, after a read
  // of eight when the path was granted in that cycle, which is then issued
  // just before. The writes of that cycle are missing, and a shorter or
  // cancelled read is taken as eight, so the count never exceeds the truth.
  // Reads on their way are found a cycle early in the same way, a read just
  // granted counting as one unless nothing was held. It then has no places,
  // so the grant behind it is counted exactly and an empty path sends a word
  // for every grant. A path that begins a flush has lost its places and
  // reads none.
  logic [3:0]  free_places [PATHS];  // at most eight
  logic [7:0]  free_mask   [PATHS];
  logic [PATHS-1:0] free_below;
  logic [PATHS-1:0] free_none;
  logic [PATHS-1:0] on_way;
  logic [3:0]  count_free;
  logic [7:0]  count_mask;
  logic [3:0]  count_places;
  logic [2:0]  count_due;
  logic [3:0]  count_patience;
  logic        count_wait;
  logic        count_defer;
  logic        count_busy;    // a read of the path is on its way
  logic        count_below;   // fewer than eight places free
  logic        count_none;    // no place free
  logic        count_short;
  logic        count_cancel;
  logic [PATHS-1:0] ret_hot;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      logic [10:0] level;
      logic [3:0]  places;
      logic        moving;
      level = held[11*p +: 11];
      if (rd_valid && record_hot[ISSUE][p]) begin
        level = level - {7'd0, rd_count};
      end
      if (record_hot[0][p]) begin
        places        = at_least(level, 5'd16) ? 4'd8 : at_least(level, 5'd8) ? 4'(level[2:0]) : 4'd0;
        free_below[p] <= !at_least(level, 5'd16);
      end else begin
        places        = at_least(level, 5'd8) ? 4'd8 : level[3:0];
        free_below[p] <= !at_least(level, 5'd8);
      end
      free_none[p]   <= level == 11'd0;
      free_places[p] <= places;
      free_mask[p]   <= 8'((1 << places) - 1);
      moving = record_valid[0] && record_hot[0][p] && level != 11'd0;
      for (int s = ISSUE; s < RECORDS - 1; s++) begin
        moving = moving || record_valid[s] && !record_squashed[s] && record_count[s] != 4'd0 && record_hot[s][p];
      end
      on_way[p] <= moving;
    end
  end

  always_comb begin
    logic flush_now;
    count_free     = '0;
    count_due      = '0;
    count_patience = '0;
    count_wait     = 1'b0;
    count_defer    = 1'b0;
    count_mask  = '0;
    count_below = 1'b0;
    count_none  = 1'b0;
    count_busy  = 1'b0;
    flush_now   = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (record_hot[0][p]) begin
        count_free     = count_free | free_places[p];
        count_mask     = count_mask | free_mask[p];
        count_below    = count_below | free_below[p];
        count_none     = count_none | free_none[p];
        count_busy     = count_busy | on_way[p];
        flush_now      = flush_now | flushing[p];
        count_due      = count_due | due[p];
        count_patience = count_patience | patience[p];
        count_wait     = count_wait | (waiting[p] && !start_ready[p]);
        count_defer    = count_defer | in_packet[p];
      end
    end
    count_below  = count_below || flush_now;
    count_none   = count_none || flush_now;
    count_places = (count_wait || flush_now) ? 4'd0 : count_free;
    count_mask   = (count_wait || flush_now) ? 8'd0 : count_mask;
    count_short  = record_valid[0] && !count_wait && count_below &&
                   (count_defer || count_busy || !count_none) &&
                   !(count_due >= 3'd2 && count_patience == 4'd15 && !count_busy);
    count_cancel = record_valid[0] && ret_valid && (ret_hot & record_hot[0]) != '0 || count_short;
    for (int p = 0; p < PATHS; p++) begin
      cancel[p] = count_cancel && record_hot[0][p];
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
    record_hot[0]      <= grant;
    record_count[0]    <= '0;
    record_squashed[0] <= 1'b0;
    record_idle[0]     <= 1'b0;
    record_path[1]     <= record_path[0];
    record_hot[1]      <= record_hot[0];
    record_count[1]    <= count_places;
    record_mask[1]     <= count_mask;
    record_squashed[1] <= 1'b0;
    record_idle[1]     <= count_wait;
    for (int s = 2; s < RECORDS; s++) begin
      record_path[s]     <= record_path[s-1];
      record_hot[s]      <= record_hot[s-1];
      record_count[s]    <= record_count[s-1];
      record_mask[s]     <= record_mask[s-1];
      record_idle[s]     <= record_idle[s-1];
      record_squashed[s] <= record_squashed[s-1] || (ret_valid && (ret_hot & record_hot[s-1]) != '0);
    end
  end

  assign rd_valid = record_valid[ISSUE] && record_count[ISSUE] != 4'd0;
  assign rd_path  = record_path[ISSUE];
  assign rd_count = record_count[ISSUE];

  // START RULE, ONE CYCLE AHEAD
  // Places held from the first place of the next read on, and the
  // terminates among them, both taken one cycle early and so never more
  // than the truth. The level is compared as held against START_LEVEL + k
  // less the places of the reads ahead.
  logic [4:0]  level_needed [8];   // START_LEVEL + k less the reads ahead
  logic        last_same;          // the read walked is of the path looked at
  logic        consume_same;       // so is the read walked in the cycle before
  logic        consume_valid;      // terminates of that walk not yet added
  logic [PATHS-1:0] consume_hot;
  logic [3:0]  consume_terms;
  logic [3:0]  terms_all;          // of the read walked next
  logic [4:0]  outstanding  [PATHS];
  logic [10:0] look_held;
  logic [4:0]  look_outstanding;
  logic [5:0]  look_terms;
  logic [7:0]  allow_level;
  logic [7:0]  allow_terms;        // bit j: more than j terminates held
  logic        ahead_reading;      // a younger read of the path has places
  logic        held_beyond;        // places of the path beyond the read walked next

  // The reads ahead are summed a cycle early. A give-back squashes every
  // younger read of its path, the one looked at too, so a squash in
  // between never leaves a stale sum in use.
  always_ff @(posedge clk) begin
    logic [4:0] reads;
    reads = {1'b0, record_count[LOOK-1]};
    for (int s = ISSUE; s < LOOK - 1; s++) begin
      if (record_valid[s] && !record_squashed[s] && (record_hot[s] & record_hot[LOOK-1]) != '0) begin
        reads = reads + {1'b0, record_count[s]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      level_needed[k] <= 5'(START_LEVEL + k) - reads;
    end
    ahead_reading <= 1'b0;
    for (int s = ISSUE; s < LOOK - 1; s++) begin
      if (record_valid[s] && !record_squashed[s] && record_count[s] != 4'd0 &&
          (record_hot[s] & record_hot[LOOK-1]) != '0) begin
        ahead_reading <= 1'b1;
      end
    end
    last_same    <= record_valid[LOOK] && (record_hot[LOOK] & record_hot[LOOK-1]) != '0;
    consume_same <= (record_hot[LAST] & record_hot[LOOK-1]) != '0;
  end

  // Terminates written and not consumed, per path, at most 31. They are
  // counted a cycle early against the consumed count of the next cycle, so
  // only the terminates written meanwhile are missing.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      logic [10:0] difference;
      logic [5:0]  remaining;
      difference = terms_written[11*p +: 11] - consumed[p];
      remaining  = (difference[10:5] != 6'd0) ? 6'd31 : {1'b0, difference[4:0]};
      if (consume_valid && consume_hot[p]) begin
        remaining = remaining - {2'b00, consume_terms};
      end
      outstanding[p] <= (flushing[p] || remaining[5]) ? 5'd0 : remaining[4:0];
    end
  end

  always_comb begin
    look_held        = '0;
    look_outstanding = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (record_hot[LOOK][p]) begin
        look_held        = look_held | held[11*p +: 11];
        look_outstanding = look_outstanding | outstanding[p];
      end
    end
    look_terms = {1'b0, look_outstanding};
    if (last_same) begin
      look_terms = look_terms - {2'b00, terms_all};
    end
    if (consume_valid && consume_same) begin
      look_terms = look_terms - {2'b00, consume_terms};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      allow_level[k] <= at_least(look_held, level_needed[k]);
    end
    for (int j = 0; j < 8; j++) begin
      allow_terms[j] <= look_terms > 6'(j);
    end
    held_beyond <= look_held != 11'd0 || ahead_reading;
  end

  // TAG STAGE
  // Everything of the walk that depends on the read data alone is formed
  // here, a cycle ahead, so that the walk itself only meets the path state.
  logic [7:0]  start_tag;
  logic [8:0]  term_last;       // a terminate after the last start before place k
  logic [8:0]  start_before;
  logic [2:0]  terms_before [8];
  logic [7:0]  before_hot   [8];   // terms_before one-hot
  logic [7:0]  fill_or_end;       // a start here fills the word or ends in it
  logic [3:0]  places_after [8];  // places of the read from place k on
  logic [527:0] read_blocks;

  always_ff @(posedge clk) begin
    logic [7:0] starts;
    logic [7:0] terms;
    for (int k = 0; k < 8; k++) begin
      starts[k] = record_mask[TAGS][k] && rd_data_blocks[72*k+66];
      terms[k]  = record_mask[TAGS][k] && rd_data_blocks[72*k+67];
    end
    start_tag <= starts;
    for (int k = 0; k <= 8; k++) begin
      logic ended;
      logic started;
      ended   = 1'b0;
      started = 1'b0;
      for (int j = 0; j < k; j++) begin
        logic start_between;
        start_between = 1'b0;
        for (int i = j + 1; i < k; i++) begin
          start_between = start_between || starts[i];
        end
        ended   = ended || terms[j] && !start_between;
        started = started || starts[j];
      end
      term_last[k]    <= ended;
      start_before[k] <= started;
    end
    for (int k = 0; k < 8; k++) begin
      logic later;
      later = 1'b0;
      for (int j = k + 1; j < 8; j++) begin
        later = later || terms[j];
      end
      terms_before[k] <= 3'($countones(terms & 8'((1 << k) - 1)));
      for (int j = 0; j < 8; j++) begin
        before_hot[k][j] <= 4'($countones(terms & 8'((1 << k) - 1))) == 4'(j);
      end
      fill_or_end[k]  <= record_count[TAGS] == 4'd8 || later;
      places_after[k] <= record_count[TAGS] - 4'(k);
    end
    terms_all <= 4'($countones(terms));
    for (int k = 0; k < 8; k++) begin
      read_blocks[66*k +: 66] <= rd_data_blocks[72*k +: 66];
    end
  end

  // WORD COMPOSITION
  logic [4:0]  path;
  logic [3:0]  places;
  logic        squashed;
  logic        absorb;
  logic        start_in_packet;
  logic        start_dropping;
  logic        commit;          // the word goes out and the path's state moves on

  assign path     = record_path[LAST];
  assign places   = record_count[LAST];
  // An idle word prepared while waiting is dropped when an older read has
  // started the packet meanwhile.
  assign squashed = !record_valid[LAST] || record_squashed[LAST] ||
                    (ret_valid && (ret_hot & record_hot[LAST]) != '0) ||
                    (record_idle[LAST] && start_in_packet);
  assign absorb   = !out_valid || word_accept;

  // The path's packet and drop state for the read walked next, bypassed
  // from the walk of this cycle when it is of the same path
  logic in_packet_new;
  logic dropping_new;

  always_ff @(posedge clk) begin
    if (commit && last_same) begin
      start_in_packet <= in_packet_new;
      start_dropping  <= dropping_new;
    end else begin
      start_in_packet <= (record_hot[TAGS] & in_packet) != '0;
      start_dropping  <= (record_hot[TAGS] & dropping) != '0;
    end
  end

  // Walk the places in order: inside a packet everything goes; between
  // packets a start goes only under the start rule, and otherwise the word
  // stops there; a dropping path discards up to its first start. A start
  // inside a packet (after an overflow or a flush) ends that packet with an
  // error block and a terminate, and the start is read again. A short word
  // that ends inside a packet is an underrun only when nothing of the path
  // is held beyond it, and is otherwise held back. Each place is
  // decided from prefixes over the places before it, so that the walk has
  // no chain through the word.
  logic [7:0]  boundary_at;    // between packets before the place
  logic [7:0]  drop_at;        // discarding before the place
  logic [7:0]  allowed;        // a start here may go
  logic [7:0]  bad;            // a start here stops the word or is cut
  logic [7:0]  first_bad;
  logic [7:0]  cut;            // start inside a packet
  logic [7:0]  taken;          // place consumed
  logic [7:0]  sent;           // place goes out as data
  logic        boundary_end;
  logic        dropping_end;
  logic        stopped;        // word ends before its last place
  logic        aborted;
  logic        short_end;      // fewer than eight places, ending inside a packet
  logic        underrun;
  logic        holdback;       // and the packet goes on in places held
  logic        drop_whole;     // the cut packet began in the slot before
  logic [3:0]  stop_return;
  logic [3:0]  terms_taken;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      boundary_at[k] = term_last[k] || !start_before[k] && !start_in_packet;
      drop_at[k]     = start_dropping && !start_before[k];
      // A packet starting in this word must also fill it or end in it
      allowed[k]     = (allow_level[k] || (allow_terms & before_hot[k]) != 8'd0) && fill_or_end[k];
      bad[k]         = start_tag[k] && !(boundary_at[k] && allowed[k]);
    end
    boundary_end = term_last[8] || !start_before[8] && !start_in_packet;
    dropping_end = start_dropping && !start_before[8];
    for (int k = 0; k < 8; k++) begin
      first_bad[k] = bad[k] && (bad & 8'((1 << k) - 1)) == 8'd0;
      cut[k]       = first_bad[k] && !boundary_at[k];
      taken[k]     = record_mask[LAST][k] && (bad & 8'((2 << k) - 1)) == 8'd0;
      sent[k]      = taken[k] && !(drop_at[k] && !start_tag[k]);
    end
    stopped     = bad != 8'd0;
    aborted     = cut != 8'd0;
    short_end   = !stopped && !boundary_end && places != 4'd8;
    underrun    = short_end && !held_beyond;
    holdback    = short_end && held_beyond;
    drop_whole  = cut[7] && start_tag[6];
    terms_taken = '0;
    stop_return = '0;
    for (int k = 0; k < 8; k++) begin
      if (first_bad[k]) begin
        terms_taken = {1'b0, terms_before[k]};
        stop_return = places_after[k];
      end
    end
  end

  // Error block, then a terminate with no data, then idles. With one slot
  // left the error block takes the place before it, which is dropped. When
  // that place holds the start of the packet being cut, the start goes out
  // as an idle instead and the packet is dropped whole, since an error
  // block and a terminate there would stand outside any packet.
  logic [6:0] end_mark;    // place of the error block, the terminate one place later
  logic [7:0] sent_mark;

  logic [7:0] ended_at;    // the packet is ended at this place

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ended_at[k]  = cut[k] || underrun && places == 4'(k);
      sent_mark[k] = sent[k] && !(drop_whole && k == 6);
    end
    end_mark = {ended_at[7] || ended_at[6], ended_at[5:0]} & {7{!drop_whole}};
  end

  // Results of the word
  // A word held back is given back whole and sent again with more places
  assign commit        = !squashed && absorb && !holdback;
  assign in_packet_new = !stopped && !underrun && !boundary_end;
  assign dropping_new  = !stopped && (underrun || dropping_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid      <= 1'b0;
      ret_hot        <= '0;
      alarm_underrun <= 1'b0;
    end else begin
      ret_valid      <= !squashed && places != 4'd0 && (!absorb || stopped || holdback);
      ret_hot        <= (!squashed && places != 4'd0 && (!absorb || stopped || holdback)) ? record_hot[LAST] : '0;
      alarm_underrun <= commit && underrun;
    end
  end

  always_ff @(posedge clk) begin
    ret_path  <= path;
    ret_count <= (absorb && !holdback) ? stop_return : places;
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      restore[p] = record_valid[LAST] && record_hot[LAST][p] && !commit;
    end
  end

  // Terminates consumed are added a cycle after the walk, those before the
  // stop when the word stopped. The start rule subtracts them meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_valid <= 1'b0;
    end else begin
      consume_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    consume_hot   <= record_hot[LAST];
    consume_terms <= stopped ? terms_taken : terms_all;
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_packet[p] <= 1'b0;
        dropping[p]  <= 1'b0;
        waiting[p]   <= 1'b0;
      end else if (commit && record_hot[LAST][p]) begin
        in_packet[p] <= in_packet_new;
        dropping[p]  <= dropping_new;
        if (places != 4'd0) begin
          waiting[p] <= stopped && !aborted;
        end
      end
    end

    // A flushed path has lost its terminates with its places
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        consumed[p] <= '0;
      end else if (flushing[p]) begin
        consumed[p] <= terms_written[11*p +: 11];
      end else if (consume_valid && consume_hot[p]) begin
        consumed[p] <= consumed[p] + {7'd0, consume_terms};
      end
    end
  end

  // WORD STAGE
  // The composed word waits here while the output queue is full. The kind
  // of each place is kept as marks and resolved on the way out. The word
  // is loaded whenever the stage is free, since a word that does not go out
  // leaves the stage empty, so the late commit reaches only the valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (absorb) begin
      out_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      out_path  <= path;
      out_sent  <= sent_mark;
      out_end   <= end_mark;
      for (int k = 0; k < 8; k++) begin
        out_blocks[66*k +: 66] <= read_blocks[66*k +: 66];
      end
    end
  end

  assign out_error = {1'b0, out_end};
  assign out_term  = {out_end, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (out_error[k]) begin
        word_blocks[66*k +: 66] = ERROR_BLOCK;
      end else if (out_term[k]) begin
        word_blocks[66*k +: 66] = TERM0_BLOCK;
      end else if (out_sent[k]) begin
        word_blocks[66*k +: 66] = out_blocks[66*k +: 66];
      end else begin
        word_blocks[66*k +: 66] = IDLE_BLOCK;
      end
    end
  end

  assign word_valid = out_valid;
  assign word_path  = out_path;

endmodule
