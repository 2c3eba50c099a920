// Per-path block queue in two banks of register files, even rows in bank 0.
module path_queue
  import bursa_pkg::*;
#(
  parameter int PATHS     = 16,
  parameter int GIVE_BACK = 1,   // cycles from rd_data_valid to the give-back
  parameter int HOLD_READ = 1    // 1: places read stay taken until the give-back window ends
) (
  input  logic                clk,
  input  logic                rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PATHS*7-1:0]  region_base,   // bit 0 of each field ignored, regions are even
  input  logic [PATHS*8-1:0]  region_rows,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                wr_valid,
  input  logic [4:0]          wr_path,
  input  logic [3:0]          wr_count,
  input  logic [575:0]        wr_blocks,
  input  logic                wr_cal,
  output logic                wr_overflow,
  output logic [4:0]          wr_overflow_path,
  output logic                wr_dropped,         // any write of an enabled path dropped
  output logic [4:0]          wr_dropped_path,

  input  logic                rd_valid,
  input  logic [4:0]          rd_path,
  input  logic [3:0]          rd_count,
  output logic                rd_data_valid,
  output logic [4:0]          rd_data_path,
  output logic [3:0]          rd_data_count,
  output logic [575:0]        rd_data_blocks,
  output logic                rd_data_squashed,   // given back before it was shown

  input  logic                ret_valid,
  input  logic [4:0]          ret_path,
  input  logic [3:0]          ret_count,

  output logic [PATHS*11-1:0] held,
  output logic [PATHS*11-1:0] terms_written,
  output logic [PATHS-1:0]    last_cal,
  output logic [PATHS-1:0]    enabled,
  output logic [PATHS-1:0]    flushing,       // region change in progress, writes of the path dropped
  output logic                region_fault    // pulse: a region of 6 rows or more ends past row 127
);

  localparam int RD_LATENCY = 3;   // rd_valid to rd_data_valid, in cycles
  localparam int MACROS = 9;

  // PER-PATH STATE
  logic [5:0]  base_pair  [PATHS];   // first row / 2, regions are even
  logic [6:0]  row_pairs  [PATHS];   // rows / 2
  logic [5:0]  last_pair  [PATHS];   // last row / 2
  logic [6:0]  base       [PATHS];   // first row
  logic [6:0]  last_row   [PATHS];   // base + rows - 1, odd
  logic [7:0]  rows       [PATHS];
  logic [9:0]  write_ptr  [PATHS];   // {row, place}
  logic [9:0]  read_ptr   [PATHS];
  logic [10:0] held_count [PATHS];
  logic [10:0] free_count [PATHS];
  logic [10:0] terms      [PATHS];
  logic        path_cal   [PATHS];
  logic        path_on    [PATHS];
  logic        path_flush [PATHS];

  // WRITE STAGE
  logic       pw_valid;   // accepted write of the previous cycle
  logic [4:0] pw_path;
  logic [3:0] pw_count;
  logic [3:0] pw_terms;
  logic       pw_cal;
  logic [9:0] pw_ptr;
  logic [6:0] pw_base;
  logic [6:0] pw_last;
  logic [6:0] pw_next_row;  // row after the one pw_ptr stands in
  logic [PATHS-1:0] pw_hit; // one-hot path of the accepted write
  logic [3:0] pw_room;      // copy of pw_count for the room check
  logic       pw_overflow;

  logic [6:0]  write_next [PATHS];   // row after the write row, kept beside the pointer

  logic [PATHS-1:0] wr_hit;
  logic [9:0]  wr_ptr_mux;
  logic [6:0]  wr_next_mux;
  logic [6:0]  wr_base;
  logic [6:0]  wr_last;
  logic [10:0] wr_free;
  logic        wr_on;
  logic        wr_flush;

  always_comb begin
    wr_ptr_mux  = '0;
    wr_next_mux = '0;
    wr_base     = '0;
    wr_last     = '0;
    wr_free     = '0;
    wr_on       = 1'b0;
    wr_flush    = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      wr_hit[p] = wr_path == 5'(p);
      if (wr_hit[p]) begin
        wr_ptr_mux  = wr_ptr_mux | write_ptr[p];
        wr_next_mux = wr_next_mux | write_next[p];
        wr_base     = wr_base | base[p];
        wr_last     = wr_last | last_row[p];
        wr_free     = wr_free | free_count[p];
        wr_on       = wr_on | path_on[p];
        wr_flush    = wr_flush | path_flush[p];
      end
    end
  end

  // The previous write of the same path has not reached the per-path
  // registers yet, so its result is taken from the stage register.
  logic       wr_bypass;
  logic [4:0] wr_need;
  logic       wr_fit;
  logic       wr_blocked;
  logic       wr_take;
  logic       wr_attempt;

  assign pw_next_row = (pw_ptr[9:3] == pw_last) ? pw_base : pw_ptr[9:3] + 7'd1;

  assign wr_bypass  = pw_valid && pw_path == wr_path;
  assign wr_need    = {1'b0, wr_count} + {1'b0, pw_room};
  assign wr_fit     = wr_bypass ? |wr_free[10:5] || wr_free[4:0] >= wr_need :
                                  |wr_free[10:4] || wr_free[3:0] >= wr_count;
  assign wr_blocked = pw_overflow && pw_path == wr_path;
  assign wr_attempt = wr_valid && wr_on && !wr_flush && wr_count != 4'd0;
  assign wr_take    = wr_attempt && wr_fit && !wr_blocked;

  // Pointer advance and region wrap. The pointer from the stage register
  // and the one looked up by path are advanced side by side, and the bypass
  // picks one.
  typedef struct packed {
    logic [9:0] ptr_new;
    logic [6:0] row;
    logic [6:0] row_next;
    logic [2:0] place;
    logic       second;      // the write reaches the next row
  } advance_t;

  function automatic advance_t advance(input logic [9:0] ptr, input logic [6:0] row_next,
                                       input logic [3:0] count);
    advance_t   result;
    logic [3:0] sum;
    sum             = {1'b0, ptr[2:0]} + count;
    result.row      = ptr[9:3];
    result.row_next = row_next;
    result.place    = ptr[2:0];
    result.second   = sum > 4'd8;
    result.ptr_new  = {sum[3] ? row_next : ptr[9:3], sum[2:0]};
    return result;
  endfunction

  advance_t wr_from_stage;
  advance_t wr_from_path;
  advance_t wr_step;

  assign wr_from_stage = advance(pw_ptr, pw_next_row, wr_count);
  assign wr_from_path  = advance(wr_ptr_mux, wr_next_mux, wr_count);
  assign wr_step       = wr_bypass ? wr_from_stage : wr_from_path;

  // Terminates among the written places
  logic [3:0] wr_terms;

  always_comb begin
    wr_terms = '0;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < wr_count && wr_blocks[72*k+67]) begin
        wr_terms = wr_terms + 4'd1;
      end
    end
  end

  // Register file inputs, one row in each bank. The blocks are registered
  // as offered, and rotated to the write place on their way to the macros,
  // so that the rotation select comes from a register.
  logic         bank_we    [2];
  logic [5:0]   bank_waddr [2];
  logic [7:0]   write_mask [2];   // places written in each bank's row
  logic [575:0] bank_wdata;
  logic [63:0]  write_shift;     // place q: one-hot write place, bits 8q+7:8q

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we[0] <= 1'b0;
      bank_we[1] <= 1'b0;
    end else begin
      bank_we[0] <= wr_take && (wr_step.row[0] ? wr_step.second : 1'b1);
      bank_we[1] <= wr_take && (wr_step.row[0] ? 1'b1 : wr_step.second);
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      bank_waddr[0] <= wr_step.row[0] ? wr_step.row_next[6:1] : wr_step.row[6:1];
      bank_waddr[1] <= wr_step.row[0] ? wr_step.row[6:1] : wr_step.row_next[6:1];
      bank_wdata    <= wr_blocks;
    end
  end

  // One copy of the rotation select per place
  for (genvar q = 0; q < 8; q++) begin : g_write_shift
    (* keep *)
    always_ff @(posedge clk) begin
      if (wr_take) begin
        for (int k = 0; k < 8; k++) begin
          write_shift[8*q + k] <= wr_step.place == 3'(k);
        end
      end
    end
  end

  // Write masks from the place and count of the write being taken: place q
  // is written when its distance from the first place is below the count, in
  // the first row from the first place on and in the next row before it.
  // They are registered in a copy for each macro, because one mask register
  // would fan out along the whole macro row.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [2:0] distance;
      logic       written;
      distance = 3'(q) - wr_step.place;
      written  = {1'b0, distance} < wr_count;
      write_mask[0][q] = written && ((3'(q) >= wr_step.place) ^ wr_step.row[0]);
      write_mask[1][q] = written && ((3'(q) >= wr_step.place) ^ !wr_step.row[0]);
    end
  end

  logic [575:0] write_rotated;

  always_comb begin
    write_rotated = '0;
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 8; k++) begin
        if (write_shift[8*q + k]) begin
          write_rotated[72*q +: 72] = write_rotated[72*q +: 72] | bank_wdata[72*((q - k + 8) % 8) +: 72];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_hit <= '0;
    end else begin
      pw_hit <= wr_take ? wr_hit : '0;
    end
  end

  // Two kept registers, so that synthesis does not merge them
  (* keep *)
  always_ff @(posedge clk) begin
    pw_room <= wr_count;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pw_count <= wr_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid    <= 1'b0;
      pw_overflow <= 1'b0;
      wr_dropped  <= 1'b0;
    end else begin
      pw_valid    <= wr_take;
      pw_overflow <= wr_attempt && !wr_fit && !wr_blocked;
      wr_dropped  <= wr_attempt && !wr_take || wr_valid && wr_on && wr_flush && wr_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    pw_path  <= wr_path;
    pw_terms <= wr_terms;
    pw_cal   <= wr_cal;
    pw_ptr   <= wr_step.ptr_new;
    pw_base  <= wr_base;
    pw_last  <= wr_last;
  end

  // Overflow and drop reports from the write stage
  assign wr_overflow      = pw_overflow;
  assign wr_overflow_path = pw_path;
  assign wr_dropped_path  = pw_path;

  // READ STAGE
  // Stage s holds a read issued s + 1 cycles ago. Stage RD_LATENCY - 1 is the
  // output, and the last stage is the cycle in which it can be given back.
  // Each stage keeps the rows after and before its end row, so that neither
  // a following read nor a give-back needs the region bounds.
  localparam int STAGES = RD_LATENCY + GIVE_BACK;

  // The sum of the younger reads below has room for two
  if (GIVE_BACK < 1 || GIVE_BACK > 2) begin : g_give_back_check
    $error("path_queue: GIVE_BACK must be 1 or 2");
  end

  logic [6:0] read_next [PATHS];        // row after the read row

  logic       stage_valid    [STAGES];
  logic [4:0] stage_path     [STAGES];
  logic [3:0] stage_count    [STAGES];
  logic [3:0] stage_keep     [STAGES];   // places freed when the read retires
  logic       stage_squashed [STAGES];
  logic [9:0] stage_end      [STAGES];   // read pointer after the read
  logic [6:0] stage_next     [STAGES];   // row after the end row
  logic [6:0] stage_prev     [STAGES];   // row before the end row
  logic [PATHS-1:0] retire_hit;          // one-hot path of a valid read in the last stage
  logic [PATHS-1:0] stage_hit [STAGES];  // one-hot path of the valid read in each stage
  logic [6:0] stage_base;                // region of the read in stage 0
  logic [6:0] stage_last;
  logic [2:0] stage_place;               // first place of the read in stage 0
  logic       stage_odd;                 // its first row is in bank 1
  logic [1:0][7:0] read_bank;            // column q of the read in stage 1 comes from bank 1, two copies
  logic [63:0] read_shift;               // block k of that read: one-hot first place, bits 8k+7:8k

  logic [PATHS-1:0] rd_hit;
  logic [9:0] rd_ptr_mux;
  logic [6:0] rd_next_mux;
  logic [6:0] rd_base;
  logic [6:0] rd_last;

  always_comb begin
    rd_ptr_mux  = '0;
    rd_next_mux = '0;
    rd_base     = '0;
    rd_last     = '0;
    for (int p = 0; p < PATHS; p++) begin
      rd_hit[p] = rd_path == 5'(p);
      if (rd_hit[p]) begin
        rd_ptr_mux  = rd_ptr_mux | read_ptr[p];
        rd_next_mux = rd_next_mux | read_next[p];
        rd_base     = rd_base | base[p];
        rd_last     = rd_last | last_row[p];
      end
    end
  end

  // Rows around the end row of the read in stage 0
  logic [6:0] stage_end_row;
  logic [6:0] stage_row_next;
  logic [6:0] stage_row_prev;

  assign stage_end_row  = stage_end[0][9:3];
  assign stage_row_next = (stage_end_row == stage_last) ? stage_base : stage_end_row + 7'd1;
  assign stage_row_prev = (stage_end_row == stage_base) ? stage_last : stage_end_row - 7'd1;

  // The previous read of the same path is taken from stage 0
  logic       rd_take;
  logic       rd_bypass;
  logic [9:0] rd_ptr;
  logic [2:0] rd_place;
  logic [6:0] rd_row;
  logic [3:0] rd_sum;
  logic [6:0] rd_row_next;
  logic [9:0] rd_ptr_new;

  assign rd_take     = rd_valid && rd_count != 4'd0;
  assign rd_bypass   = stage_valid[0] && !stage_squashed[0] && stage_path[0] == rd_path;
  assign rd_ptr      = rd_bypass ? stage_end[0] : rd_ptr_mux;
  assign rd_place    = rd_ptr[2:0];
  assign rd_row      = rd_ptr[9:3];
  assign rd_sum      = {1'b0, rd_place} + rd_count;
  assign rd_row_next = rd_bypass ? stage_row_next : rd_next_mux;
  assign rd_ptr_new  = {rd_sum[3] ? rd_row_next : rd_row, rd_sum[2:0]};

  logic       bank_re    [2];
  logic [5:0] bank_raddr [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_re[0] <= 1'b0;
      bank_re[1] <= 1'b0;
    end else begin
      bank_re[0] <= rd_take && (rd_row[0] ? rd_sum > 4'd8 : 1'b1);
      bank_re[1] <= rd_take && (rd_row[0] ? 1'b1 : rd_sum > 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take) begin
      bank_raddr[0] <= rd_row[0] ? rd_row_next[6:1] : rd_row[6:1];
      bank_raddr[1] <= rd_row[0] ? rd_row[6:1] : rd_row_next[6:1];
    end
  end

  // GIVE-BACK
  // A give-back names the read in the last stage. Its last ret_count places
  // and every younger read of the path, including one issued in the same
  // cycle, return to the queue. The places of the younger reads are summed a
  // cycle ahead: a read that reaches the last stage unsquashed saw no
  // give-back of its path in the cycle before, so the sum still holds.
  logic       ret_take;
  logic [9:0] ret_ptr;
  logic [6:0] ret_row;
  logic       ret_borrow;
  logic [9:0] ret_ptr_new;
  logic [6:0] ret_next_new;
  logic [STAGES-2:0] ret_younger;
  logic [5:0] younger_places;            // of the reads younger than the one in the last stage
  logic [5:0] ret_places;

  // The reader names the read in the last stage by protocol, so its path
  // is not compared here; the check at the end of the file holds it to that.
  assign ret_take     = ret_valid && stage_valid[STAGES-1] && !stage_squashed[STAGES-1];
  assign ret_ptr      = stage_end[STAGES-1];
  assign ret_row      = ret_ptr[9:3];
  assign ret_borrow   = {1'b0, ret_ptr[2:0]} < ret_count;
  assign ret_ptr_new  = {ret_borrow ? stage_prev[STAGES-1] : ret_row, ret_ptr[2:0] - ret_count[2:0]};
  assign ret_next_new = ret_borrow ? ret_row : stage_next[STAGES-1];
  assign ret_places   = {2'b00, ret_count} + younger_places;

  always_comb begin
    for (int s = 0; s < STAGES - 1; s++) begin
      ret_younger[s] = ret_take && stage_valid[s] && !stage_squashed[s] && stage_path[s] == ret_path;
    end
  end

  // Summed as a tree: the read being issued and every stage before the
  // one next to last
  logic [3:0] younger_term [4];
  logic [5:0] younger_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      younger_term[s] = '0;
    end
    younger_term[STAGES-2] = (rd_take && (rd_hit & stage_hit[STAGES-2]) != '0) ? rd_count : 4'd0;
    for (int s = 0; s < STAGES - 2; s++) begin
      if (!stage_squashed[s] && (stage_hit[s] & stage_hit[STAGES-2]) != '0) begin
        younger_term[s] = stage_count[s];
      end
    end
    younger_next = ({2'b00, younger_term[0]} + {2'b00, younger_term[1]}) +
                   ({2'b00, younger_term[2]} + {2'b00, younger_term[3]});
  end

  always_ff @(posedge clk) begin
    younger_places <= younger_next;
  end

  logic rd_conflict;

  assign rd_conflict = rd_take && ret_take && rd_path == ret_path;

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_hit[s] <= '0;
      end
    end else begin
      stage_hit[0] <= rd_take ? rd_hit : '0;
      for (int s = 1; s < STAGES; s++) begin
        stage_hit[s] <= stage_hit[s-1];
      end
    end
  end

  assign retire_hit = stage_hit[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= rd_take;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_path[0]     <= rd_path;
    stage_count[0]    <= rd_count;
    stage_keep[0]     <= rd_conflict ? 4'd0 : rd_count;
    stage_squashed[0] <= rd_conflict;
    stage_end[0]      <= rd_ptr_new;
    stage_base        <= rd_base;
    stage_last        <= rd_last;
    stage_place       <= rd_place;
    stage_odd         <= rd_row[0];
    stage_next[1]     <= stage_row_next;
    stage_prev[1]     <= stage_row_prev;
    for (int s = 1; s < STAGES; s++) begin
      stage_path[s]     <= stage_path[s-1];
      stage_count[s]    <= stage_count[s-1];
      stage_keep[s]     <= ret_younger[s-1] ? 4'd0 : stage_keep[s-1];
      stage_squashed[s] <= stage_squashed[s-1] || ret_younger[s-1];
      stage_end[s]      <= stage_end[s-1];
    end
    for (int s = 2; s < STAGES; s++) begin
      stage_next[s] <= stage_next[s-1];
      stage_prev[s] <= stage_prev[s-1];
    end
  end

  // Column banks and rotation of the read in stage 1, one copy of the
  // rotation per block
  for (genvar c = 0; c < 2; c++) begin : g_read_bank
    (* keep *)
    always_ff @(posedge clk) begin
      for (int q = 0; q < 8; q++) begin
        read_bank[c][q] <= !((3'(q) >= stage_place) ^ stage_odd);
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_read_shift
    (* keep *)
    always_ff @(posedge clk) begin
      for (int r = 0; r < 8; r++) begin
        read_shift[8*k + r] <= stage_place == 3'(r);
      end
    end
  end

  assign rd_data_valid    = stage_valid[RD_LATENCY-1];
  assign rd_data_path     = stage_path[RD_LATENCY-1];
  assign rd_data_count    = stage_count[RD_LATENCY-1];
  assign rd_data_squashed = stage_squashed[RD_LATENCY-1];

  // Places leave the give-back window with the read in the last stage, less
  // those given back.

  // PER-PATH UPDATE
  logic [PATHS-1:0] in_flight;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      in_flight[p] = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        in_flight[p] = in_flight[p] || stage_hit[s][p];
      end
    end
  end

  logic [PATHS-1:0] fault_new;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic       write_here;
    logic       read_here;
    logic       ret_here;
    logic       retire_here;
    logic       quiet;
    logic       load;

    // Region asked for
    logic [6:0] new_base;
    logic [7:0] new_rows;
    logic [8:0] new_end;
    logic       new_long;
    logic       new_on;
    logic       new_fault;
    logic       fault_seen;
    logic       differs;
    logic       changed;    // the region asked for differed in the cycle before

    assign new_base  = {region_base[7*p+1 +: 6], 1'b0};
    assign new_rows  = {region_rows[8*p+1 +: 7], 1'b0};
    assign new_end   = {2'b00, new_base} + {1'b0, new_rows};
    assign new_long  = new_rows >= 8'(MIN_REGION_ROWS);
    assign new_on    = new_long && new_end <= 9'd128;
    assign new_fault = new_long && !new_on;
    assign differs   = new_on != path_on[p] || new_on && (new_base != base[p] || new_rows != rows[p]);

    // A changed region is taken once nothing of the path is moving. A path
    // that still holds places is flushed first: its held count goes to zero
    // and its writes are dropped until the reads in flight have left.
    assign write_here  = pw_hit[p];
    assign read_here   = rd_take && !rd_conflict && rd_path == 5'(p);
    assign ret_here    = ret_take && retire_hit[p];
    assign retire_here = retire_hit[p];
    assign quiet       = !write_here && !in_flight[p] && !(rd_take && rd_hit[p]) &&
                         (path_flush[p] || held_count[p] == 11'd0 && !(wr_valid && wr_hit[p]));
    // A flush, once begun, ends only with a load, since the pointers no
    // longer match the held count. The region compare is registered to keep
    // it off the pointer updates, so a change is acted on a cycle later.
    assign load        = (changed || path_flush[p]) && quiet;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        changed       <= 1'b0;
        path_flush[p] <= 1'b0;
        fault_seen    <= 1'b0;
      end else begin
        changed       <= differs && !load;
        path_flush[p] <= (changed || path_flush[p]) && !load;
        fault_seen    <= new_fault;
      end
    end

    assign fault_new[p] = new_fault && !fault_seen;

    // Counts: every outcome is summed in parallel and the late events only
    // choose. A read and a give-back of one path in one cycle never both
    // count, since that read is squashed.
    logic [3:0]  written;
    logic [10:0] held_written;
    logic [10:0] held_read;
    logic [10:0] held_returned;
    logic [10:0] free_kept;
    logic [10:0] free_retired;
    logic [10:0] free_returned;
    logic [10:0] free_read;

    assign written       = write_here ? pw_count : 4'd0;
    assign held_written  = held_count[p] + {7'd0, written};
    assign held_read     = held_count[p] + {7'd0, written} - {7'd0, rd_count};
    assign held_returned = held_count[p] + {5'd0, {2'b00, written} + ret_places};
    assign free_kept     = free_count[p] - {7'd0, written};
    assign free_retired  = free_count[p] + {7'd0, stage_keep[STAGES-1]} - {7'd0, written};
    assign free_returned = free_retired - {7'd0, ret_count};
    assign free_read     = free_count[p] + {7'd0, rd_count} - {7'd0, written};

    // The region, pointers and free count take no reset: a path is used
    // only once its region has been loaded.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        path_on[p] <= 1'b0;
      end else if (load) begin
        path_on[p] <= new_on;
      end
    end

    // A region holds whole row pairs, so its base, size and last row are
    // kept without their low bit
    assign base[p]     = {base_pair[p], 1'b0};
    assign rows[p]     = {row_pairs[p], 1'b0};
    assign last_row[p] = {last_pair[p], 1'b1};

    always_ff @(posedge clk) begin
      if (load) begin
        base_pair[p]  <= new_base[6:1];
        row_pairs[p]  <= new_rows[7:1];
        last_pair[p]  <= new_end[6:1] - 6'd1;
        write_ptr[p]  <= {new_base, 3'd0};
        write_next[p] <= new_base + 7'd1;
        read_ptr[p]   <= {new_base, 3'd0};
        read_next[p]  <= new_base + 7'd1;
        free_count[p] <= new_on ? {new_rows, 3'd0} : 11'd0;
      end else begin
        if (write_here) begin
          write_ptr[p]  <= pw_ptr;
          write_next[p] <= pw_next_row;
        end
        if (ret_here) begin
          read_ptr[p]  <= ret_ptr_new;
          read_next[p] <= ret_next_new;
        end else if (stage_valid[0] && !stage_squashed[0] && stage_path[0] == 5'(p)) begin
          read_ptr[p]  <= stage_end[0];
          read_next[p] <= stage_row_next;
        end
        // Without give-backs a place is freed as its read is issued. The
        // macro reads it at the next edge, and a write that takes it reaches
        // the macro an edge later.
        if (HOLD_READ == 0) begin
          free_count[p] <= read_here ? free_read : free_kept;
        end else if (!retire_here) begin
          free_count[p] <= free_kept;
        end else if (ret_take) begin
          free_count[p] <= free_returned;
        end else begin
          free_count[p] <= free_retired;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count[p] <= '0;
        terms[p]      <= '0;
        path_cal[p]   <= 1'b0;
      end else begin
        if (changed || path_flush[p]) begin
          held_count[p] <= '0;
        end else if (ret_here) begin
          held_count[p] <= held_returned;
        end else if (read_here) begin
          held_count[p] <= held_read;
        end else begin
          held_count[p] <= held_written;
        end
        if (write_here) begin
          terms[p]    <= terms[p] + {7'd0, pw_terms};
          path_cal[p] <= pw_cal;
        end
      end
    end

    assign held[11*p +: 11]          = held_count[p];
    assign terms_written[11*p +: 11] = terms[p];
    assign last_cal[p]               = path_cal[p];
    assign enabled[p]                = path_on[p];
    // A quiet path is loaded in the cycle of the change, so the change
    // itself is shown as a flush to start the drop to the next start.
    assign flushing[p]               = path_flush[p] || changed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_fault <= 1'b0;
    end else begin
      region_fault <= fault_new != '0;
    end
  end

  // REGISTER FILES
  logic [575:0] bank_rdata [2];
  logic [575:0] bank_mask_bits [2];

  // Macro m holds bits 64m to 64m + 63 of the row, which fall in places
  // FIRST and LAST. Each group of eight mask pins has its own copy of its
  // place's bit: place boundaries fall on multiples of 72 bits, so no group
  // straddles one, and a copy register beside its group drives eight pins
  // (one copy for each place drove up to 64 pins, chained along the
  // macro's pin column by slew repair).
  for (genvar b = 0; b < 2; b++) begin : g_mask
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      logic [7:0] mask_copy;

      for (genvar g = 0; g < 8; g++) begin : g_group
        localparam int PLACE = (64 * m + 8 * g) / 72;

        (* keep *)
        always_ff @(posedge clk) begin
          if (wr_take) begin
            mask_copy[g] <= write_mask[b][PLACE];
          end
        end

        assign bank_mask_bits[b][64*m + 8*g +: 8] = {8{mask_copy[g]}};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      regfile_64x64 u_regfile (
        .clk   (clk),
        .we    (bank_we[b]),
        .waddr (bank_waddr[b]),
        .wdata (write_rotated[64*m +: 64]),
        .wmask (bank_mask_bits[b][64*m +: 64]),
        .re    (bank_re[b]),
        .raddr (bank_raddr[b]),
        .rdata (bank_rdata[b][64*m +: 64])
      );
    end
  end

  // READ ROTATION
  // Columns at or past the first place come from the first row's bank, the
  // rest from the next row's, then the oldest block is rotated to place 0.
  logic [575:0] read_columns;
  logic [575:0] read_rotated;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int b = 0; b < 72; b++) begin
        read_columns[72*q + b] = read_bank[b / 36][q] ? bank_rdata[1][72*q + b] : bank_rdata[0][72*q + b];
      end
    end
  end

  always_comb begin
    read_rotated = '0;
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (read_shift[8*k + r]) begin
          read_rotated[72*k +: 72] = read_rotated[72*k +: 72] | read_columns[72*((k + r) % 8) +: 72];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      rd_data_blocks <= read_rotated;
    end
  end

  // A give-back names an unsquashed read in the last stage
  always_ff @(posedge clk) begin
    if (rst_n && ret_valid) begin
      assert (ret_take && stage_path[STAGES-1] == ret_path);
    end
  end

endmodule
