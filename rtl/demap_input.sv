// Framer demap input: idle removal, compaction and the write into the transmit path queue.
module demap_input
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,       // reset leaf with asynchronous assertion

  input  logic [527:0]     demap_data,
  input  logic [4:0]       demap_path,
  input  logic             demap_valid,
  output logic             demap_ready,

  input  logic [PATHS-1:0] enabled,          // queue region of the path
  input  logic [PATHS-1:0] flushing,         // region change in progress in the queue
  input  logic [PATHS-1:0] packet_open,      // queued stream of the path ends inside a packet

  output logic             wr_valid,
  output logic [4:0]       wr_path,
  output logic [3:0]       wr_count,
  output logic [575:0]     wr_blocks,
  input  logic             wr_overflow,
  input  logic [4:0]       wr_overflow_path,
  input  logic             wr_dropped,

  // Write accepted by the queue, in the cycle before its places count as held
  output logic             update_valid,
  output logic [4:0]       update_path,
  output logic [3:0]       update_count,
  output logic             update_start,      // a start among the places
  output logic [2:0]       update_start_index,   // place of the last start
  output logic             update_tagged,     // a start or terminate among the places
  output logic             update_open,       // the last of them is a start

  output logic             demap_drop,
  output logic             alarm_queue_overflow
);

  // READY
  // The ready register rises at the second edge after the reset leaves
  // release, the fifth after core_rst_n rises. The pin is the register ANDed
  // with a reset leaf of its own, so that it falls as core_rst_n falls and no
  // word is taken while the path is in reset.
  logic ready_next;
  logic ready_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_next     <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      ready_next     <= 1'b1;
      ready_register <= ready_next;
    end
  end

  assign demap_ready = ready_register && ready_rst_n;

  // INPUT REGISTERS
  // The blocks are classified ahead of the input registers, which the
  // framer's input delay of 450 ps leaves room for.
  logic         in_valid;
  logic [527:0] in_data;
  logic [4:0]   in_path;
  logic [7:0]   idle;
  logic [7:0]   start;
  logic [7:0]   terminate;
  logic [7:0]   error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= demap_valid && demap_ready;
    end
  end

  // The input registers load through copies of the ready register, one for
  // each block, so that demap_ready itself drives only the pin.
  logic [7:0] ready_copy;

  for (genvar k = 0; k < 8; k++) begin : g_input
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= ready_next;
      end
    end

    assign ready_copy[k] = copy;

    always_ff @(posedge clk) begin
      if (demap_valid && ready_copy[k]) begin
        in_data[66*k +: 66] <= demap_data[66*k +: 66];
        idle[k]             <= is_idle(demap_data[66*k +: 66]);
        start[k]            <= is_start(demap_data[66*k +: 66]);
        terminate[k]        <= is_terminate(demap_data[66*k +: 66]);
        error[k]            <= demap_data[66*k +: 66] == ERROR_BLOCK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (demap_valid && demap_ready) begin
      in_path <= demap_path;
    end
  end

  // COMPACTION SELECTS
  // Three ways to compact a word do not depend on its path: every client
  // block, the blocks from the first start on, and the same two places
  // later behind an error block and a terminate. Their selects (place m
  // takes block k) are registered with a copy of the word, and the path
  // then picks one of them.
  logic [3:0] place_all  [9];       // client blocks before k
  logic [3:0] place_from [9];       // the same from the first start on
  logic [7:0] from_start;
  logic       word_tagged;          // a start or terminate in the word
  logic       word_open;            // the last of them is a start
  logic       term_first;           // a terminate ahead of the first start

  always_comb begin
    logic seen;
    seen          = 1'b0;
    word_tagged   = 1'b0;
    word_open     = 1'b0;
    term_first    = 1'b0;
    place_all[0]  = '0;
    place_from[0] = '0;
    for (int k = 0; k < 8; k++) begin
      term_first      = term_first || terminate[k] && !seen;
      seen            = seen || start[k];
      from_start[k]   = seen;
      place_all[k+1]  = place_all[k] + 4'(!idle[k]);
      place_from[k+1] = place_from[k] + 4'(!idle[k] && seen);
      if (start[k] || terminate[k]) begin
        word_tagged = 1'b1;
        word_open   = start[k];
      end
    end
  end

  logic         mid_valid;
  logic [4:0]   mid_path;
  logic [575:0] mid_blocks;          // tags and block of each input place
  logic [7:0]   select_all  [8];     // place m takes block k
  logic [7:0]   select_from [8];
  logic [7:0]   select_late [8];     // select_from two places on
  logic         mid_start;           // the word holds a start
  logic [3:0]   mid_all;             // client blocks
  logic [3:0]   mid_after;           // client blocks from the first start on
  logic         mid_tagged;
  logic         mid_ends_open;
  logic         mid_term_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_path  <= in_path;
    mid_start <= from_start[7];
    mid_all   <= place_all[8];
    mid_after <= place_from[8];
    mid_tagged     <= word_tagged;
    mid_ends_open  <= word_open;
    mid_term_first <= term_first;
    for (int k = 0; k < 8; k++) begin
      mid_blocks[72*k +: 72] <= {3'b000, error[k], terminate[k], start[k], in_data[66*k +: 66]};
    end
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 8; k++) begin
        select_all[m][k]  <= !idle[k] && place_all[k] == 4'(m);
        select_from[m][k] <= !idle[k] && from_start[k] && place_from[k] == 4'(m);
      end
    end
  end

  // A late block lands two places on, so the first two places take none
  for (genvar m = 0; m < 2; m++) begin : g_late_none
    assign select_late[m] = '0;
  end

  for (genvar m = 2; m < 8; m++) begin : g_late
    assign select_late[m] = select_from[m-2];
  end

  // PATH STATE
  // After a reset, an overflow or a region change the path drops its input
  // until a start block. Whenever a start arrives while the queued stream
  // is left inside a packet, an error block and a terminate go ahead of
  // that start. A start with too little room in its word for them is
  // dropped, the two are written alone, and the path drops its input, so
  // that the next start finds the stream closed.
  //
  // The path's state is looked up while the selects are formed. A start of
  // the same path in the word ahead, a closing written alone and an
  // overflow reported meanwhile are applied to the looked-up drop state in
  // the next cycle.
  logic [PATHS-1:0] dropping;
  logic             look_on;
  logic             look_dropping;
  logic             look_flushed;
  logic             look_open;
  logic             queued_open;
  logic             mid_on;
  logic             mid_dropping;
  logic             mid_flushed;
  logic             mid_open;
  logic             resumed;             // the word ahead resumed its path
  logic             closed;              // the word ahead was closed alone
  logic [4:0]       resumed_path;
  logic             wr_tagged;
  logic             wr_open;
  logic             path_on;
  logic             path_dropping;
  logic             path_open;
  logic             look_pending;
  logic             mid_pending;         // a write of the path has not reached the open flag
  logic             close_now;
  logic             write_now;
  logic             wr_closing;
  logic             tried;
  logic             tried_closing;

  always_comb begin
    look_on       = 1'b0;
    look_dropping = 1'b0;
    look_flushed  = 1'b0;
    queued_open   = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (in_path == 5'(p)) begin
        look_on       = enabled[p];
        look_dropping = dropping[p] || (wr_overflow && wr_overflow_path == 5'(p));
        look_flushed  = flushing[p];
        queued_open   = packet_open[p];
      end
    end
  end

  // The open flag is taken from the newest write of the path that has not
  // reached it yet and holds a start or terminate. A refused write is
  // counted as written, since the path then drops and its starts wait for
  // the flag.
  always_comb begin
    if (write_now && mid_path == in_path && (close_now || mid_tagged)) begin
      look_open = !close_now && mid_ends_open;
    end else if (write_now && mid_path == in_path) begin
      look_open = path_open;
    end else if (wr_valid && wr_path == in_path && wr_tagged) begin
      look_open = wr_open;
    end else if (tried && update_path == in_path && update_tagged) begin
      look_open = update_open;
    end else begin
      look_open = queued_open;
    end
  end

  // The scatter's open flag shows a write three cycles after its decision.
  // A start that would end a drop is therefore dropped while its path has a
  // write in the decision, write or update stage, rather than checked
  // against the stale flag. Writes that the queue will refuse count too,
  // since the refusal is not yet known.
  always_comb begin
    look_pending = write_now && mid_path == in_path ||
                   wr_valid && wr_path == in_path ||
                   tried && update_path == in_path;
  end

  always_ff @(posedge clk) begin
    mid_on       <= look_on;
    mid_dropping <= look_dropping;
    mid_flushed  <= look_flushed;
    mid_open     <= look_open;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_pending <= 1'b0;
    end else begin
      mid_pending <= look_pending;
    end
  end

  assign path_on       = mid_on;
  assign path_dropping = mid_flushed ||
                         mid_dropping && !(resumed && resumed_path == mid_path) ||
                         closed && resumed_path == mid_path ||
                         (wr_overflow && wr_overflow_path == mid_path);
  assign path_open     = mid_open;

  // A terminate ahead of the start in the same word ends the open packet,
  // unless the path drops it.
  logic       closing;
  logic       compact;             // the word is written from its start on
  logic       taken;               // a start that ends the drop or closes the stream
  logic       resume;
  logic [3:0] packed_count;

  assign closing   = path_open && mid_start && (path_dropping || !mid_term_first);
  assign compact   = path_dropping || closing;
  assign taken     = mid_start && !(path_dropping && mid_pending);
  assign resume    = taken && (!closing || mid_after <= 4'd6);
  assign close_now = mid_valid && path_on && closing && taken && mid_after > 4'd6;

  always_comb begin
    if (!compact) begin
      packed_count = mid_all;
    end else if (!taken) begin
      packed_count = '0;
    end else if (!closing) begin
      packed_count = mid_after;
    end else if (mid_after <= 4'd6) begin
      packed_count = mid_after + 4'd2;
    end else begin
      packed_count = 4'd2;
    end
  end

  // COMPACTION
  // The word is compacted both as a word kept whole and as one that resumes
  // a drop, the latter from the looked-up state alone, and the path's drop
  // state then picks one.
  logic [7:0]   late_closing;        // copies of mid_open, one for each place
  logic [575:0] whole_places;
  logic [575:0] resumed_places;
  logic [575:0] packed_places;

  for (genvar m = 0; m < 8; m++) begin : g_place
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= look_open;
    end

    assign late_closing[m] = copy;
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [7:0]  resumed_select;
      logic [71:0] whole_block;
      logic [71:0] resumed_block;
      resumed_select = late_closing[m] ? select_late[m] : select_from[m];
      whole_block    = '0;
      resumed_block  = '0;
      for (int k = 0; k < 8; k++) begin
        whole_block   = whole_block | ({72{select_all[m][k]}} & mid_blocks[72*k +: 72]);
        resumed_block = resumed_block | ({72{resumed_select[k]}} & mid_blocks[72*k +: 72]);
      end
      whole_places[72*m +: 72]   = whole_block;
      resumed_places[72*m +: 72] = resumed_block;
    end
    if (late_closing[0]) begin
      resumed_places[71:0]   = {3'b000, 1'b1, 1'b0, 1'b0, ERROR_BLOCK};
      resumed_places[143:72] = {3'b000, 1'b0, 1'b1, 1'b0, TERM0_BLOCK};
    end
    packed_places = compact ? resumed_places : whole_places;
  end

  // Drop state, cleared by a start that resumes the path. A flush of the
  // path's queue or a change of its region throws away part of its stream,
  // so it starts a drop too. A word whose client blocks all fall in a drop
  // is counted as dropped.
  logic discard_now;
  logic mid_flushing;

  // A region loaded at once is changed while this word, looked up a cycle
  // earlier, passes, so the word is dropped at the write instead.
  always_comb begin
    mid_flushing = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (mid_path == 5'(p)) begin
        mid_flushing = flushing[p];
      end
    end
  end

  assign write_now   = mid_valid && path_on && (compact ? taken : mid_all != 4'd0);
  assign discard_now = mid_valid && (!path_on || compact && !resume && mid_all != 4'd0) ||
                       write_now && mid_flushing;

  always_ff @(posedge clk) begin
    resumed_path <= mid_path;
    if (!rst_n) begin
      resumed  <= 1'b0;
      closed   <= 1'b0;
      dropping <= '1;
    end else begin
      resumed <= mid_valid && path_on && path_dropping && resume;
      closed  <= close_now;
      for (int p = 0; p < PATHS; p++) begin
        if (flushing[p]) begin
          dropping[p] <= 1'b1;
        end else if (mid_valid && mid_path == 5'(p) && path_on && path_dropping && resume) begin
          dropping[p] <= 1'b0;
        end else if (wr_overflow && wr_overflow_path == 5'(p)) begin
          dropping[p] <= 1'b1;
        end else if (close_now && mid_path == 5'(p)) begin
          dropping[p] <= 1'b1;
        end
      end
    end
  end

  // QUEUE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      wr_closing <= 1'b0;
    end else begin
      wr_valid   <= write_now && !mid_flushing;
      wr_closing <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_path   <= mid_path;
      wr_count  <= packed_count;
      wr_blocks <= packed_places;
      wr_tagged <= close_now || mid_tagged;
      wr_open   <= !close_now && mid_ends_open;
    end
  end

  // The summary of the tags written follows the write by one cycle, when
  // the queue reports whether it was taken.
  logic       path_on_now;
  logic       lost;                // written after its path was disabled

  always_comb begin
    path_on_now = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (wr_path == 5'(p)) begin
        path_on_now = enabled[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tried         <= 1'b0;
      tried_closing <= 1'b0;
      lost          <= 1'b0;
    end else begin
      tried         <= wr_valid && path_on_now;
      tried_closing <= wr_valid && wr_closing && path_on_now;
      lost          <= wr_valid && !wr_closing && !path_on_now;
    end
  end

  always_ff @(posedge clk) begin
    update_path        <= wr_path;
    update_count       <= wr_count;
    update_start       <= 1'b0;
    update_start_index <= '0;
    update_tagged      <= 1'b0;
    update_open        <= 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < wr_count && wr_blocks[72*k+66]) begin
        update_start       <= 1'b1;
        update_start_index <= 3'(k);
      end
      if (4'(k) < wr_count && (wr_blocks[72*k+66] || wr_blocks[72*k+67])) begin
        update_tagged <= 1'b1;
        update_open   <= wr_blocks[72*k+66];
      end
    end
  end

  assign update_valid = tried && !wr_dropped;

  // DROP COUNT
  // A word dropped before the queue and one refused by the queue can meet
  // in one cycle, so the second pulse waits. A word closed alone was counted
  // when it was dropped, so the queue's refusal of its two blocks is not.
  // A word written to a path disabled meanwhile counts as refused.
  logic       discarded;
  logic       refused;
  logic [1:0] drops_owed;

  assign refused = wr_dropped && !tried_closing || lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded  <= 1'b0;
      drops_owed <= '0;
    end else begin
      discarded <= discard_now;
      if (discarded && refused) begin
        drops_owed <= (drops_owed == 2'd3) ? 2'd3 : drops_owed + 2'd1;
      end else if (!discarded && !refused && drops_owed != 2'd0) begin
        drops_owed <= drops_owed - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_drop <= 1'b0;
    end else begin
      demap_drop <= discarded || refused || drops_owed != 2'd0;
    end
  end

  assign alarm_queue_overflow = wr_overflow;

endmodule
