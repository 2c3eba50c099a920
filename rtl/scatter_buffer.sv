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
  input  logic [575:0]     read_places,      // place 0 oldest

  // Places arriving from the next cycle on are dropped up to the next start
  input  logic [PATHS-1:0] drop_set,

  // Word to build in the next cycle, position i in field i, and the same
  // fields a cycle earlier
  input  logic [47:0]      build_entry,      // {enable, path}
  input  logic [23:0]      build_kind,
  input  logic [31:0]      build_place,      // buffer place of a block
  input  logic [47:0]      early_entry,
  input  logic [23:0]      early_kind,
  input  logic [31:0]      early_place,
  input  logic [65:0]      oam_block,
  output logic [527:0]     word,             // registered, two cycles after the build

  // Places that hold a start or wait for their read, 16 per path
  output logic [PATHS*16-1:0] start_marks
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

  // INPUT REGISTER
  // The queue's read data is registered here before it is spread over the
  // store, so that the trip from the queue does not share a cycle with the
  // column select and the store's fanout.
  logic [65:0] arrive_places [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      arrive_places[k] <= read_places[72*k +: 66];
    end
  end

  // ARRIVAL CONTROL
  // The write of a read is prepared while the queue reads it: the path's
  // write place is taken at the issue, and the enables and column selects
  // are registered in the cycle before the places arrive.
  logic [3:0]  write_place [PATHS];
  logic        issue_q   [3];
  logic [4:0]  path_q    [3];
  logic [3:0]  base_q    [3];
  logic [3:0]  count_q   [3];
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
      for (int s = 0; s < 3; s++) begin
        issue_q[s] <= 1'b0;
      end
      for (int p = 0; p < PATHS; p++) begin
        write_place[p] <= '0;
      end
    end else begin
      issue_q[0] <= issue_valid;
      issue_q[1] <= issue_q[0];
      issue_q[2] <= issue_q[1];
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
    for (int s = 1; s < 3; s++) begin
      path_q[s]  <= path_q[s-1];
      base_q[s]  <= base_q[s-1];
      count_q[s] <= count_q[s-1];
    end
  end

  logic [PATHS-1:0] arrive_hot;          // path of the places arriving
  logic [15:0]      place_written;       // buffer places written, any path
  logic [7:0]       column_take [8];     // column j takes arriving place k
  logic [7:0]       column_started;      // column j takes a place at or after a start
  logic             arrive_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_hot <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        arrive_hot[p] <= issue_q[2] && path_q[2] == 5'(p);
      end
    end
  end

  // The start tags are looked at while the places are still in the queue's
  // output register, so that the store write only chooses between the
  // block and the idle block. Each place sees the places up to it at once.
  logic [7:0] read_starts;
  logic [7:0] read_started;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_starts[k] = read_places[72*k+66] && 4'(k) < count_q[2];
    end
    for (int k = 0; k < 8; k++) begin
      read_started[k] = (read_starts & (8'hFF >> (7 - k))) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    arrive_start <= read_starts != 8'd0;
    for (int j = 0; j < 8; j++) begin
      logic started;
      started = 1'b0;
      for (int k = 0; k < 8; k++) begin
        started = started | (3'(j) - base_q[2][2:0] == 3'(k) && read_started[k]);
      end
      column_started[j] <= started;
    end
    for (int q = 0; q < 16; q++) begin
      logic [3:0] offset;
      offset           = 4'(q) - base_q[2];
      place_written[q] <= offset < count_q[2];
    end
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        column_take[j][k] <= 3'(j) - base_q[2][2:0] == 3'(k) && 4'(k) < count_q[2];
      end
    end
  end

  // ARRIVAL
  // Before the first start of a read that arrives while its path drops,
  // every place is replaced by the idle block.
  logic [PATHS-1:0] dropping;
  logic [7:0]       arrive_dropping;     // one copy per column
  logic [65:0]      column_block [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [65:0] block;
      block = '0;
      for (int k = 0; k < 8; k++) begin
        block = block | ({66{column_take[j][k]}} & arrive_places[k][65:0]);
      end
      column_block[j] = (!arrive_dropping[j] || column_started[j]) ? block : IDLE_BLOCK;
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

  logic arrive_dropping_next;

  always_comb begin
    arrive_dropping_next = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (issue_q[2] && path_q[2] == 5'(p)) begin
        arrive_dropping_next = dropping_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      dropping <= dropping_next;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_drop
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_dropping[j] <= 1'b0;
      end else begin
        arrive_dropping[j] <= arrive_dropping_next;
      end
    end
  end

  // START MARKS
  // A place is marked from the issue of its read until the read arrives,
  // and from then on only if it holds a start. A place can be issued again
  // before its older read arrives, so an arrival leaves the mark of a place
  // that a younger read of the same path, still on its way or issued in
  // this cycle, has taken.
  logic [15:0] issue_mark;
  logic [15:0] arrive_mark;
  logic [15:0] arrive_start_mark;
  logic [15:0] reissued;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic [3:0] issue_offset;
      logic [3:0] arrive_offset;
      logic [3:0] offset_1;
      logic [3:0] offset_0;
      issue_offset         = 4'(q) - issue_base;
      arrive_offset        = 4'(q) - base_q[2];
      offset_1             = 4'(q) - base_q[1];
      offset_0             = 4'(q) - base_q[0];
      issue_mark[q]        = issue_valid && issue_offset < issue_count;
      arrive_mark[q]       = issue_q[2] && arrive_offset < count_q[2];
      arrive_start_mark[q] = read_starts[arrive_offset[2:0]];
      reissued[q]          = (issue_q[1] && path_q[1] == path_q[2] && offset_1 < count_q[1]) ||
                             (issue_q[0] && path_q[0] == path_q[2] && offset_0 < count_q[0]);
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_mark
    for (genvar q = 0; q < 16; q++) begin : g_place
      always_ff @(posedge clk) begin
        if (issue_mark[q] && issue_path == 5'(p)) begin
          start_marks[16*p+q] <= 1'b1;
        end else if (arrive_mark[q] && !reissued[q] && path_q[2] == 5'(p)) begin
          start_marks[16*p+q] <= arrive_start_mark[q];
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
  logic [7:0] row_next [PATHS];
  logic [7:0] row_low [PATHS];          // copies of row_next for bits 32:0 and 65:33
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
          upper[p][j] = upper[p][j] || (early_kind[3*i +: 3] == KIND_BLOCK && early_entry[6*i+5] &&
                                        early_entry[6*i +: 5] == 5'(p) &&
                                        early_place[4*i +: 4] == 4'(8 + j));
        end
      end
    end
  end

  // The row choice is decoded from the word's fields a cycle earlier and
  // registered, so that its copies load from a register alone.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      row_next[p] <= upper[p];
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      logic low_copy;
      logic high_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        low_copy <= row_next[p][j];
      end

      (* keep *)
      always_ff @(posedge clk) begin
        high_copy <= row_next[p][j];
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

  // The select is cut in two registered steps: each pair of columns forms
  // its part of every position beside the buffer, and the parts and the
  // inserted blocks are then joined into the word register, from which the
  // word travels to the lane slices of the packer.
  logic [65:0] part [4][8];             // column pair, position

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        logic [65:0] block;
        if (c == 0) begin
          block = ({66{insert_idle[i]}} & IDLE_BLOCK) | ({66{insert_error[i]}} & ERROR_BLOCK) |
                  ({66{insert_term[i]}} & TERM0_BLOCK) | ({66{insert_oam[i]}} & oam_held);
        end else begin
          block = '0;
        end
        for (int p = 0; p < PATHS; p++) begin
          for (int j = 2 * c; j < 2 * c + 2; j++) begin
            block = block | ({66{pick[i][p][j]}} & head[p][j]);
          end
        end
        part[c][i] <= block;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      word[66*i +: 66] <= part[0][i] | part[1][i] | part[2][i] | part[3][i];
    end
  end

endmodule
