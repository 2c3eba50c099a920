// Scatter buffers of sixteen blocks per path and the expand select that builds a transmit word.
module scatter_buffer
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // Refill data from the path queue, place 0 oldest
  input  logic         arrive_valid,
  input  logic [4:0]   arrive_path,
  input  logic [3:0]   arrive_count,
  input  logic [575:0] arrive_places,

  // Blocks of reads issued from now on are dropped up to the next start
  input  logic [PATHS-1:0] drop_set,

  // Word to build, position i in field i
  input  logic [47:0]  read_entry,       // {enable, path}
  input  logic [23:0]  read_kind,
  input  logic [31:0]  read_place,       // buffer place of a block
  input  logic [65:0]  oam_block,
  output logic [527:0] word
);

  localparam logic [2:0] KIND_IDLE  = 3'd0;
  localparam logic [2:0] KIND_BLOCK = 3'd1;
  localparam logic [2:0] KIND_ERROR = 3'd2;
  localparam logic [2:0] KIND_TERM  = 3'd3;
  localparam logic [2:0] KIND_OAM   = 3'd4;

  // STORAGE
  // Place n of a path holds the blocks read with sequence n mod 16: column
  // n mod 8, row (n / 8) mod 2.
  logic [65:0]      store [PATHS][16];
  logic [15:0]      dropped [PATHS];
  logic [3:0]       write_place [PATHS];
  logic [PATHS-1:0] dropping;

  // REFILL
  logic [3:0]  arrive_base;
  logic        arrive_dropping;
  logic [71:0] rotated [8];
  logic [7:0]  column_written;
  logic [7:0]  column_row;
  logic [7:0]  column_dropped;
  logic [3:0]  first_start;

  always_comb begin
    arrive_base     = '0;
    arrive_dropping = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (arrive_path == 5'(p)) begin
        arrive_base     = write_place[p];
        arrive_dropping = dropping[p];
      end
    end
  end

  always_comb begin
    first_start = arrive_count;
    for (int k = 7; k >= 0; k--) begin
      if (4'(k) < arrive_count && arrive_places[72*k+66]) begin
        first_start = 4'(k);
      end
    end
    for (int j = 0; j < 8; j++) begin
      logic [2:0] offset;
      offset            = 3'(j) - arrive_base[2:0];
      rotated[j]        = arrive_places[72*offset +: 72];
      column_written[j] = 4'(offset) < arrive_count;
      column_row[j]     = arrive_base[3] ^ (3'(j) < arrive_base[2:0]);
      column_dropped[j] = arrive_dropping && 4'(offset) < first_start;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic here;

    assign here = arrive_valid && arrive_path == 5'(p);

    for (genvar q = 0; q < 16; q++) begin : g_place
      always_ff @(posedge clk) begin
        if (here && column_written[q%8] && column_row[q%8] == 1'(q/8)) begin
          store[p][q]   <= rotated[q%8][65:0];
          dropped[p][q] <= column_dropped[q%8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_place[p] <= '0;
        dropping[p]    <= 1'b0;
      end else begin
        if (here) begin
          write_place[p] <= write_place[p] + arrive_count;
        end
        if (drop_set[p]) begin
          dropping[p] <= 1'b1;
        end else if (here && first_start != arrive_count) begin
          dropping[p] <= 1'b0;
        end
      end
    end
  end

  // EXPAND SELECT
  // Every position takes one column of its path's buffer, so each position
  // is an AND-OR over paths and columns. A path uses a column at most once
  // in a word, so the row is chosen per path and column.
  logic [7:0]  pick [8][PATHS];      // position, path: column one-hot
  logic [7:0]  row_pick [PATHS];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PATHS; p++) begin
        for (int j = 0; j < 8; j++) begin
          pick[i][p][j] = read_kind[3*i +: 3] == KIND_BLOCK && read_entry[6*i+5] &&
                          read_entry[6*i +: 5] == 5'(p) && read_place[4*i +: 3] == 3'(j);
        end
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      row_pick[p] = '0;
      for (int i = 0; i < 8; i++) begin
        row_pick[p] = row_pick[p] | (pick[i][p] & {8{read_place[4*i+3]}});
      end
    end
  end

  logic [65:0] head [PATHS][8];
  logic [7:0]  head_dropped [PATHS];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int j = 0; j < 8; j++) begin
        head[p][j]         = row_pick[p][j] ? store[p][j+8] : store[p][j];
        head_dropped[p][j] = row_pick[p][j] ? dropped[p][j+8] : dropped[p][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [65:0] block;
      logic        idle;
      logic [2:0]  kind;
      kind  = read_kind[3*i +: 3];
      block = '0;
      idle  = kind == KIND_IDLE;
      for (int p = 0; p < PATHS; p++) begin
        for (int j = 0; j < 8; j++) begin
          block = block | ({66{pick[i][p][j] && !head_dropped[p][j]}} & head[p][j]);
          idle  = idle | (pick[i][p][j] && head_dropped[p][j]);
        end
      end
      if (idle) begin
        block = block | IDLE_BLOCK;
      end
      if (kind == KIND_ERROR) begin
        block = block | ERROR_BLOCK;
      end
      if (kind == KIND_TERM) begin
        block = block | TERM0_BLOCK;
      end
      if (kind == KIND_OAM) begin
        block = block | oam_block;
      end
      word[66*i +: 66] = block;
    end
  end

endmodule
