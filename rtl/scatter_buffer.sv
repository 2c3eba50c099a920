// Scatter buffers of sixteen blocks per path and the expand select that builds a transmit word.
module scatter_buffer
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // Read issued to the transmit queue, whose places arrive three cycles later
  input  logic             issue_valid,
  input  logic [4:0]       issue_path,
  input  logic [3:0]       issue_count,
  input  logic [575:0]     arrive_places,    // place 0 oldest

  // Places arriving from the next cycle on are dropped up to the next start
  input  logic [PATHS-1:0] drop_set,

  // Word to build in the next cycle, position i in field i
  input  logic [47:0]      build_entry,      // {enable, path}
  input  logic [23:0]      build_kind,
  input  logic [31:0]      build_place,      // buffer place of a block
  input  logic [65:0]      oam_block,
  output logic [527:0]     word
);

  localparam logic [2:0] KIND_IDLE  = 3'd0;
  localparam logic [2:0] KIND_BLOCK = 3'd1;
  localparam logic [2:0] KIND_ERROR = 3'd2;
  localparam logic [2:0] KIND_TERM  = 3'd3;
  localparam logic [2:0] KIND_OAM   = 3'd4;

  // STORAGE
  // Place n of a path holds the block read with sequence n mod 16: column
  // n mod 8, row (n / 8) mod 2. A dropped block is stored as an idle.
  logic [65:0] store [PATHS][16];

  // ARRIVAL CONTROL
  // The write of a read is prepared while the queue reads it: the path's
  // write place is taken at the issue, and the enables and column selects
  // are registered in the cycle before the places arrive.
  logic [3:0]  write_place [PATHS];
  logic        issue_q   [2];
  logic [4:0]  path_q    [2];
  logic [3:0]  base_q    [2];
  logic [3:0]  count_q   [2];
  logic [3:0]  issue_base;

  always_comb begin
    issue_base = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (issue_path == 5'(p)) begin
        issue_base = write_place[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q[0] <= 1'b0;
      issue_q[1] <= 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        write_place[p] <= '0;
      end
    end else begin
      issue_q[0] <= issue_valid;
      issue_q[1] <= issue_q[0];
      for (int p = 0; p < PATHS; p++) begin
        if (issue_valid && issue_path == 5'(p)) begin
          write_place[p] <= write_place[p] + issue_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    path_q[0]  <= issue_path;
    base_q[0]  <= issue_base;
    count_q[0] <= issue_count;
    path_q[1]  <= path_q[0];
    base_q[1]  <= base_q[0];
    count_q[1] <= count_q[0];
  end

  logic [PATHS-1:0] arrive_hot;          // path of the places arriving
  logic [7:0]       arrive_mask;         // places that carry a block
  logic [15:0]      place_written;       // buffer places written, any path
  logic [7:0]       column_take [8];     // column j takes arriving place k

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_hot <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        arrive_hot[p] <= issue_q[1] && path_q[1] == 5'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      arrive_mask[k] <= 4'(k) < count_q[1];
    end
    for (int q = 0; q < 16; q++) begin
      logic [3:0] offset;
      offset           = 4'(q) - base_q[1];
      place_written[q] <= offset < count_q[1];
    end
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        column_take[j][k] <= 3'(j) - base_q[1][2:0] == 3'(k) && 4'(k) < count_q[1];
      end
    end
  end

  // ARRIVAL
  // Before the first start of a read that arrives while its path drops,
  // every place is replaced by the idle block.
  logic [PATHS-1:0] dropping;
  logic             arrive_dropping;
  logic             arrive_start;
  logic [7:0]       arrive_starts;
  logic [7:0]       place_kept;
  logic [65:0]      column_block [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      arrive_starts[k] = arrive_mask[k] && arrive_places[72*k+66];
    end
    // each place looks at the places up to it at once, not through a chain
    for (int k = 0; k < 8; k++) begin
      logic [7:0] upto;
      upto          = 8'hFF >> (7 - k);
      place_kept[k] = !arrive_dropping || (arrive_starts & upto) != 8'd0;
    end
    arrive_start = arrive_starts != 8'd0;
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [65:0] block;
      logic        kept;
      block = '0;
      kept  = 1'b0;
      for (int k = 0; k < 8; k++) begin
        block = block | ({66{column_take[j][k]}} & arrive_places[72*k +: 66]);
        kept  = kept | (column_take[j][k] && place_kept[k]);
      end
      column_block[j] = kept ? block : IDLE_BLOCK;
    end
  end

  // The drop state of the next arriving path is registered from the next
  // state of every path, so it is exact and needs no lookup at arrival.
  logic [PATHS-1:0] dropping_next;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      if (drop_set[p]) begin
        dropping_next[p] = 1'b1;
      end else if (arrive_hot[p] && arrive_start) begin
        dropping_next[p] = 1'b0;
      end else begin
        dropping_next[p] = dropping[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping        <= '0;
      arrive_dropping <= 1'b0;
    end else begin
      dropping        <= dropping_next;
      arrive_dropping <= 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        if (issue_q[1] && path_q[1] == 5'(p)) begin
          arrive_dropping <= dropping_next[p];
        end
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    for (genvar q = 0; q < 16; q++) begin : g_place
      always_ff @(posedge clk) begin
        if (arrive_hot[p] && place_written[q]) begin
          store[p][q] <= column_block[q%8];
        end
      end
    end
  end

  // EXPAND SELECT
  // The selects are decoded one cycle ahead into registers, each of which
  // drives one block of 66 bits. Every position then takes one column of
  // its path's buffer, an AND-OR over paths and columns. A path uses a
  // column at most once in a word, so the row is chosen per path and
  // column.
  logic [7:0] pick [8][PATHS];          // position, path: column one-hot
  logic [7:0] upper [PATHS];            // the column's block is in row 1
  logic [7:0] row_low [PATHS];          // copies of upper for bits 32:0 and 65:33
  logic [7:0] row_high [PATHS];
  logic [7:0] insert_idle;
  logic [7:0] insert_error;
  logic [7:0] insert_term;
  logic [7:0] insert_oam;
  logic [65:0] oam_held;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      upper[p] = '0;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          upper[p][j] = upper[p][j] || (build_kind[3*i +: 3] == KIND_BLOCK && build_entry[6*i+5] &&
                                        build_entry[6*i +: 5] == 5'(p) &&
                                        build_place[4*i +: 4] == 4'(8 + j));
        end
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      logic low_copy;
      logic high_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        low_copy <= upper[p][j];
      end

      (* keep *)
      always_ff @(posedge clk) begin
        high_copy <= upper[p][j];
      end

      assign row_low[p][j]  = low_copy;
      assign row_high[p][j] = high_copy;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          pick[i][p][j] <= build_kind[3*i +: 3] == KIND_BLOCK && build_entry[6*i+5] &&
                           build_entry[6*i +: 5] == 5'(p) && build_place[4*i +: 3] == 3'(j);
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      insert_idle[i]  <= build_kind[3*i +: 3] == KIND_IDLE;
      insert_error[i] <= build_kind[3*i +: 3] == KIND_ERROR;
      insert_term[i]  <= build_kind[3*i +: 3] == KIND_TERM;
      insert_oam[i]   <= build_kind[3*i +: 3] == KIND_OAM;
    end
    oam_held <= oam_block;
  end

  logic [65:0] head [PATHS][8];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int j = 0; j < 8; j++) begin
        head[p][j][32:0]  = row_low[p][j] ? store[p][j+8][32:0] : store[p][j][32:0];
        head[p][j][65:33] = row_high[p][j] ? store[p][j+8][65:33] : store[p][j][65:33];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [65:0] block;
      block = ({66{insert_idle[i]}} & IDLE_BLOCK) | ({66{insert_error[i]}} & ERROR_BLOCK) |
              ({66{insert_term[i]}} & TERM0_BLOCK) | ({66{insert_oam[i]}} & oam_held);
      for (int p = 0; p < PATHS; p++) begin
        for (int j = 0; j < 8; j++) begin
          block = block | ({66{pick[i][p][j]}} & head[p][j]);
        end
      end
      word[66*i +: 66] = block;
    end
  end

endmodule
