// Calendar lookup and per-path gather buffers of sixteen blocks.
module gather
  import bursa_pkg::*;
#(
  parameter int PATHS   = 16,
  parameter int CREDITS = 6         // places of the input buffer, the head among them
) (
  input  logic         clk,
  input  logic [3:0]   rst_n,       // leaves: paths of each half, preparation, input and drain

  input  logic         in_valid,    // one cycle per word, sent against a credit
  input  logic [527:0] in_blocks,
  input  logic [7:0]   in_idle,
  input  logic [7:0]   in_oam,
  input  logic [3:0]   in_index,
  input  logic         in_cal,
  input  logic         in_flush,
  output logic [3:0]   credit_return,
  output logic         flush_filter,  // the flush as the gather sees it, for the filter

  input  logic [479:0] cal_a,
  input  logic [479:0] cal_b,

  input  logic [3:0]   drain_ready,     // copies of one register
  output logic         drain_valid,
  output logic [4:0]   drain_path,
  output logic [3:0]   drain_count,
  output logic         drain_cal,
  output logic [527:0] drain_columns,   // place p of the drain in column p mod 8
  output logic [31:0]  drain_class,     // column j: {term, start, oam, idle} in bits 4j+3:4j
  output logic [63:0]  drain_shift      // block k: one-hot first place mod 8, bits 8k+7:8k
);

  localparam int COLUMNS = WORD_BLOCKS;

  // Write plan of one word for one path: the block that each column takes,
  // whether it takes one, and its row.
  typedef struct packed {
    logic [COLUMNS-1:0][2:0] source;
    logic [COLUMNS-1:0]      take;
    logic [COLUMNS-1:0]      row;
  } plan_t;

  // Decode of one word: the path of each block, each block's rank among
  // the blocks of its path, and the blocks per path.
  typedef struct packed {
    logic [PATHS-1:0][7:0] mine;         // block i belongs to path p
    logic [7:0][2:0]       rank;
    logic [PATHS-1:0][3:0] demand;
  } decode_t;

  typedef struct packed {
    logic [PATHS-1:0][3:0] demand;
    logic [PATHS-1:0][3:0] end_place;
    plan_t [PATHS-1:0]     plan;
  } prepared_t;

  // RESET LEAVES
  logic [PATHS-1:0] rst_half_n;
  logic             rst_prep_n;
  logic             rst_input_n;

  for (genvar p = 0; p < PATHS; p++) begin : g_half
    assign rst_half_n[p] = rst_n[(p >= PATHS / 2) ? 1 : 0];
  end
  assign rst_prep_n  = rst_n[2];
  assign rst_input_n = rst_n[3];

  // INPUT BUFFER
  // Words come from the deskew at the lane columns, so they and the flush
  // enter through plain registers, and credits go back the same way. A word
  // goes from the arrival register into the head, or into the store while
  // the head is held. The head's index and calendar are kept apart from its
  // data, and their next values go to the handshake copies, which compare
  // them a cycle ahead. The head data has a copy for each half of the
  // paths, placed among their buffers.
  localparam int STORE        = CREDITS - 1;
  localparam int HEADS        = 2;
  localparam int PARTS        = 4;              // of each head copy, loaded apart
  localparam int CONTROL      = HEADS * PARTS;  // the handshake copy of the control
  localparam int INPUT_COPIES = CONTROL + 1;

  typedef struct packed {
    logic [527:0] blocks;
    logic [7:0]   idle;
    logic [7:0]   oam;
    logic [3:0]   index;
    logic         cal;
  } word_t;

  localparam int WORD_BITS = $bits(word_t);
  localparam int DATA_LOW  = 5;                                  // above index and calendar
  localparam int PART_BITS = (WORD_BITS - DATA_LOW + PARTS - 1) / PARTS;

  logic              arrive_valid;
  word_t             arrive;
  logic              flush;            // buffer's copy of the flush
  logic [PATHS-1:0]  flush_path;       // one per path's counts and places
  logic              flush_drain;
  word_t             store [STORE];
  logic [STORE-1:0]  store_write;      // one-hot places
  logic [CONTROL:0][STORE-1:0] store_read;   // one-hot, a copy for each part and the control
  logic [3:0]        store_count;
  logic [CONTROL:0]  store_held;       // copies as store_read
  logic [HEADS-1:0][WORD_BITS-1:DATA_LOW] head_data;
  logic              word_valid;
  logic [3:0]        word_group;       // copies of word_valid, one per readiness group
  logic [INPUT_COPIES-1:0] accept_input;
  logic [INPUT_COPIES-1:0] head_take;
  logic              store_pop;
  logic              store_push;
  logic [3:0]        next_index;       // of the head after this cycle
  logic              next_cal;

  logic [HEADS-1:0][527:0] word_blocks;
  logic [HEADS-1:0][7:0]   word_idle;
  logic [HEADS-1:0][7:0]   word_oam;
  logic [3:0]   word_index;
  logic         word_cal;

  for (genvar h = 0; h < HEADS; h++) begin : g_head
    assign {word_blocks[h], word_idle[h], word_oam[h]} = head_data[h];
  end

  always_ff @(posedge clk) begin
    arrive <= {in_blocks, in_idle, in_oam, in_index, in_cal};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_input_n) begin
      arrive_valid <= 1'b0;
      flush        <= 1'b0;
      flush_path   <= '0;
      flush_drain  <= 1'b0;
      flush_filter <= 1'b0;
    end else begin
      arrive_valid <= in_valid;
      flush        <= in_flush;
      flush_path   <= {PATHS{in_flush}};
      flush_drain  <= in_flush;
      flush_filter <= in_flush;
    end
  end

  for (genvar k = 0; k < INPUT_COPIES; k++) begin : g_take
    assign head_take[k] = !word_valid || accept_input[k];
  end

  assign store_pop  = head_take[CONTROL] && store_held[CONTROL];
  assign store_push = arrive_valid && !(head_take[CONTROL] && !store_held[CONTROL]);

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE; e++) begin
      if (store_push && store_write[e]) begin
        store[e] <= arrive;
      end
    end
  end

  // Head control
  word_t control_head;

  always_comb begin
    control_head = '0;
    for (int e = 0; e < STORE; e++) begin
      if (store_read[CONTROL][e]) begin
        control_head = control_head | store[e];
      end
    end
    if (!head_take[CONTROL]) begin
      next_index = word_index;
      next_cal   = word_cal;
    end else if (store_held[CONTROL]) begin
      next_index = control_head.index;
      next_cal   = control_head.cal;
    end else begin
      next_index = arrive.index;
      next_cal   = arrive.cal;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= next_index;
    word_cal   <= next_cal;
  end

  // Head data in four parts per copy, each loaded by its own handshake copy
  for (genvar k = 0; k < CONTROL; k++) begin : g_head_part
    localparam int HEAD = k / PARTS;
    localparam int LOW  = DATA_LOW + (k % PARTS) * PART_BITS;
    localparam int HIGH = (k % PARTS == PARTS - 1) ? WORD_BITS - 1 : LOW + PART_BITS - 1;

    logic [HIGH:LOW] part_head;

    always_comb begin
      part_head = '0;
      for (int e = 0; e < STORE; e++) begin
        if (store_read[k][e]) begin
          part_head = part_head | store[e][HIGH:LOW];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_take[k]) begin
        head_data[HEAD][HIGH:LOW] <= store_held[k] ? part_head : arrive[HIGH:LOW];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_input_n || flush) begin
      word_valid  <= 1'b0;
      store_write <= STORE'(1);
      store_read  <= {(CONTROL + 1){STORE'(1)}};
      store_count <= '0;
      store_held  <= '0;
    end else begin
      if (head_take[CONTROL]) begin
        word_valid <= store_held[CONTROL] || arrive_valid;
      end
      if (store_push) begin
        store_write <= {store_write[STORE-2:0], store_write[STORE-1]};
      end
      if (store_pop) begin
        for (int k = 0; k <= CONTROL; k++) begin
          store_read[k] <= {store_read[k][STORE-2:0], store_read[k][STORE-1]};
        end
      end
      store_count <= store_count + 4'(store_push) - 4'(store_pop);
      store_held  <= {(CONTROL + 1){store_count + 4'(store_push) - 4'(store_pop) != 4'd0}};
    end
  end

  // A flush drops the words held here and returns their credits
  always_ff @(posedge clk) begin
    if (!rst_input_n) begin
      credit_return <= '0;
    end else if (flush) begin
      credit_return <= store_count + 4'(word_valid) + 4'(arrive_valid);
    end else begin
      credit_return <= 4'(accept_input[CONTROL]);
    end
  end

  // PREPARATION
  // Each word's decode is prepared three cycles ahead from the calendar:
  // fetch of its eight entries with their paths compared, decode, then its
  // write plan against the write places that the words before it leave.
  logic [3:0][WORDS_PER_ROUND-1:0] fill_select;   // word to fetch next, one-hot, a copy for each pair of blocks
  logic [3:0]  fill_cal;      // calendar to fetch from, a copy for each pair of blocks
  logic        resync;
  logic [3:0]  resync_fill;   // copies for the fetch select, one for each pair of blocks
  logic [PATHS-1:0] resync_path;   // copy for each path's flag copies and demands
  logic        accept;        // shared control's copy of the handshake
  logic [PATHS-1:0] accept_write;  // the same, a copy for each path's buffers
  logic [PATHS-1:0] accept_path;   // and for its counts
  logic [PATHS-1:0] accept_words; // copy for each path's prepared words
  logic        accept_drain;       // copy for the drain choice
  logic [3:0]  accept_prep;        // copies for the fetch select
  logic [PATHS-1:0] accept_place;  // copy for each path's places
  logic        accept_fetch;       // copy for the fetch, decode and tail registers
  logic        accept_level;       // copy for the levels and readiness

  logic        fetch_valid;
  logic [PATHS-1:0][7:0] fetch_mine;   // block i of the word belongs to path p
  logic [7:0][7:0]       fetch_same;   // blocks i and j < i belong to one path
  logic        decode_valid;
  decode_t     decode;
  logic        head_valid;
  prepared_t   head;          // word expected now
  logic        second_valid;
  prepared_t   second;        // word after it
  logic [3:0]  tail_place [PATHS];   // write place after every prepared word
  logic [3:0]  write_place [PATHS];

  logic fetch_move;
  logic decode_move;
  logic head_load;            // head empty, or accepted with no second
  logic second_load;

  // The steps follow the handshake, so each group of registers takes them
  // from its own handshake copy: {fetch_move, decode_move, second_load, head_load}.
  function automatic logic [3:0] steps(input logic taken, input logic fetch_full,
                                       input logic decode_full, input logic head_full,
                                       input logic second_full);
    logic head_step;
    logic second_step;
    logic decode_step;
    head_step   = decode_full && (!head_full || taken && !second_full);
    second_step = decode_full && !head_step && (!second_full || taken);
    decode_step = !decode_full || head_step || second_step;
    return {!fetch_full || decode_step, decode_step, second_step, head_step};
  endfunction

  logic [3:0][3:0] steps_prep;
  logic [3:0] steps_fetch;
  logic [PATHS-1:0][3:0] steps_words;

  assign {fetch_move, decode_move, second_load, head_load} =
         steps(accept, fetch_valid, decode_valid, head_valid, second_valid);
  for (genvar c = 0; c < 4; c++) begin : g_steps_prep
    assign steps_prep[c] = steps(accept_prep[c], fetch_valid, decode_valid, head_valid, second_valid);
  end
  assign steps_fetch = steps(accept_fetch, fetch_valid, decode_valid, head_valid, second_valid);

  // Copies of the head and second flags: one for each path's prepared words,
  // whose data select they drive, and one for each path's levels.
  localparam int VALID_COPIES = 2 * PATHS;

  logic [VALID_COPIES-1:0] valid_accept;
  logic [VALID_COPIES-1:0] head_valid_copy;
  logic [VALID_COPIES-1:0] second_valid_copy;
  logic [PATHS-1:0]        head_valid_level;
  logic [PATHS-1:0]        second_valid_level;

  assign valid_accept       = {{PATHS{accept_level}}, accept_words};
  assign head_valid_level   = head_valid_copy[2*PATHS-1:PATHS];
  assign second_valid_level = second_valid_copy[2*PATHS-1:PATHS];

  for (genvar g = 0; g < VALID_COPIES; g++) begin : g_valid_copy
    logic [3:0] copy_steps;

    assign copy_steps = steps(valid_accept[g], fetch_valid, decode_valid, head_valid_copy[g], second_valid_copy[g]);
    if (g < PATHS) begin : g_words
      assign steps_words[g] = copy_steps;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_half_n[g % PATHS] || resync_path[g % PATHS]) begin
        head_valid_copy[g]   <= 1'b0;
        second_valid_copy[g] <= 1'b0;
      end else begin
        head_valid_copy[g]   <= copy_steps[0] || head_valid_copy[g] && !(valid_accept[g] && !second_valid_copy[g]);
        second_valid_copy[g] <= copy_steps[1] || second_valid_copy[g] && !valid_accept[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_prep_n) begin
      fetch_valid  <= 1'b0;
      decode_valid <= 1'b0;
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (resync) begin
      fetch_valid  <= 1'b0;
      decode_valid <= 1'b0;
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (fetch_move) begin
        fetch_valid <= 1'b1;
      end
      if (decode_move) begin
        decode_valid <= fetch_valid;
      end
      head_valid   <= head_load || head_valid && !(accept && !second_valid);
      second_valid <= second_load || second_valid && !accept;
    end
  end

  // Fetch, with its own copies of the calendar select
  for (genvar c = 0; c < 4; c++) begin : g_fill_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_prep_n) begin
        fill_cal[c]    <= 1'b0;
        fill_select[c] <= WORDS_PER_ROUND'(1);
      end else if (resync_fill[c]) begin
        fill_cal[c]    <= word_cal;
        fill_select[c] <= WORDS_PER_ROUND'(1) << word_index;
      end else if (steps_prep[c][3]) begin
        fill_select[c] <= {fill_select[c][WORDS_PER_ROUND-2:0], fill_select[c][WORDS_PER_ROUND-1]};
      end
    end
  end

  logic [47:0] entries_a;
  logic [47:0] entries_b;
  logic [47:0] entries;

  always_comb begin
    entries_a = '0;
    entries_b = '0;
    for (int c = 0; c < WORDS_PER_ROUND; c++) begin
      for (int b = 0; b < 48; b++) begin
        if (fill_select[b / 12][c]) begin
          entries_a[b] = entries_a[b] | cal_a[48*c + b];
          entries_b[b] = entries_b[b] | cal_b[48*c + b];
        end
      end
    end
    for (int b = 0; b < 48; b++) begin
      entries[b] = fill_cal[b / 12] ? entries_b[b] : entries_a[b];
    end
  end

  always_ff @(posedge clk) begin
    if (steps_fetch[3]) begin
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < PATHS; p++) begin
          fetch_mine[p][i] <= entries[6*i+5] && entries[6*i +: 5] == 5'(p);
        end
        for (int j = 0; j < 8; j++) begin
          fetch_same[i][j] <= j < i && entries[6*i+5] && entries[6*j+5] &&
                              entries[6*i +: 5] == entries[6*j +: 5] && 32'(entries[6*i +: 5]) < PATHS;
        end
      end
    end
  end

  // Decode
  decode_t fetched;

  always_comb begin
    fetched.mine = fetch_mine;
    for (int i = 0; i < 8; i++) begin
      fetched.rank[i] = 3'($countones(fetch_same[i]));
    end
    for (int p = 0; p < PATHS; p++) begin
      fetched.demand[p] = 4'($countones(fetch_mine[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (steps_fetch[2]) begin
      decode <= fetched;
    end
  end

  // Write plan against the tail place: block i of path p goes to column
  // (place + rank) mod 8.
  prepared_t planned;

  always_comb begin
    planned = '0;
    for (int p = 0; p < PATHS; p++) begin
      planned.demand[p]    = decode.demand[p];
      planned.end_place[p] = tail_place[p] + decode.demand[p];
      for (int i = 0; i < 8; i++) begin
        logic [2:0] column;
        column = tail_place[p][2:0] + decode.rank[i];
        for (int j = 0; j < COLUMNS; j++) begin
          if (decode.mine[p][i] && column == 3'(j)) begin
            planned.plan[p].source[j] = planned.plan[p].source[j] | 3'(i);
            planned.plan[p].take[j]   = 1'b1;
          end
        end
      end
      for (int j = 0; j < COLUMNS; j++) begin
        planned.plan[p].row[j] = tail_place[p][3] ^ (3'(j) < tail_place[p][2:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst_half_n[p]) begin
        tail_place[p] <= '0;
      end else if (resync) begin
        tail_place[p] <= write_place[p];
      end else if (steps_fetch[0] || steps_fetch[1]) begin
        tail_place[p] <= planned.end_place[p];
      end
    end
  end

  // The head takes the second word when there is one, and the word just
  // planned otherwise, so its data select does not wait for the handshake.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (steps_words[p][0] || accept_words[p]) begin
        if (head_valid_copy[p] && second_valid_copy[p]) begin
          head.demand[p]    <= second.demand[p];
          head.end_place[p] <= second.end_place[p];
          head.plan[p]      <= second.plan[p];
        end else begin
          head.demand[p]    <= planned.demand[p];
          head.end_place[p] <= planned.end_place[p];
          head.plan[p]      <= planned.plan[p];
        end
      end
      if (steps_words[p][1]) begin
        second.demand[p]    <= planned.demand[p];
        second.end_place[p] <= planned.end_place[p];
        second.plan[p]      <= planned.plan[p];
      end
    end
  end

  // WORD HANDSHAKE
  // The handshake reaches every buffer, so it is formed in copies, each from
  // its own copy of the expected index and calendar: for each
  // path one for its buffers, one for its counts and demands, one for its
  // places and flag copies and one for its prepared words, four each for
  // the fetch select and its restart, and one each for the shared control,
  // the restart of the preparation, the drain choice, the fetch and decode
  // registers and the levels, and one for each part of the input buffer's
  // head. Every copy outside the input buffer has a readiness register of
  // its own beside it, since one register shared by a group had to reach
  // the whole gather region in a cycle. The input buffer's copies share the
  // first four.
  localparam int HANDSHAKES = 4 * PATHS + 13 + INPUT_COPIES;
  localparam int READY_COPIES = 4 * PATHS + 13;

  logic [READY_COPIES-1:0]    ready_copy;
  logic [HANDSHAKES-1:0][3:0] index_copy;   // index of the word to take next
  logic [HANDSHAKES-1:0]      cal_copy;
  logic [HANDSHAKES-1:0]      match;
  logic [HANDSHAKES-1:0]      accept_copy;
  logic [HANDSHAKES-1:0]      handshake_rst_n;

  for (genvar c = 0; c < HANDSHAKES; c++) begin : g_handshake_reset
    if (c < 4 * PATHS) begin : g_path
      assign handshake_rst_n[c] = rst_half_n[c % PATHS];
    end else if (c < 4 * PATHS + 13) begin : g_shared
      assign handshake_rst_n[c] = rst_prep_n;
    end else begin : g_input
      assign handshake_rst_n[c] = rst_input_n;
    end
  end

  // Each copy keeps the compare of its expected word with the head as a
  // register, formed from both next values, so that the handshake starts
  // from registers.
  for (genvar c = 0; c < HANDSHAKES; c++) begin : g_handshake
    logic [3:0] index_next;
    logic       cal_next;
    logic       valid;

    // The input buffer's own copies take the flag that it keeps itself
    if (c >= READY_COPIES) begin : g_input
      assign valid = word_valid;
      assign accept_copy[c] = valid && ready_copy[c % 4] && match[c];
    end else begin : g_group
      assign valid = word_group[c % 4];
      assign accept_copy[c] = valid && ready_copy[c] && match[c];
    end

    always_comb begin
      if (!handshake_rst_n[c]) begin
        index_next = 4'd0;
        cal_next   = 1'b0;
      end else if (valid && !match[c]) begin
        index_next = word_index;
        cal_next   = word_cal;
      end else if (accept_copy[c]) begin
        index_next = (index_copy[c] == 4'(WORDS_PER_ROUND - 1)) ? 4'd0 : index_copy[c] + 4'd1;
        cal_next   = cal_copy[c];
      end else begin
        index_next = index_copy[c];
        cal_next   = cal_copy[c];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      index_copy[c] <= index_next;
      cal_copy[c]   <= cal_next;
      match[c]      <= next_index == index_next && next_cal == cal_next;
    end
  end

  // Each readiness register takes the handshake from the copy of the same
  // number, which it also serves.
  logic fit_same;
  logic fit_next;

  for (genvar r = 0; r < READY_COPIES; r++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_prep_n || word_valid && !match[r]) begin
        ready_copy[r] <= 1'b0;
      end else begin
        ready_copy[r] <= accept_copy[r] ? fit_next : fit_same;
      end
    end
  end

  // Each copy of the valid flag moves on with the handshake copy of its
  // own group, so that it needs nothing from the other groups.
  for (genvar r = 0; r < 4; r++) begin : g_word_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_input_n || flush) begin
        word_group[r] <= 1'b0;
      end else if (!word_group[r] || accept_copy[r]) begin
        word_group[r] <= store_held[CONTROL] || arrive_valid;
      end
    end
  end

  assign accept_write = accept_copy[PATHS-1:0];
  assign accept_path  = accept_copy[2*PATHS-1:PATHS];
  assign accept_place = accept_copy[3*PATHS-1:2*PATHS];
  assign accept_words = accept_copy[4*PATHS-1:3*PATHS];
  assign accept_prep  = accept_copy[4*PATHS+3:4*PATHS];
  assign accept       = accept_copy[4*PATHS+8];
  assign accept_drain = accept_copy[4*PATHS+10];
  assign accept_fetch = accept_copy[4*PATHS+11];
  assign accept_level = accept_copy[4*PATHS+12];
  assign accept_input = accept_copy[4*PATHS+13 +: INPUT_COPIES];
  assign resync      = word_valid && !match[4*PATHS+9];
  assign resync_path = {PATHS{word_valid}} & ~match[3*PATHS-1:2*PATHS];

  for (genvar c = 0; c < 4; c++) begin : g_resync_fill
    assign resync_fill[c] = word_valid && !match[4*PATHS+4+c];
  end

  // BUFFERS
  // Place p of a path is column p mod 8, row p / 8. The head's plan was
  // prepared against the current write place, so an accepted word is
  // written through one select per column. Each place keeps the block's
  // class beside it for the filter.
  logic [65:0] buffer [PATHS][2][COLUMNS];
  logic [3:0]  buffer_class [PATHS][2][COLUMNS];
  logic [3:0]  word_class [HEADS][8];
  logic [3:0]  read_place [PATHS];
  logic [4:0]  count [PATHS];
  logic        path_cal [PATHS];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int h = 0; h < HEADS; h++) begin
        word_class[h][i] = {is_terminate(word_blocks[h][66*i +: 66]), is_start(word_blocks[h][66*i +: 66]),
                            word_oam[h][i], word_idle[h][i]};
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_write
    localparam int HEAD = (p >= PATHS / 2) ? 1 : 0;

    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      logic [65:0] column_data;
      logic [3:0]  column_class;

      always_comb begin
        column_data  = '0;
        column_class = '0;
        for (int i = 0; i < 8; i++) begin
          if (head.plan[p].source[j] == 3'(i)) begin
            column_data  = column_data | word_blocks[HEAD][66*i +: 66];
            column_class = column_class | word_class[HEAD][i];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (accept_write[p] && head.plan[p].take[j]) begin
          buffer[p][head.plan[p].row[j]][j]       <= column_data;
          buffer_class[p][head.plan[p].row[j]][j] <= column_class;
        end
      end
    end
  end

  // DRAIN AMOUNTS
  // The drain choice and the drain stage are registered, so the hand-over
  // of this cycle is known early. Every count that the append or the drain
  // can leave is formed from registers, and the late signals only choose.
  // count_head keeps each count with the head's demand added, so that the
  // count after an append needs no adder.
  logic [COLUMNS:0][PATHS-1:0] selected;     // one-hot path drained now, a copy per column and one for the counts
  logic [5:0]  count_head  [PATHS];          // count + head demand
  logic [PATHS-1:0] drain_here;
  logic [3:0]  drained     [PATHS];
  logic [3:0]  head_demand [PATHS];          // of the head, or the word about to become it
  logic [3:0]  next_demand [PATHS];          // of the word after the head

  // Both demands are kept in registers, formed from the next state of the
  // prepared words.
  // Each path takes the steps from its own handshake copy and flags.
  always_ff @(posedge clk) begin
    logic [3:0] steps_need;
    logic       head_valid_next;
    logic       second_valid_next;
    logic [3:0] head_next;
    logic [3:0] second_next;
    logic [3:0] decode_next;
    for (int p = 0; p < PATHS; p++) begin
      steps_need        = steps(accept_path[p], fetch_valid, decode_valid, head_valid_level[p], second_valid_level[p]);
      head_valid_next   = !resync_path[p] && (steps_need[0] || head_valid_level[p] && !(accept_path[p] && !second_valid_level[p]));
      second_valid_next = !resync_path[p] && (steps_need[1] || second_valid_level[p] && !accept_path[p]);
      if (steps_need[0] || accept_path[p]) begin
        head_next = (head_valid_level[p] && second_valid_level[p]) ? second.demand[p] : decode.demand[p];
      end else begin
        head_next = head.demand[p];
      end
      second_next    = steps_need[1] ? decode.demand[p] : second.demand[p];
      decode_next    = steps_need[2] ? fetched.demand[p] : decode.demand[p];
      head_demand[p] <= head_valid_next ? head_next : decode_next;
      next_demand[p] <= second_valid_next ? second_next : decode_next;
    end
  end
  logic [PATHS-1:0][4:0] level_kept;
  logic [PATHS-1:0][4:0] level_taken;
  logic [PATHS-1:0][4:0] kept_level;         // without a drain
  logic [PATHS-1:0][4:0] kept_lower;         // with one
  logic [PATHS-1:0][4:0] taken_level;
  logic [PATHS-1:0][4:0] taken_lower;
  logic [5:0]  level_same  [PATHS];          // level_kept with the new head's demand
  logic [5:0]  level_next  [PATHS];          // level_taken with the next head's demand
  logic [PATHS-1:0] room_same;
  logic [PATHS-1:0] room_next;
  logic [PATHS-1:0] count_eight;             // count of eight or more
  logic [PATHS-1:0] eight_kept;
  logic [PATHS-1:0] eight_taken;

  // Room for each outcome, compared straight from register sums. A drain
  // of eight moves the limit from 16 to 24, and a drain of fewer than eight
  // always leaves room, since both demands are at most eight.
  logic [PATHS-1:0] same_full_room;
  logic [PATHS-1:0] same_drained_room;
  logic [PATHS-1:0] next_full_room;
  logic [PATHS-1:0] next_drained_room;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic       eight;
      logic [5:0] decode_sum;
      logic [6:0] next_sum;
      eight      = count_eight[p];
      decode_sum = {1'b0, count[p]} + {2'b00, decode.demand[p]};
      next_sum   = {1'b0, count_head[p]} + {3'b000, next_demand[p]};
      if (head_valid_level[p]) begin
        same_full_room[p]    = count_head[p] <= 6'd16;
        same_drained_room[p] = !eight || count_head[p] <= 6'd24;
      end else begin
        same_full_room[p]    = decode_sum <= 6'd16;
        same_drained_room[p] = !eight || decode_sum <= 6'd24;
      end
      next_full_room[p]    = next_sum <= 7'd16;
      next_drained_room[p] = !eight || next_sum <= 7'd24;
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic       eight;
      logic [4:0] kept_drained;
      logic [4:0] taken_drained;
      logic [5:0] same_full;
      logic [5:0] same_drained;
      logic [5:0] next_full;
      logic [5:0] next_drained;
      drain_here[p]  = selected[COLUMNS][p] && drain_ready[p % 4];
      drained[p]     = (count[p] > 5'd8) ? 4'd8 : count[p][3:0];

      // A drain leaves count - 8, or nothing below eight
      eight         = count_eight[p];
      kept_drained  = eight ? count[p] - 5'd8 : 5'd0;
      taken_drained = eight ? 5'(count_head[p] - 6'd8) : {1'b0, head.demand[p]};
      if (head_valid_level[p]) begin
        same_full    = count_head[p];
        same_drained = {1'b0, taken_drained};
      end else begin
        same_full    = {1'b0, count[p]} + {2'b00, decode.demand[p]};
        same_drained = {1'b0, kept_drained} + {2'b00, decode.demand[p]};
      end

      next_full     = count_head[p] + {2'b00, next_demand[p]};
      next_drained  = {1'b0, taken_drained} + {2'b00, next_demand[p]};

      kept_level[p]    = count[p];
      kept_lower[p]    = kept_drained;
      taken_level[p]   = count_head[p][4:0];
      taken_lower[p]   = taken_drained;
      level_kept[p]    = drain_here[p] ? kept_drained : count[p];
      level_taken[p]   = drain_here[p] ? taken_drained : count_head[p][4:0];
      level_same[p]    = drain_here[p] ? same_drained : same_full;
      level_next[p]    = drain_here[p] ? next_drained : next_full;
      room_same[p]     = drain_here[p] ? same_drained_room[p] : same_full_room[p];
      room_next[p]     = drain_here[p] ? next_drained_room[p] : next_full_room[p];

      // The same outcomes for the flag, which a drain of eight keeps only
      // from sixteen
      eight_kept[p]    = drain_here[p] ? count[p][4] : count_eight[p];
      if (drain_here[p]) begin
        eight_taken[p] = count_eight[p] ? count_head[p][4] : head.demand[p][3];
      end else begin
        eight_taken[p] = count_head[p][4] || count_head[p][3];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst_half_n[p] || flush_path[p]) begin
        count_eight[p] <= 1'b0;
      end else begin
        count_eight[p] <= accept_path[p] ? eight_taken[p] : eight_kept[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst_half_n[p]) begin
        write_place[p] <= '0;
        read_place[p]  <= '0;
        count[p]       <= '0;
        count_head[p]  <= '0;
        path_cal[p]    <= 1'b0;
      end else begin
        if (accept_place[p]) begin
          write_place[p] <= head.end_place[p];
        end
        if (flush_path[p]) begin
          read_place[p] <= accept_place[p] ? head.end_place[p] : write_place[p];
        end else if (drain_here[p]) begin
          read_place[p] <= read_place[p] + drained[p];
        end
        if (flush_path[p]) begin
          count[p]      <= '0;
          count_head[p] <= {2'b00, accept_path[p] ? next_demand[p] : head_demand[p]};
        end else begin
          count[p]      <= accept_path[p] ? level_taken[p] : level_kept[p];
          count_head[p] <= accept_path[p] ? level_next[p] : level_same[p];
        end
        if (accept_place[p] && head.demand[p] != 4'd0) begin
          path_cal[p] <= word_cal;
        end
      end
    end
  end

  // READ ROWS
  // The row that each column reads from is registered beside the read place,
  // for both outcomes of this cycle's drain, so that the drain stage takes
  // its selects from registers. After a flush the rows follow one cycle
  // later, while no path is selected yet.
  function automatic logic [COLUMNS-1:0] read_rows(input logic [3:0] place);
    logic [COLUMNS-1:0] rows;
    for (int j = 0; j < COLUMNS; j++) begin
      rows[j] = (3'(j) >= place[2:0]) ? place[3] : !place[3];
    end
    return rows;
  endfunction

  logic [COLUMNS-1:0] read_row [PATHS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      read_row[p] <= drain_here[p] ? read_rows(read_place[p] + drained[p]) : read_rows(read_place[p]);
    end
  end

  // READINESS
  // A word is taken only when every path has room for its blocks. The flag
  // is prepared for the word expected in the next cycle, which is the head
  // or the word after it.
  assign fit_same = (head_valid_level[0] || decode_valid) && &room_same;
  assign fit_next = (second_valid_level[0] || decode_valid) && &room_next;

  // DRAIN CHOICE
  // The fullest path after this cycle's append and drain is drained next,
  // the lowest path number winning a tie, and none when every buffer is
  // empty. Both outcomes of the append are ranked, and the word handshake
  // picks one at the end.
  // At most one path drains, so each pair is compared with neither, the
  // first or the second drained, and the drain picks the comparison.
  function automatic logic [PATHS-1:0] fullest(input logic [PATHS-1:0][4:0] level,
                                               input logic [PATHS-1:0][4:0] lower,
                                               input logic [PATHS-1:0]      draining);
    logic [PATHS-1:0] result;
    result = '1;
    for (int p = 0; p < PATHS; p++) begin
      for (int q = p + 1; q < PATHS; q++) begin
        logic ahead;
        if (draining[p]) begin
          ahead = lower[p] >= level[q];
        end else if (draining[q]) begin
          ahead = level[p] >= lower[q];
        end else begin
          ahead = level[p] >= level[q];
        end
        if (ahead) begin
          result[q] = 1'b0;
        end else begin
          result[p] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  logic [PATHS-1:0] fullest_kept;
  logic [PATHS-1:0] fullest_taken;

  assign fullest_kept  = fullest(kept_level, kept_lower, drain_here) & {PATHS{level_kept != '0}};
  assign fullest_taken = fullest(taken_level, taken_lower, drain_here) & {PATHS{level_taken != '0}};

  // One copy of the choice per column, so that each drives one column's
  // selects, and one for the counts.
  for (genvar j = 0; j <= COLUMNS; j++) begin : g_choice
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_input_n) begin
        selected[j] <= '0;
      end else begin
        selected[j] <= flush_drain ? '0 : accept_drain ? fullest_taken : fullest_kept;
      end
    end
  end

  // DRAIN STAGE
  // Row select per column and the path select, both registered, into a
  // register. The rotation to the oldest place is left to the filter.
  logic [7:0][65:0] columns_now;
  logic [7:0][3:0]  class_now;
  logic [3:0]       first_now;
  logic [4:0]       count_now;
  logic [4:0]       path_now;
  logic             cal_now;

  always_comb begin
    columns_now = '0;
    class_now   = '0;
    first_now   = '0;
    count_now   = '0;
    path_now    = '0;
    cal_now     = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (selected[0][p]) begin
        first_now = first_now | read_place[p];
        count_now = count_now | count[p];
        path_now  = path_now | 5'(p);
        cal_now   = cal_now | path_cal[p];
      end
      for (int j = 0; j < COLUMNS; j++) begin
        if (selected[j][p]) begin
          columns_now[j] = columns_now[j] | buffer[p][read_row[p][j]][j];
          class_now[j]   = class_now[j] | buffer_class[p][read_row[p][j]][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_input_n) begin
      drain_valid <= 1'b0;
    end else if (flush_drain) begin
      drain_valid <= 1'b0;
    end else if (drain_ready[0]) begin
      drain_valid <= count_now != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_ready[1]) begin
      drain_path  <= path_now;
      drain_count <= (count_now > 5'd8) ? 4'd8 : count_now[3:0];
      drain_cal   <= cal_now;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_ready[2]) begin
      drain_columns <= columns_now;
      drain_class   <= class_now;
    end
  end

  // One copy of the shift per output block
  for (genvar k = 0; k < 8; k++) begin : g_shift
    (* keep *)
    always_ff @(posedge clk) begin
      if (drain_ready[3]) begin
        for (int r = 0; r < 8; r++) begin
          drain_shift[8*k + r] <= first_now[2:0] == 3'(r);
        end
      end
    end
  end

endmodule
