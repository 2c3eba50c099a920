// Calendar lookup and per-path gather buffers of sixteen blocks.
module gather
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [527:0] word_blocks,
  input  logic [3:0]   word_index,
  input  logic         word_cal,
  input  logic         flush,

  input  logic [479:0] cal_a,
  input  logic [479:0] cal_b,

  input  logic         drain_ready,
  output logic         drain_valid,
  output logic [4:0]   drain_path,
  output logic [3:0]   drain_count,
  output logic         drain_cal,
  output logic [527:0] drain_blocks    // oldest block first
);

  // WORD DECODE
  // The decode of the next two words is prepared from the calendar ahead of
  // time, so that word_ready and the append selects start from registers.
  typedef struct packed {
    logic [7:0]       valid;
    logic [7:0][4:0]  path;
    logic [7:0][2:0]  rank;      // earlier blocks of the same path
    logic [PATHS-1:0][3:0] demand;
  } decode_t;

  function automatic decode_t decode_word(input logic [479:0] cal, input logic [3:0] index);
    decode_t result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      logic [5:0] entry;
      entry = '0;
      for (int c = 0; c < WORDS_PER_ROUND; c++) begin
        if (index == 4'(c)) begin
          entry = cal[6*(8*c+i) +: 6];
        end
      end
      result.valid[i] = entry[5] && 32'(entry[4:0]) < PATHS;
      result.path[i]  = entry[4:0];
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < i; j++) begin
        if (result.valid[j] && result.path[j] == result.path[i]) begin
          result.rank[i] = result.rank[i] + 3'd1;
        end
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      for (int i = 0; i < 8; i++) begin
        if (result.valid[i] && result.path[i] == 5'(p)) begin
          result.demand[p] = result.demand[p] + 4'd1;
        end
      end
    end
    return result;
  endfunction

  logic [3:0] fill_index;    // index of the next decode to prepare
  logic [3:0] expect_index;  // index of the word to take next
  logic       expect_cal;
  decode_t    fill_decode;
  decode_t    head;          // decode of the expected word
  decode_t    second;        // decode of the word after it
  logic [1:0] prepared;

  assign fill_decode = decode_word(expect_cal ? cal_b : cal_a, fill_index);

  // WORD HANDSHAKE
  logic ready_q;
  logic match;
  logic accept;
  logic resync;

  assign match      = word_index == expect_index && word_cal == expect_cal;
  assign word_ready = ready_q && match;
  assign accept     = word_valid && word_ready;
  assign resync     = word_valid && !match;

  logic pop;
  logic push;

  assign pop  = accept;
  assign push = !resync && (prepared != 2'd2 || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared     <= 2'd0;
      fill_index   <= 4'd0;
      expect_index <= 4'd0;
      expect_cal   <= 1'b0;
    end else if (resync) begin
      prepared     <= 2'd0;
      fill_index   <= word_index;
      expect_index <= word_index;
      expect_cal   <= word_cal;
    end else begin
      prepared <= prepared + {1'b0, push} - {1'b0, pop};
      if (push) begin
        fill_index <= (fill_index == 4'd9) ? 4'd0 : fill_index + 4'd1;
      end
      if (pop) begin
        expect_index <= (expect_index == 4'd9) ? 4'd0 : expect_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= (prepared == 2'd2) ? second : fill_decode;
    end else if (push && prepared == 2'd0) begin
      head <= fill_decode;
    end
    if (push && (prepared == 2'd1 && !pop || prepared == 2'd2)) begin
      second <= fill_decode;
    end
  end

  // BUFFERS
  // Place p of a path is column p mod 8, row p / 8.
  logic [65:0] buffer [PATHS][2][8];
  logic [3:0]  write_place [PATHS];
  logic [3:0]  read_place  [PATHS];
  logic [4:0]  count [PATHS];
  logic        path_cal [PATHS];
  logic [PATHS-1:0] selected;      // path drained in this cycle, one-hot

  // Drain amount and count after the drain
  logic [PATHS-1:0] drain_here;
  logic [3:0]  drained [PATHS];
  logic [4:0]  remaining [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      drain_here[p] = selected[p] && drain_ready && count[p] != 5'd0;
      drained[p]    = (count[p] > 5'd8) ? 4'd8 : count[p][3:0];
      remaining[p]  = drain_here[p] ? count[p] - {1'b0, drained[p]} : count[p];
    end
  end

  // Destination place of every block of the expected word
  logic [3:0] destination [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] start;
      start = '0;
      for (int p = 0; p < PATHS; p++) begin
        if (head.path[i] == 5'(p)) begin
          start = start | write_place[p];
        end
      end
      destination[i] = start + {1'b0, head.rank[i]};
    end
  end

  // Append in order at the write place, one rotation per path
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic [7:0]       mine;
    logic [15:0]      place_write;
    logic [7:0][7:0]  column_take;   // [column][block]
    logic [7:0][65:0] column_data;

    always_comb begin
      place_write = '0;
      column_take = '0;
      for (int i = 0; i < 8; i++) begin
        mine[i] = accept && head.valid[i] && head.path[i] == 5'(p);
        if (mine[i]) begin
          place_write[destination[i]]        = 1'b1;
          column_take[destination[i][2:0]][i] = 1'b1;
        end
      end
      for (int j = 0; j < 8; j++) begin
        column_data[j] = '0;
        for (int i = 0; i < 8; i++) begin
          column_data[j] = column_data[j] | ({66{column_take[j][i]}} & word_blocks[66*i +: 66]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < 2; r++) begin
        for (int j = 0; j < 8; j++) begin
          if (place_write[8*r+j]) begin
            buffer[p][r][j] <= column_data[j];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_place[p] <= '0;
        read_place[p]  <= '0;
        count[p]       <= '0;
        path_cal[p]    <= 1'b0;
      end else begin
        if (accept) begin
          write_place[p] <= write_place[p] + head.demand[p];
        end
        if (flush) begin
          read_place[p] <= write_place[p] + (accept ? head.demand[p] : 4'd0);
        end else if (drain_here[p]) begin
          read_place[p] <= read_place[p] + drained[p];
        end
        if (flush) begin
          count[p] <= '0;
        end else begin
          count[p] <= remaining[p] + (accept ? {1'b0, head.demand[p]} : 5'd0);
        end
        if (accept && head.demand[p] != 4'd0) begin
          path_cal[p] <= word_cal;
        end
      end
    end
  end

  // READINESS
  // A word is taken only when every path has room for its blocks. The
  // flag is prepared for the word expected in the next cycle.
  logic fit_same;
  logic fit_next;

  always_comb begin
    fit_same = prepared != 2'd0;
    fit_next = prepared == 2'd2;
    for (int p = 0; p < PATHS; p++) begin
      logic [5:0] with_head;
      with_head = {1'b0, remaining[p]} + {2'b00, head.demand[p]};
      if (with_head > 6'd16) begin
        fit_same = 1'b0;
      end
      if (with_head + {2'b00, second.demand[p]} > 6'd16) begin
        fit_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (resync) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= fit_next;
    end else begin
      ready_q <= fit_same;
    end
  end

  // DRAIN CHOICE
  // The fullest path after this cycle's append and drain is drained next,
  // the lowest path number winning a tie.
  logic [4:0] next_count [PATHS];
  logic [PATHS-1:0] fullest;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      next_count[p] = remaining[p] + (accept ? {1'b0, head.demand[p]} : 5'd0);
    end
    fullest = '1;
    for (int p = 0; p < PATHS; p++) begin
      for (int q = p + 1; q < PATHS; q++) begin
        if (next_count[p] >= next_count[q]) begin
          fullest[q] = 1'b0;
        end else begin
          fullest[p] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= fullest;
    end
  end

  // DRAIN READ
  // Row select per column, path select, then rotate the oldest block to 0.
  logic [7:0][65:0] drain_columns;
  logic [3:0] selected_read;
  logic [4:0] selected_count;

  always_comb begin
    drain_columns  = '0;
    selected_read  = '0;
    selected_count = '0;
    drain_path     = '0;
    drain_cal      = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (selected[p]) begin
        selected_read  = selected_read | read_place[p];
        selected_count = selected_count | count[p];
        drain_path     = drain_path | 5'(p);
        drain_cal      = drain_cal | path_cal[p];
      end
      for (int j = 0; j < 8; j++) begin
        logic row;
        row = (3'(j) >= read_place[p][2:0]) ? read_place[p][3] : !read_place[p][3];
        if (selected[p]) begin
          drain_columns[j] = drain_columns[j] | buffer[p][row][j];
        end
      end
    end
    drain_blocks = '0;
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (selected_read[2:0] == 3'(r)) begin
          drain_blocks[66*k +: 66] = drain_blocks[66*k +: 66] | drain_columns[(k + r) % 8];
        end
      end
    end
  end

  assign drain_valid = selected_count != 5'd0;
  assign drain_count = (selected_count > 5'd8) ? 4'd8 : selected_count[3:0];

endmodule
