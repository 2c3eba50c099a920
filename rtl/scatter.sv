// Transmit word builder: per-path block accounts, refill choice, take decisions and OAM insertion.
module scatter
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // Word to build
  input  logic               cur_valid,
  input  logic [47:0]        cur_entry,
  input  logic [23:0]        cur_rank,
  input  logic [PATHS*4-1:0] cur_count,
  input  logic [PATHS*4-1:0] next_count,
  input  logic               cur_odd,
  input  logic               cur_period_start,
  input  logic               credit_ok,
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

  // Built word, three cycles after its decision
  output logic               word_valid,
  output logic [527:0]       word_data,
  output logic               word_odd,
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

  // PER-PATH ACCOUNTS
  // Blocks read from the queue and not yet given to a word are "read". The
  // last start block written is tracked by its rank minus read (gap), which
  // no decision changes, and the blocks that the path may take now are kept
  // ready in "cap", so that the decision only compares.
  logic [4:0]  read      [PATHS];   // read and not decided, at most 16
  logic [4:0]  cap       [PATHS];
  logic [3:0]  place     [PATHS];   // buffer place of the next block to decide
  logic [11:0] gap       [PATHS];   // signed: rank of the last start minus read
  logic [4:0]  tail      [PATHS];   // blocks written after the last start, saturating
  logic [PATHS-1:0] open;           // the written stream ends inside a packet
  logic [PATHS-1:0] at_start;       // the last start fails START_LEVEL within the read blocks
  logic [PATHS-1:0] term_owed;      // underrun with no room left for its terminate

  // ISSUE OF THE CHOSEN READ
  logic       choice_valid;
  logic [4:0] choice_path;
  logic [3:0] choice_count;
  logic       choice_needs_go;
  logic       go_last;
  logic       go;

  assign rd_valid = choice_valid && (!choice_needs_go || go_last);
  assign rd_path  = choice_path;
  assign rd_count = choice_count;

  // DECISIONS
  logic [3:0] want    [PATHS];
  logic [3:0] take    [PATHS];
  logic [1:0] fill    [PATHS];
  logic [PATHS-1:0] short_of;       // positions left after the blocks taken
  logic [PATHS-1:0] stall;
  logic [PATHS-1:0] underrun;
  logic [PATHS-1:0] held_any;
  logic [4:0] issued  [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      want[p]     = cur_valid ? cur_count[4*p +: 4] : 4'd0;
      take[p]     = term_owed[p] ? 4'd0 : (5'(want[p]) < cap[p] ? want[p] : cap[p][3:0]);
      short_of[p] = want[p] != take[p];
      held_any[p] = held[11*p +: 11] != 11'd0;
      issued[p]   = (rd_valid && rd_path == 5'(p)) ? 5'(rd_count) : 5'd0;
      stall[p]    = short_of[p] && !term_owed[p] && !at_start[p] && held_any[p];
      if (term_owed[p]) begin
        fill[p] = FILL_OWED;
      end else if (open[p] && !at_start[p]) begin
        fill[p] = FILL_UNDERRUN;
      end else begin
        fill[p] = FILL_IDLE;
      end
    end
  end

  assign go      = cur_valid && stall == '0 && credit_ok;
  assign advance = go;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      underrun[p] = go && short_of[p] && fill[p] == FILL_UNDERRUN;
    end
  end

  // OAM
  // The head of the OAM buffer replaces the first idle of its path at a
  // packet boundary. The head is popped when the word is built, so no
  // decision uses it until then.
  logic       stage_oam [3];
  logic       stage_discard [3];
  logic       stage_valid [3];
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

  assign oam_busy = (stage_valid[0] && stage_oam[0]) || (stage_valid[1] && stage_oam[1]) ||
                    (stage_valid[2] && stage_oam[2]);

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

  always_ff @(posedge clk) begin
    if (!rst_n || !oam_tx_valid || oam_tx_pop) begin
      oam_absent <= '0;
      oam_passed <= '0;
    end else if (go && !oam_busy) begin
      oam_absent <= oam_present ? 4'd0 : oam_absent + 4'd1;
      oam_passed <= oam_passed + 12'(want_head);
    end
  end

  // POSITIONS
  logic [23:0] kind;
  logic [31:0] block_place;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [4:0] path;
      logic       used;
      logic [2:0] rank;
      logic [3:0] path_take;
      logic [1:0] path_fill;
      logic [3:0] path_place;
      logic [2:0] beyond;
      path       = cur_entry[6*i +: 5];
      used       = cur_entry[6*i+5] && path < 5'(PATHS);
      rank       = cur_rank[3*i +: 3];
      path_take  = '0;
      path_fill  = FILL_IDLE;
      path_place = '0;
      for (int p = 0; p < PATHS; p++) begin
        if (path == 5'(p)) begin
          path_take  = take[p];
          path_fill  = fill[p];
          path_place = place[p];
        end
      end
      beyond     = rank - path_take[2:0];
      block_place[4*i +: 4] = path_place + 4'(rank);
      if (!used) begin
        kind[3*i +: 3] = KIND_IDLE;
      end else if (4'(rank) < path_take) begin
        kind[3*i +: 3] = KIND_BLOCK;
      end else if (path_fill == FILL_UNDERRUN && beyond == 3'd0) begin
        kind[3*i +: 3] = KIND_ERROR;
      end else if (path_fill == FILL_UNDERRUN && beyond == 3'd1) begin
        kind[3*i +: 3] = KIND_TERM;
      end else if (path_fill == FILL_OWED && rank == 3'd0) begin
        kind[3*i +: 3] = KIND_TERM;
      end else if (oam_go && path == oam_tx_path && beyond == 3'd0) begin
        kind[3*i +: 3] = KIND_OAM;
      end else begin
        kind[3*i +: 3] = KIND_IDLE;
      end
    end
  end

  // ACCOUNT UPDATE
  for (genvar p = 0; p < PATHS; p++) begin : g_account
    logic        written;
    logic [4:0]  tail_next;
    logic        open_next;
    logic        fails_next;
    logic [11:0] gap_base;
    logic [11:0] gap_next;
    logic [4:0]  read_sum;
    logic [4:0]  limit_sum;

    assign written = update_valid && update_path == 5'(p);

    always_comb begin
      if (written && update_start) begin
        tail_next = 5'(update_count - 4'd1 - 4'(update_start_index));
      end else if (written) begin
        tail_next = (tail[p] + 5'(update_count) < tail[p]) ? 5'd31 : tail[p] + 5'(update_count);
      end else begin
        tail_next = tail[p];
      end
      if (written && update_tagged) begin
        open_next = update_open;
      end else begin
        open_next = open[p] && !underrun[p];
      end
      fails_next = open_next && tail_next <= LEVEL_SHORT;
      gap_base   = (written && update_start) ?
                   {1'b0, held[11*p +: 11]} + 12'(update_start_index) : gap[p];
      gap_next   = gap_base - 12'(issued[p]);
      read_sum   = read[p] + issued[p];
      limit_sum  = read_sum + ((fails_next && gap_next[11]) ? gap_next[4:0] : 5'd0);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read[p]      <= '0;
        cap[p]       <= '0;
        place[p]     <= '0;
        gap[p]       <= '0;
        tail[p]      <= 5'd31;
        open[p]      <= 1'b0;
        at_start[p]  <= 1'b0;
        term_owed[p] <= 1'b0;
      end else begin
        // The word decision comes late in the cycle, so it only selects.
        read[p]     <= go ? read_sum - 5'(take[p]) : read_sum;
        cap[p]      <= go ? limit_sum - 5'(take[p]) : limit_sum;
        place[p]    <= go ? place[p] + take[p] : place[p];
        gap[p]      <= gap_next;
        tail[p]     <= tail_next;
        open[p]     <= open_next;
        at_start[p] <= fails_next && (gap_next[11] || gap_next == 12'd0);
        if (underrun[p] && take[p] + 4'd1 == want[p]) begin
          term_owed[p] <= 1'b1;
        end else if (go && want[p] != 4'd0) begin
          term_owed[p] <= 1'b0;
        end
      end
    end
  end

  assign packet_open = open;

  // A read never lands on a place whose block is still undecided, and its
  // data comes back in the third cycle, which the word pipeline relies on.
  logic [2:0] reads_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_back <= '0;
    end else begin
      reads_back <= {reads_back[1:0], rd_valid};
      for (int p = 0; p < PATHS; p++) begin
        assert (6'(read[p]) + 6'(issued[p]) <= 6'(BUFFER_PLACES));
      end
      assert (rd_data_valid == reads_back[2]);
    end
  end

  // REFILL CHOICE
  // The read for the next cycle is chosen assuming that this cycle's word
  // is built. A read that needs the room this word frees is cancelled when
  // the word is not built. A path reads only while at most eight of its
  // blocks would remain, so any read of up to eight fits.
  logic [PATHS-1:0] fits;
  logic [PATHS-1:0] urgent;
  logic [PATHS-1:0] full;
  logic [PATHS-1:0] needs_go;
  logic [3:0]       amount [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [4:0]  occupied;
      logic [10:0] left;
      occupied    = read[p] + issued[p];
      left        = held[11*p +: 11] - 11'(issued[p]);
      amount[p]   = (left >= 11'd8) ? 4'd8 : left[3:0];
      fits[p]     = left != 11'd0 && occupied <= 5'd8 + 5'(take[p]);
      needs_go[p] = 6'(occupied) + 6'(amount[p]) > 6'(BUFFER_PLACES);
      urgent[p]   = fits[p] && (occupied < 5'(next_count[4*p +: 4]) + 5'(take[p]) ||
                                occupied < 5'(want[p]));
      full[p]     = fits[p] && left >= 11'd8;
    end
  end

  logic [PATHS-1:0] candidates;
  logic             choose;
  logic [4:0]       chosen;

  always_comb begin
    if (urgent != '0) begin
      candidates = urgent;
    end else if (full != '0) begin
      candidates = full;
    end else begin
      candidates = fits;
    end
    choose = candidates != '0;
    chosen = '0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if (candidates[p]) begin
        chosen = 5'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      go_last      <= 1'b0;
    end else begin
      choice_valid <= choose;
      go_last      <= go;
    end
  end

  always_ff @(posedge clk) begin
    choice_path     <= chosen;
    choice_count    <= '0;
    choice_needs_go <= 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (chosen == 5'(p)) begin
        choice_count    <= amount[p];
        choice_needs_go <= needs_go[p];
      end
    end
  end

  // UNDERRUN
  // Reads issued after an underrun carry the rest of the broken packet;
  // the buffer drops their blocks up to the next start. Reads issued before
  // it land within two cycles, so the flag reaches the buffer after them.
  logic [PATHS-1:0] underrun_late [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_late[0] <= '0;
      underrun_late[1] <= '0;
      alarm_underrun   <= 1'b0;
    end else begin
      underrun_late[0] <= underrun;
      underrun_late[1] <= underrun_late[0];
      alarm_underrun   <= underrun != '0;
    end
  end

  // WORD PIPELINE
  // The blocks of a word are in the buffer three cycles after its decision,
  // the latency of a read issued in the cycle before.
  logic        stage_odd   [3];
  logic        stage_first [3];
  logic [47:0] stage_entry [3];
  logic [23:0] stage_kind  [3];
  logic [31:0] stage_place [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= go;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      stage_odd[0]   <= cur_odd;
      stage_first[0] <= cur_period_start;
      stage_oam[0]     <= oam_go || oam_discard;
      stage_discard[0] <= oam_discard;
      stage_entry[0] <= cur_entry;
      stage_kind[0]  <= kind;
      stage_place[0] <= block_place;
    end
    for (int s = 1; s < 3; s++) begin
      stage_odd[s]   <= stage_odd[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_oam[s]     <= stage_oam[s-1];
      stage_discard[s] <= stage_discard[s-1];
      stage_entry[s] <= stage_entry[s-1];
      stage_kind[s]  <= stage_kind[s-1];
      stage_place[s] <= stage_place[s-1];
    end
  end

  assign oam_tx_pop        = stage_valid[2] && stage_oam[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_oam_discard <= 1'b0;
    end else begin
      alarm_oam_discard <= stage_valid[2] && stage_discard[2];
    end
  end
  assign word_valid        = stage_valid[2];
  assign word_odd          = stage_odd[2];
  assign word_period_start = stage_first[2];

  // BUFFERS
  scatter_buffer #(.PATHS(PATHS)) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrive_valid  (rd_data_valid),
    .arrive_path   (rd_data_path),
    .arrive_count  (rd_data_count),
    .arrive_places (rd_data_blocks),
    .drop_set      (underrun_late[1]),
    .read_entry    (stage_entry[2]),
    .read_kind     (stage_kind[2]),
    .read_place    (stage_place[2]),
    .oam_block     (oam_tx_block),
    .word          (word_data)
  );

endmodule
