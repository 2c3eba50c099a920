// Transmit word builder: per-path block accounts, refill choice, take decisions and OAM insertion.
module scatter
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // Word to decide
  input  logic               cur_valid,
  input  logic [47:0]        cur_entry,
  input  logic [23:0]        cur_rank,
  input  logic [PATHS*4-1:0] cur_count,
  input  logic [PATHS*4-1:0] next_count,
  input  logic               cur_odd,
  input  logic               cur_period_start,
  input  logic               credit_ok,
  input  logic               line_ahead,     // every lane has words that cover the line
  output logic               advance,

  // Transmit path queue
  input  logic [PATHS*11-1:0] held,
  input  logic               update_valid,
  input  logic [4:0]         update_path,
  input  logic [3:0]         update_count,
  input  logic               update_start,
  input  logic [2:0]         update_start_index,
  input  logic               update_tagged,
  input  logic               update_open,
  input  logic [PATHS-1:0]   enabled,
  input  logic [PATHS-1:0]   flushing,
  output logic [PATHS-1:0]   packet_open,
  output logic               rd_valid,
  output logic [4:0]         rd_path,
  output logic [3:0]         rd_count,
  input  logic               rd_data_valid,
  input  logic [4:0]         rd_data_path,
  input  logic [3:0]         rd_data_count,
  input  logic [575:0]       rd_data_blocks,

  // OAM transmit buffer head
  input  logic               oam_tx_valid,
  input  logic [65:0]        oam_tx_block,
  input  logic [4:0]         oam_tx_path,
  output logic               oam_tx_pop,

  // Built word, seven cycles after its decision, and its slot one cycle ahead
  output logic               word_soon_valid,
  output logic               word_soon_odd,
  output logic               word_valid,
  output logic [527:0]       word_data,
  output logic               word_period_start,

  output logic               alarm_underrun,
  output logic               alarm_oam_discard
);

  localparam logic [2:0] KIND_IDLE  = 3'd0;
  localparam logic [2:0] KIND_BLOCK = 3'd1;
  localparam logic [2:0] KIND_ERROR = 3'd2;
  localparam logic [2:0] KIND_TERM  = 3'd3;
  localparam logic [2:0] KIND_OAM   = 3'd4;

  localparam logic [1:0] FILL_IDLE     = 2'd0;
  localparam logic [1:0] FILL_UNDERRUN = 2'd1;
  localparam logic [1:0] FILL_OWED     = 2'd2;

  localparam int BUFFER_PLACES = 16;
  localparam logic [4:0] LEVEL_SHORT = 5'(START_LEVEL - 2);   // blocks after a start that still fail
  localparam logic [3:0] ROUND_WORDS = 4'(WORDS_PER_ROUND);

  // ISSUE OF THE CHOSEN READ
  logic             choice_valid;
  logic [PATHS-1:0] hit;             // the path whose read is issued now
  logic [4:0]       choice_path;
  logic [3:0]       choice_count;
  logic [3:0]       issue_amount [PATHS];   // a copy of the read count per path, zero for the others

  assign rd_valid = choice_valid;
  assign rd_path  = choice_path;
  assign rd_count = choice_count;

  // PER-PATH ACCOUNTS
  // The blocks of a path that are read (issued, also in this cycle) and not
  // yet given to a word are its available blocks. The counts are kept with
  // and without the read issued in this cycle, so that the decision only
  // selects. Reads go on past a start that fails START_LEVEL, up to the
  // buffer's room, and the blocks from that start on are held back from the
  // decision until the start may go (usable blocks are those in front of
  // it). The last start written is kept as its place behind the reads
  // issued (gap).
  logic [4:0]  avail_none [PATHS];
  logic [4:0]  avail_read [PATHS];
  logic [4:0]  usable_none [PATHS];
  logic [4:0]  usable_read [PATHS];
  logic [PATHS-1:0] wait_none;       // a start that fails is read or next in the queue
  logic [PATHS-1:0] wait_read;
  logic [PATHS-1:0] lack_none;       // fewer usable blocks than positions wanted
  logic [PATHS-1:0] lack_read;
  logic [PATHS-1:0] edge_none;       // the blocks read end at a packet boundary
  logic [PATHS-1:0] edge_read;
  logic [11:0] bound      [PATHS];   // last boundary written, behind the reads issued
  logic [11:0] gap        [PATHS];   // signed, negative once the start is read
  logic [4:0]  tail       [PATHS];   // blocks written after the last start, saturating
  logic [3:0]  place      [PATHS];   // buffer place of the next block to decide
  logic [3:0]  absent     [PATHS];   // words decided since the path's last position
  logic [PATHS-1:0] open;            // the written stream ends inside a packet
  logic [PATHS-1:0] term_owed;       // underrun with no room left for its terminate
  logic [PATHS-1:0] flushed;         // queue flushed, the blocks read still to go
  logic [PATHS-1:0] settled;         // every read of the flushed path has come back
  logic [PATHS-1:0] sent_open;       // the blocks read end inside a packet
  logic [4:0]  split      [PATHS];   // blocks in front of the last boundary read
  logic [PATHS-1:0] split_known;
  logic [PATHS-1:0] recount;         // flush begun, usable blocks not yet counted from the marks
  logic [PATHS*16-1:0] start_marks;  // buffer places holding a start or waiting for their read
  logic [4:0]  front      [PATHS];   // blocks in front of the first marked place
  logic [PATHS-1:0] front_marked;

  // DECISION
  // Whether a path comes short is registered a cycle ahead, for the word
  // that will then be current, so that the word decision only selects.
  logic [4:0] avail   [PATHS];
  logic [4:0] usable  [PATHS];
  logic [3:0] want    [PATHS];
  logic [3:0] take    [PATHS];
  logic [4:0] remain  [PATHS];       // available blocks left after the take
  logic [1:0] fill    [PATHS];
  logic [PATHS-1:0] at_start;
  logic [PATHS-1:0] at_edge;
  logic [PATHS-1:0] short_of;        // positions left after the blocks taken
  logic [PATHS-1:0] last_short;      // exactly one position left
  logic [PATHS-1:0] stall;
  logic [PATHS-1:0] underrun;
  logic [PATHS-1:0] split_fill;      // idles from a boundary inside the blocks read
  logic       go;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [5:0] diff;
      logic       rest;
      logic       shallow;
      avail[p]    = hit[p] ? avail_read[p] : avail_none[p];
      usable[p]   = hit[p] ? usable_read[p] : usable_none[p];
      at_start[p] = hit[p] ? wait_read[p] : wait_none[p];
      at_edge[p]  = hit[p] ? edge_read[p] : edge_none[p];
      want[p]     = cur_count[4*p +: 4];   // no word is decided before cur_valid
      diff        = {1'b0, usable[p]} - {2'b00, want[p]};
      last_short[p] = !term_owed[p] && diff == 6'h3F;
      rest        = held[11*p +: 11] != 11'd0;
      shallow     = held[11*p+4 +: 7] == 7'd0;
      if (term_owed[p]) begin
        short_of[p]    = want[p] != 4'd0;
        split_fill[p]  = 1'b0;
        take[p]        = '0;
        remain[p]      = avail[p];
      end else begin
        short_of[p]    = hit[p] ? lack_read[p] : lack_none[p];
        // A short path whose blocks read end inside a packet but hold a
        // boundary takes the blocks up to it and idles, under the same
        // conditions as at a boundary at their end.
        split_fill[p]  = short_of[p] && !flushed[p] && !at_start[p] && !at_edge[p] && split_known[p] &&
                         !line_ahead && shallow;
        if (!short_of[p]) begin
          take[p] = want[p];
        end else if (split_fill[p]) begin
          take[p] = split[p][3:0];
        end else begin
          take[p] = usable[p][3:0];
        end
        // A flushed path that comes short drops the blocks held back
        if (!short_of[p]) begin
          remain[p] = avail[p] - 5'(want[p]);
        end else if (flushed[p]) begin
          remain[p] = 5'd0;
        end else begin
          remain[p] = avail[p] - 5'(take[p]);
        end
      end
      // Blocks still in the queue, counting those of this cycle's read,
      // which costs one extra cycle of waiting when that read empties the
      // queue. A packet whose queue is empty also waits while every lane
      // has enough words decided and not yet taken to cover the line,
      // because the framer may then only be late. Blocks read up to a
      // packet boundary are followed by idles rather than a wait once the
      // line is no longer covered, since one read a cycle cannot keep up
      // with short packets while the queues are never empty. Those idles go
      // only while the queue holds fewer than 16 blocks, so that the path's
      // held blocks stay within the demap rate bound.
      if (flushed[p]) begin
        stall[p] = short_of[p] && !term_owed[p] && !settled[p];
      end else begin
        stall[p] = short_of[p] && !term_owed[p] && !at_start[p] && !split_fill[p] &&
                   !(at_edge[p] && !line_ahead && shallow) &&
                   (rest || open[p] && line_ahead);
      end
      if (term_owed[p]) begin
        fill[p] = FILL_OWED;
      end else if (flushed[p]) begin
        fill[p] = sent_open[p] && !at_start[p] ? FILL_UNDERRUN : FILL_IDLE;
      end else if (open[p] && !at_start[p] && !at_edge[p] && !split_fill[p]) begin
        fill[p] = FILL_UNDERRUN;
      end else begin
        fill[p] = FILL_IDLE;
      end
    end
  end

  assign go      = cur_valid && stall == '0 && credit_ok;
  assign advance = go;

  // A packet cut by a flush is ended like an underrun, without the alarm
  logic [PATHS-1:0] cut;
  logic [PATHS-1:0] underrun_late [4];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      cut[p]      = go && short_of[p] && fill[p] == FILL_UNDERRUN;
      underrun[p] = cut[p] && !flushed[p];
    end
  end

  // OAM
  // The head of the OAM buffer replaces the first idle of its path at a
  // packet boundary. The head is popped when the word is built, so no
  // decision uses it until then.
  logic       stage_oam     [5];
  logic       stage_discard [5];
  logic       stage_valid   [7];
  logic       oam_busy;
  logic       oam_waiting;
  logic       oam_go;
  logic       oam_discard;
  logic       oam_short;
  logic       oam_enabled;
  logic       oam_present;
  logic [3:0] want_head;
  logic [1:0] oam_fill;
  logic [3:0] oam_absent;          // words in a row without a position of the head's path
  logic [11:0] oam_passed;         // positions of the head's path decided while it waited

  always_comb begin
    oam_busy = 1'b0;
    for (int s = 0; s < 5; s++) begin
      oam_busy = oam_busy || (stage_valid[s] && stage_oam[s]);
    end
  end

  always_comb begin
    oam_short   = 1'b0;
    oam_enabled = 1'b0;
    oam_present = 1'b0;
    want_head   = '0;
    oam_fill    = FILL_OWED;
    for (int p = 0; p < PATHS; p++) begin
      if (oam_tx_path == 5'(p)) begin
        oam_short   = short_of[p];
        oam_enabled = enabled[p];
        oam_present = want[p] != 4'd0;
        want_head   = want[p];
        oam_fill    = fill[p];
      end
    end
  end

  // Discard rule, so that one head never blocks the buffer: a path of
  // PATHS or more or with its region disabled at once, a path without a
  // position in ten words in a row (a whole round), and a path that has
  // passed 2,048 of its positions, more than the longest packet, without a
  // boundary.
  assign oam_waiting = oam_tx_valid && !oam_busy;
  assign oam_go      = oam_waiting && oam_enabled && oam_short && oam_fill == FILL_IDLE;
  assign oam_discard = oam_waiting && !oam_go &&
                       (!oam_enabled || (!oam_present && oam_absent == 4'd9) ||
                        oam_passed[11]);

  // The positions passed are added a cycle late, which the limit of 2,048
  // allows for.
  logic       passed_valid;
  logic [3:0] passed_count;

  always_ff @(posedge clk) begin
    passed_valid <= go && !oam_busy;
    passed_count <= want_head;
    if (!rst_n || !oam_tx_valid || oam_tx_pop) begin
      oam_absent <= '0;
      oam_passed <= '0;
    end else begin
      if (go && !oam_busy) begin
        oam_absent <= oam_present ? 4'd0 : oam_absent + 4'd1;
      end
      if (passed_valid) begin
        oam_passed <= oam_passed + 12'(passed_count);
      end
    end
  end

  // REFILL CHOICE
  // The read of the next cycle is chosen from the room that the blocks
  // available now leave, whether or not this cycle's word is built, and a
  // read may be shorter than eight to fill that room. A path reads only
  // while it has had a position in the last round of words, so the queue of
  // a path outside the calendar keeps its blocks. Paths that cannot cover
  // this word and the next come first, then full reads of eight, then
  // shorter ones, lowest path first.
  logic [PATHS-1:0] fits;
  logic [PATHS-1:0] urgent;
  logic [PATHS-1:0] full;
  logic [3:0]       amount [PATHS];
  logic [PATHS-1:0] fails;
  logic [PATHS-1:0] unread;          // a short packet written whole but not yet read whole
  logic [PATHS-1:0] left_zero;       // the queue holds nothing behind this cycle's read

  // Only the low bits of the queue count take part, since a read is at
  // most eight. A path whose failing start is read is never urgent, since
  // more blocks cannot help its word. A path whose short packet is held
  // until it is read whole is urgent, since the read releases it.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [3:0] issued;
      logic       held_big;
      logic [5:0] left_small;
      logic       left_big;
      logic [4:0] room;
      logic [3:0] limit;
      logic       present;
      logic [3:0] ahead;
      ahead       = next_count[4*p +: 4];
      issued      = issue_amount[p];
      held_big    = held[11*p+5 +: 6] != 6'd0;
      left_small  = {1'b0, held[11*p +: 5]} - {2'b00, issued};
      left_big    = held_big || left_small[4:3] != 2'd0;
      left_zero[p] = !held_big && left_small == 6'd0;
      room        = 5'(BUFFER_PLACES) - avail[p];
      fails[p]    = open[p] && tail[p] <= LEVEL_SHORT;
      unread[p]   = !open[p] && tail[p] < 5'(BUFFER_PLACES) && !bound[p][11] && bound[p] != 12'd0;
      limit       = left_big ? 4'd8 : left_small[3:0];
      if (room < 5'(limit)) begin
        limit = room[3:0];
      end
      amount[p]   = limit;
      // The classes are formed beside the amount, not from it.
      present     = !flushed[p] && (absent[p] != ROUND_WORDS || want[p] != 4'd0 || ahead != 4'd0);
      fits[p]     = present && !left_zero[p] && room != 5'd0;
      urgent[p]   = fits[p] && !(at_start[p] && fails[p]) && avail[p] < 5'(want[p]) + 5'(ahead);
      full[p]     = present && left_big && room >= 5'd8;
    end
  end

  logic [PATHS-1:0] candidates;
  logic [PATHS-1:0] lowest;

  always_comb begin
    logic found;
    if (urgent != '0) begin
      candidates = urgent;
    end else if (full != '0) begin
      candidates = full;
    end else begin
      candidates = fits;
    end
    found = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      lowest[p] = candidates[p] && !found;
      found     = found || candidates[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      hit          <= '0;
      for (int p = 0; p < PATHS; p++) begin
        issue_amount[p] <= '0;
      end
    end else begin
      choice_valid <= candidates != '0;
      hit          <= lowest;
      for (int p = 0; p < PATHS; p++) begin
        issue_amount[p] <= lowest[p] ? amount[p] : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    choice_path  <= '0;
    choice_count <= '0;
    for (int p = 0; p < PATHS; p++) begin
      if (lowest[p]) begin
        choice_path  <= 5'(p);
        choice_count <= amount[p];
      end
    end
  end

  // FIRST MARK
  // Counted from the next place to decide, over the blocks read before
  // this cycle's read. Marks only clear inside that range, so a count one
  // cycle old never passes a start.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      front[p]        = avail_none[p];
      front_marked[p] = 1'b0;
      for (int i = 15; i >= 0; i--) begin
        logic [3:0] marked_place;
        marked_place = place[p] + 4'(i);
        if (5'(i) < avail_none[p] && start_marks[16*p + marked_place]) begin
          front[p]        = 5'(i);
          front_marked[p] = 1'b1;
        end
      end
    end
  end

  // ACCOUNT UPDATE
  // The usable blocks and the start waits of the next cycle are formed
  // from the gap after this cycle's read, with and without the read chosen
  // for the next cycle, and for a word that goes (index 1) or stays, so
  // that the decision only picks one at the registers. While a flushed path
  // still has blocks to send, its usable count and start wait follow the
  // buffer's start marks, since it reads no more and a start written after
  // the flush belongs to the queue.
  for (genvar p = 0; p < PATHS; p++) begin : g_account
    logic        written;
    logic        retagged;
    logic        new_start;
    logic [4:0]  tail_next;
    logic        open_kept;
    logic        open_cut;
    logic [11:0] gap_next;
    logic [11:0] bound_next;
    logic [4:0]  clip_none;
    logic [4:0]  clip_read;
    logic        gap_none;             // the failing start is read or next
    logic        gap_read;
    logic        hold        [2];
    logic        hold_none   [2];
    logic        hold_read   [2];
    logic        unread_none;
    logic        unread_read;
    logic        frozen      [2];
    logic [4:0]  base        [2];
    logic [4:0]  left        [2];
    logic [3:0]  want_next   [2];
    logic [4:0]  usable_none_next [2];
    logic [4:0]  usable_read_next [2];
    logic        wait_none_next   [2];
    logic        wait_read_next   [2];
    logic [3:0]  place_short;
    logic [3:0]  place_full;

    assign written     = update_valid && update_path == 5'(p) && !flushing[p];
    assign retagged    = written && update_tagged;
    assign new_start   = written && update_start;

    always_comb begin
      if (new_start) begin
        tail_next = 5'(update_count - 4'd1 - 4'(update_start_index));
        gap_next  = {1'b0, held[11*p +: 11]} + 12'(update_start_index) - 12'(issue_amount[p]);
      end else begin
        if (written) begin
          tail_next = (tail[p] + 5'(update_count) < tail[p]) ? 5'd31 : tail[p] + 5'(update_count);
        end else begin
          tail_next = tail[p];
        end
        // the gap stops once its start is read and may go, so it stays negative
        gap_next  = (hit[p] && (!gap[p][11] || fails[p] || unread[p])) ? gap[p] - 12'(issue_amount[p]) : gap[p];
      end
      // A write that ends outside a packet puts the boundary at the end of
      // the queue, and one that ends inside a packet at its last start
      if (retagged && !update_open) begin
        bound_next = {1'b0, held[11*p +: 11]} + 12'(update_count) - 12'(issue_amount[p]);
      end else if (new_start) begin
        bound_next = {1'b0, held[11*p +: 11]} + 12'(update_start_index) - 12'(issue_amount[p]);
      end else begin
        bound_next = (hit[p] && !bound[p][11]) ? bound[p] - 12'(issue_amount[p]) : bound[p];
      end

      open_kept = retagged ? update_open : open[p];
      open_cut  = retagged ? update_open : open[p] && !(short_of[p] && fill[p] == FILL_UNDERRUN && !flushed[p]);

      // Blocks held back are those read from the failing start on, so the
      // usable part of a read ends at the gap
      clip_none = gap_next[11] ? gap_next[4:0] : 5'd0;
      if ($signed(gap_next) < $signed({8'd0, amount[p]})) begin
        clip_read = gap_next[4:0];
      end else begin
        clip_read = 5'(amount[p]);
      end
      gap_none = $signed(gap_next) <= 12'sd0;
      gap_read = $signed(gap_next) <= $signed({8'd0, amount[p]});

      // A start whose packet fits in the buffer is also held back until the
      // read reaches the packet's end, so that the path waits on idles at the
      // start and not inside the packet.
      unread_none = !flushing[p] && !open_kept && tail_next < 5'(BUFFER_PLACES) &&
                    $signed(bound_next) > 12'sd0;
      unread_read = !flushing[p] && !open_kept && tail_next < 5'(BUFFER_PLACES) &&
                    $signed(bound_next) > $signed({8'd0, amount[p]});

      // the word current in the next cycle, decided or not
      hold[0]      = open_kept && tail_next <= LEVEL_SHORT;
      hold[1]      = open_cut && tail_next <= LEVEL_SHORT;
      for (int d = 0; d < 2; d++) begin
        hold_none[d] = hold[d] || unread_none;
        hold_read[d] = hold[d] || unread_read;
      end

      // A flushed path keeps only the blocks in front of the first start
      // not yet decided, so that a packet whose start never went out leaves
      // nothing behind, wherever its start is. A place whose read is still
      // on its way counts as a start until it arrives. The cycle in which
      // the flush begins keeps nothing, because its word may pass a mark,
      // and the marks are counted again in the next one.
      frozen[0]    = flushing[p] || flushed[p];
      frozen[1]    = flushing[p] && !flushed[p] || flushed[p] && (!short_of[p] || term_owed[p]);
      base[0]      = avail[p];
      base[1]      = remain[p];
      left[0]      = flushed[p] ? front[p] : 5'd0;
      left[1]      = flushed[p] ? front[p] - 5'(take[p]) : 5'd0;
      want_next[0] = cur_valid ? cur_count[4*p +: 4] : next_count[4*p +: 4];
      want_next[1] = next_count[4*p +: 4];
      for (int d = 0; d < 2; d++) begin
        if (frozen[d]) begin
          usable_none_next[d] = left[d];
          usable_read_next[d] = left[d];
          wait_none_next[d]   = flushed[p] && front_marked[p];
          wait_read_next[d]   = flushed[p] && front_marked[p];
        end else begin
          usable_none_next[d] = base[d] + (hold_none[d] ? clip_none : 5'd0);
          usable_read_next[d] = base[d] + (hold_read[d] ? clip_read : 5'(amount[p]));
          wait_none_next[d]   = hold_none[d] && gap_none;
          wait_read_next[d]   = hold_read[d] && gap_read;
        end
      end

      place_short = place[p] + (flushed[p] ? avail[p][3:0] : take[p]);
      place_full  = place[p] + want[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        avail_none[p]  <= '0;
        avail_read[p]  <= '0;
        usable_none[p] <= '0;
        usable_read[p] <= '0;
        wait_none[p]   <= 1'b0;
        wait_read[p]   <= 1'b0;
        lack_none[p]   <= 1'b0;
        lack_read[p]   <= 1'b0;
        gap[p]         <= '1;
        bound[p]       <= '1;
        edge_none[p]   <= 1'b0;
        edge_read[p]   <= 1'b0;
        tail[p]        <= 5'd31;
        open[p]        <= 1'b0;
        place[p]       <= '0;
        absent[p]      <= ROUND_WORDS;
        term_owed[p]   <= 1'b0;
      end else begin
        // A flush empties the queue and drops the writes still on their way
        if (flushing[p]) begin
          tail[p]      <= 5'd31;
          gap[p]       <= '1;
          bound[p]     <= '1;
          edge_none[p] <= 1'b0;
          edge_read[p] <= 1'b0;
        end else begin
          tail[p]      <= tail_next;
          gap[p]       <= gap_next;
          bound[p]     <= bound_next;
          edge_none[p] <= at_edge[p];
          edge_read[p] <= bound_next == {8'd0, amount[p]};
        end
        if (go) begin
          avail_none[p]  <= remain[p];
          avail_read[p]  <= remain[p] + 5'(amount[p]);
          usable_none[p] <= usable_none_next[1];
          usable_read[p] <= usable_read_next[1];
          wait_none[p]   <= wait_none_next[1];
          wait_read[p]   <= wait_read_next[1];
          lack_none[p]   <= usable_none_next[1] < 5'(want_next[1]);
          lack_read[p]   <= usable_read_next[1] < 5'(want_next[1]);
          open[p]        <= open_cut && !flushing[p];
          place[p]       <= term_owed[p] ? place[p] : short_of[p] ? place_short : place_full;
          if (want[p] != 4'd0) begin
            absent[p] <= '0;
          end else if (absent[p] != ROUND_WORDS) begin
            absent[p] <= absent[p] + 4'd1;
          end
        end else begin
          avail_none[p]  <= avail[p];
          avail_read[p]  <= avail[p] + 5'(amount[p]);
          usable_none[p] <= usable_none_next[0];
          usable_read[p] <= usable_read_next[0];
          wait_none[p]   <= wait_none_next[0];
          wait_read[p]   <= wait_read_next[0];
          lack_none[p]   <= usable_none_next[0] < 5'(want_next[0]);
          lack_read[p]   <= usable_read_next[0] < 5'(want_next[0]);
          open[p]        <= open_kept && !flushing[p];
        end
        if (cut[p] && last_short[p]) begin
          term_owed[p] <= 1'b1;
        end else if (go && want[p] != 4'd0) begin
          term_owed[p] <= 1'b0;
        end
      end
    end
  end

  // LAST BOUNDARY READ
  // A read that reaches the last boundary written records its place in the
  // buffer, counted from the next block to decide, and the words decided
  // move it forward. The read stream begins at a boundary after reset.
  for (genvar p = 0; p < PATHS; p++) begin : g_split
    logic       found;
    logic [4:0] seen;
    logic       seen_known;

    always_comb begin
      found      = hit[p] && !bound[p][11] && bound[p] <= 12'(issue_amount[p]);
      seen       = found ? avail_none[p] + bound[p][4:0] : split[p];
      seen_known = found || split_known[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        split[p]       <= '0;
        split_known[p] <= 1'b1;
      end else if (flushing[p] || flushed[p]) begin
        split_known[p] <= 1'b0;
      end else if (go && (term_owed[p] || seen < 5'(take[p]))) begin
        split_known[p] <= 1'b0;
      end else begin
        split[p]       <= go ? seen - 5'(take[p]) : seen;
        split_known[p] <= seen_known;
      end
    end
  end

  assign packet_open = open;

  // FLUSH
  // The blocks already read in front of the first start not yet decided
  // still go out, and those from it on are skipped. The path then reads
  // nothing until it comes short, and fills that word with an error block
  // and a terminate if the blocks read end inside a packet, or with idles.
  // A read or a cut shows in the open flag of the blocks read and in the
  // start marks five cycles after its issue, so the path waits only while
  // one of its own is that recent, or in the cycle after the flush begins.
  logic       landed_valid;
  logic [4:0] landed_path;
  logic       landed_tagged;
  logic       landed_open;
  logic [3:0] recent    [PATHS];   // reads of the path issued in the last four cycles

  always_ff @(posedge clk) begin
    landed_valid  <= rd_data_valid;
    landed_path   <= rd_data_path;
    landed_tagged <= 1'b0;
    landed_open   <= 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < rd_data_count && (rd_data_blocks[72*k+66] || rd_data_blocks[72*k+67])) begin
        landed_tagged <= 1'b1;
        landed_open   <= rd_data_blocks[72*k+66];
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_flush
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flushed[p]   <= 1'b0;
        recent[p]    <= '0;
        sent_open[p] <= 1'b0;
        recount[p]   <= 1'b0;
      end else begin
        recount[p] <= flushing[p] && !flushed[p];
        if (flushing[p]) begin
          flushed[p] <= 1'b1;
        end else if (go && short_of[p] && !term_owed[p]) begin
          flushed[p] <= 1'b0;
        end
        recent[p] <= {recent[p][2:0], hit[p]};
        // the read issued with an underrun lands in the same cycle as its
        // late flag, and the reads after it land behind it. Blocks skipped
        // from a failing start on leave the blocks sent closed.
        if (underrun_late[3][p] || go && short_of[p] && flushed[p] && at_start[p]) begin
          sent_open[p] <= 1'b0;
        end else if (landed_valid && landed_path == 5'(p) && landed_tagged) begin
          sent_open[p] <= landed_open;
        end
      end
    end

    assign settled[p] = !hit[p] && recent[p] == 4'd0 && !recount[p] &&
                        !underrun_late[0][p] && !underrun_late[1][p] &&
                        !underrun_late[2][p] && !underrun_late[3][p];
  end

  // A read never lands on a place whose block is still to be built, and
  // its places come back in the third cycle, which the word pipeline
  // relies on.
  logic [2:0] reads_back;
  logic [4:0] read_path_q [3];
  logic [3:0] read_count_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_back <= '0;
    end else begin
      reads_back <= {reads_back[1:0], rd_valid};
      for (int p = 0; p < PATHS; p++) begin
        assert (avail[p] <= 5'(BUFFER_PLACES));
        assert (usable[p] <= avail[p]);
        assert (!cur_valid || term_owed[p] || short_of[p] == (usable[p] < 5'(want[p])));
        assert (!fits[p] || amount[p] != 4'd0);
        assert (full[p] == (fits[p] && amount[p] == 4'd8));
        assert (!split_known[p] || flushed[p] || split[p] <= avail[p]);
        assert (!split_fill[p] || usable[p] == avail[p]);
      end
      assert (rd_data_valid == reads_back[2]);
      assert (!rd_data_valid || (rd_data_path == read_path_q[2] && rd_data_count == read_count_q[2]));
    end
  end

  always_ff @(posedge clk) begin
    read_path_q[0]  <= rd_path;
    read_count_q[0] <= rd_count;
    for (int s = 1; s < 3; s++) begin
      read_path_q[s]  <= read_path_q[s-1];
      read_count_q[s] <= read_count_q[s-1];
    end
  end

  // UNDERRUN
  // The rest of a broken packet comes with the reads issued after the
  // underrun. Their places reach the buffer store from the fifth cycle on,
  // so the flag reaches the buffer with them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        underrun_late[s] <= '0;
      end
      alarm_underrun <= 1'b0;
    end else begin
      underrun_late[0] <= cut;
      for (int s = 1; s < 4; s++) begin
        underrun_late[s] <= underrun_late[s-1];
      end
      alarm_underrun   <= underrun != '0;
    end
  end

  // WORD PIPELINE
  // Stage 0 keeps the decision per path, from which the kind and buffer
  // place of each position are formed. The buffer decodes its selects from
  // stage 3, and the word is built in stage 4, five cycles after its
  // decision, when the blocks of a read issued in the decision's cycle have
  // passed the buffer's input register. The select takes two more
  // registered steps, so the word leaves in stage 6.
  logic [3:0]  stage_take  [PATHS];
  logic [1:0]  stage_fill  [PATHS];
  logic [3:0]  stage_place [PATHS];
  logic        stage_odd   [6];
  logic        stage_first [7];
  logic [4:0]  stage_oam_path;
  logic [47:0] stage_entry [4];
  logic [23:0] stage_rank;
  logic [23:0] position_kind;
  logic [31:0] position_place;
  logic [23:0] stage_kind  [3];
  logic [31:0] stage_block [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 7; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= go;
      for (int s = 1; s < 7; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      stage_take[p]  <= take[p];
      stage_fill[p]  <= fill[p];
      stage_place[p] <= place[p];
    end
    stage_odd[0]     <= cur_odd;
    stage_first[0]   <= cur_period_start;
    stage_oam[0]     <= oam_go || oam_discard;
    stage_discard[0] <= oam_discard;
    stage_oam_path   <= oam_tx_path;
    stage_entry[0]   <= cur_entry;
    stage_rank       <= cur_rank;
    for (int s = 1; s < 5; s++) begin
      stage_odd[s]     <= stage_odd[s-1];
      stage_first[s]   <= stage_first[s-1];
      stage_oam[s]     <= stage_oam[s-1];
      stage_discard[s] <= stage_discard[s-1];
    end
    stage_odd[5]   <= stage_odd[4];
    stage_first[5] <= stage_first[4];
    stage_first[6] <= stage_first[5];
    for (int s = 1; s < 4; s++) begin
      stage_entry[s] <= stage_entry[s-1];
    end
    stage_kind[0]  <= position_kind;
    stage_block[0] <= position_place;
    for (int s = 1; s < 3; s++) begin
      stage_kind[s]  <= stage_kind[s-1];
      stage_block[s] <= stage_block[s-1];
    end
  end

  // POSITIONS
  // The OAM head takes the position after its path's blocks.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [4:0] path;
      logic       used;
      logic [2:0] rank;
      logic [3:0] path_take;
      logic [1:0] path_fill;
      logic [3:0] path_place;
      logic [2:0] beyond;
      path       = stage_entry[0][6*i +: 5];
      used       = stage_entry[0][6*i+5] && path < 5'(PATHS);
      rank       = stage_rank[3*i +: 3];
      path_take  = '0;
      path_fill  = FILL_IDLE;
      path_place = '0;
      for (int p = 0; p < PATHS; p++) begin
        if (path == 5'(p)) begin
          path_take  = stage_take[p];
          path_fill  = stage_fill[p];
          path_place = stage_place[p];
        end
      end
      beyond = rank - path_take[2:0];
      position_place[4*i +: 4] = path_place + 4'(rank);
      if (!used) begin
        position_kind[3*i +: 3] = KIND_IDLE;
      end else if (4'(rank) < path_take) begin
        position_kind[3*i +: 3] = KIND_BLOCK;
      end else if (path_fill == FILL_UNDERRUN && beyond == 3'd0) begin
        position_kind[3*i +: 3] = KIND_ERROR;
      end else if (path_fill == FILL_UNDERRUN && beyond == 3'd1) begin
        position_kind[3*i +: 3] = KIND_TERM;
      end else if (path_fill == FILL_OWED && rank == 3'd0) begin
        position_kind[3*i +: 3] = KIND_TERM;
      end else if (stage_oam[0] && !stage_discard[0] && path == stage_oam_path && beyond == 3'd0) begin
        position_kind[3*i +: 3] = KIND_OAM;
      end else begin
        position_kind[3*i +: 3] = KIND_IDLE;
      end
    end
  end

  assign oam_tx_pop        = stage_valid[4] && stage_oam[4];
  assign word_soon_valid   = stage_valid[5];
  assign word_soon_odd     = stage_odd[5];
  assign word_valid        = stage_valid[6];
  assign word_period_start = stage_first[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_oam_discard <= 1'b0;
    end else begin
      alarm_oam_discard <= stage_valid[4] && stage_discard[4];
    end
  end

  // BUFFERS
  scatter_buffer #(.PATHS(PATHS)) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (rd_valid),
    .issue_path    (rd_path),
    .issue_count   (rd_count),
    .read_places   (rd_data_blocks),
    .drop_set      (underrun_late[3]),
    .build_entry   (stage_entry[3]),
    .build_kind    (stage_kind[2]),
    .build_place   (stage_block[2]),
    .early_entry   (stage_entry[2]),
    .early_kind    (stage_kind[1]),
    .early_place   (stage_block[1]),
    .oam_block     (oam_tx_block),
    .word          (word_data),
    .start_marks   (start_marks)
  );

endmodule
