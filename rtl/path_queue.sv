// Per-path block queue in two banks of register files, even rows in bank 0.
module path_queue
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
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
  logic [6:0]  base       [PATHS];   // first row, even
  logic [6:0]  last_row   [PATHS];   // base + rows - 1, odd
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
  logic       pw_overflow;

  logic [PATHS-1:0] wr_hit;
  logic [9:0]  wr_ptr_mux;
  logic [6:0]  wr_base;
  logic [6:0]  wr_last;
  logic [10:0] wr_free;
  logic        wr_on;
  logic        wr_flush;

  always_comb begin
    wr_ptr_mux = '0;
    wr_base    = '0;
    wr_last    = '0;
    wr_free    = '0;
    wr_on      = 1'b0;
    wr_flush   = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      wr_hit[p] = wr_path == 5'(p);
      if (wr_hit[p]) begin
        wr_ptr_mux = wr_ptr_mux | write_ptr[p];
        wr_base    = wr_base | base[p];
        wr_last    = wr_last | last_row[p];
        wr_free    = wr_free | free_count[p];
        wr_on      = wr_on | path_on[p];
        wr_flush   = wr_flush | path_flush[p];
      end
    end
  end

  // The previous write of the same path has not reached the per-path
  // registers yet, so its result is taken from the stage register.
  logic       wr_bypass;
  logic [9:0] wr_ptr;
  logic [4:0] wr_need;
  logic       wr_fit;
  logic       wr_blocked;
  logic       wr_take;
  logic       wr_attempt;

  assign wr_bypass  = pw_valid && pw_path == wr_path;
  assign wr_ptr     = wr_bypass ? pw_ptr : wr_ptr_mux;
  assign wr_need    = {1'b0, wr_count} + (wr_bypass ? {1'b0, pw_count} : 5'd0);
  assign wr_fit     = wr_free >= {6'd0, wr_need};
  assign wr_blocked = pw_overflow && pw_path == wr_path;
  assign wr_attempt = wr_valid && wr_on && !wr_flush && wr_count != 4'd0;
  assign wr_take    = wr_attempt && wr_fit && !wr_blocked;

  // Pointer advance and region wrap
  logic [2:0] wr_place;
  logic [6:0] wr_row;
  logic [3:0] wr_sum;
  logic [6:0] wr_row_next;
  logic [9:0] wr_ptr_new;

  assign wr_place    = wr_ptr[2:0];
  assign wr_row      = wr_ptr[9:3];
  assign wr_sum      = {1'b0, wr_place} + wr_count;
  assign wr_row_next = (wr_row == wr_last) ? wr_base : wr_row + 7'd1;
  assign wr_ptr_new  = {wr_sum[3] ? wr_row_next : wr_row, wr_sum[2:0]};

  // Places written in the first and second row
  logic [7:0] wr_mask_first;
  logic [7:0] wr_mask_second;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      wr_mask_first[q]  = 4'(q) >= {1'b0, wr_place} && 4'(q) < wr_sum;
      wr_mask_second[q] = wr_sum[3] && 3'(q) < wr_sum[2:0];
    end
  end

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

  // Rotate place 0 to the write place
  logic [575:0] wr_rotated;

  always_comb begin
    wr_rotated = '0;
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 8; k++) begin
        if (wr_place == 3'(k)) begin
          wr_rotated[72*q +: 72] = wr_rotated[72*q +: 72] | wr_blocks[72*((q - k + 8) % 8) +: 72];
        end
      end
    end
  end

  // Register file inputs, one row in each bank
  logic         bank_we    [2];
  logic [5:0]   bank_waddr [2];
  logic [7:0]   bank_wmask [2];
  logic [575:0] bank_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we[0] <= 1'b0;
      bank_we[1] <= 1'b0;
    end else begin
      bank_we[0] <= wr_take && (wr_row[0] ? wr_sum > 4'd8 : 1'b1);
      bank_we[1] <= wr_take && (wr_row[0] ? 1'b1 : wr_sum > 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      bank_waddr[0] <= wr_row[0] ? wr_row_next[6:1] : wr_row[6:1];
      bank_waddr[1] <= wr_row[0] ? wr_row[6:1] : wr_row_next[6:1];
      bank_wmask[0] <= wr_row[0] ? wr_mask_second : wr_mask_first;
      bank_wmask[1] <= wr_row[0] ? wr_mask_first : wr_mask_second;
      bank_wdata    <= wr_rotated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid         <= 1'b0;
      pw_overflow      <= 1'b0;
      wr_overflow      <= 1'b0;
      wr_dropped       <= 1'b0;
    end else begin
      pw_valid         <= wr_take;
      pw_overflow      <= wr_attempt && !wr_fit && !wr_blocked;
      wr_overflow      <= wr_attempt && !wr_fit && !wr_blocked;
      wr_dropped       <= wr_attempt && !wr_take || wr_valid && wr_on && wr_flush && wr_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    pw_path          <= wr_path;
    pw_count         <= wr_count;
    pw_terms         <= wr_terms;
    pw_cal           <= wr_cal;
    pw_ptr           <= wr_ptr_new;
    wr_overflow_path <= wr_path;
    wr_dropped_path  <= wr_path;
  end

  // READ STAGE
  // Stage s holds a read issued s + 1 cycles ago. Stage RD_LATENCY - 1 is the
  // output, and the last stage is the cycle in which it can be given back.
  localparam int STAGES = RD_LATENCY + 1;

  logic       stage_valid    [STAGES];
  logic [4:0] stage_path     [STAGES];
  logic [3:0] stage_count    [STAGES];
  logic [3:0] stage_keep     [STAGES];   // places freed when the read retires
  logic       stage_squashed [STAGES];
  logic [9:0] stage_end      [STAGES];   // read pointer after the read
  logic [2:0] stage_place    [2];
  logic       stage_odd      [2];        // first row in bank 1

  logic [9:0] rd_ptr_mux;
  logic [6:0] rd_base;
  logic [6:0] rd_last;

  always_comb begin
    rd_ptr_mux = '0;
    rd_base    = '0;
    rd_last    = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (rd_path == 5'(p)) begin
        rd_ptr_mux = rd_ptr_mux | read_ptr[p];
        rd_base    = rd_base | base[p];
        rd_last    = rd_last | last_row[p];
      end
    end
  end

  // The previous read of the same path is taken from stage 0
  logic       rd_take;
  logic [9:0] rd_ptr;
  logic [2:0] rd_place;
  logic [6:0] rd_row;
  logic [3:0] rd_sum;
  logic [6:0] rd_row_next;
  logic [9:0] rd_ptr_new;

  assign rd_take     = rd_valid && rd_count != 4'd0;
  assign rd_ptr      = (stage_valid[0] && !stage_squashed[0] && stage_path[0] == rd_path) ?
                       stage_end[0] : rd_ptr_mux;
  assign rd_place    = rd_ptr[2:0];
  assign rd_row      = rd_ptr[9:3];
  assign rd_sum      = {1'b0, rd_place} + rd_count;
  assign rd_row_next = (rd_row == rd_last) ? rd_base : rd_row + 7'd1;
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
  // cycle, return to the queue.
  logic       ret_take;
  logic [6:0] ret_base;
  logic [6:0] ret_last;
  logic [9:0] ret_ptr;
  logic [6:0] ret_row;
  logic       ret_borrow;
  logic [6:0] ret_row_prev;
  logic [9:0] ret_ptr_new;
  logic [STAGES-2:0] ret_younger;
  logic [5:0] ret_places;

  always_comb begin
    ret_base = '0;
    ret_last = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (ret_path == 5'(p)) begin
        ret_base = ret_base | base[p];
        ret_last = ret_last | last_row[p];
      end
    end
  end

  assign ret_take     = ret_valid && stage_valid[STAGES-1] && !stage_squashed[STAGES-1] &&
                        stage_path[STAGES-1] == ret_path;
  assign ret_ptr      = stage_end[STAGES-1];
  assign ret_row      = ret_ptr[9:3];
  assign ret_borrow   = {1'b0, ret_ptr[2:0]} < ret_count;
  assign ret_row_prev = (ret_row == ret_base) ? ret_last : ret_row - 7'd1;
  assign ret_ptr_new  = {ret_borrow ? ret_row_prev : ret_row, ret_ptr[2:0] - ret_count[2:0]};

  always_comb begin
    ret_places = {2'b00, ret_count};
    for (int s = 0; s < STAGES - 1; s++) begin
      ret_younger[s] = ret_take && stage_valid[s] && !stage_squashed[s] && stage_path[s] == ret_path;
      if (ret_younger[s]) begin
        ret_places = ret_places + {2'b00, stage_count[s]};
      end
    end
  end

  logic rd_conflict;

  assign rd_conflict = rd_take && ret_take && rd_path == ret_path;

  // Read pipeline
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
    for (int s = 1; s < STAGES; s++) begin
      stage_path[s]     <= stage_path[s-1];
      stage_count[s]    <= stage_count[s-1];
      stage_keep[s]     <= ret_younger[s-1] ? 4'd0 : stage_keep[s-1];
      stage_squashed[s] <= stage_squashed[s-1] || ret_younger[s-1];
      stage_end[s]      <= stage_end[s-1];
    end
    stage_place[0] <= rd_place;
    stage_odd[0]   <= rd_row[0];
    stage_place[1] <= stage_place[0];
    stage_odd[1]   <= stage_odd[0];
  end

  assign rd_data_valid    = stage_valid[RD_LATENCY-1];
  assign rd_data_path     = stage_path[RD_LATENCY-1];
  assign rd_data_count    = stage_count[RD_LATENCY-1];
  assign rd_data_squashed = stage_squashed[RD_LATENCY-1];

  // Places that leave the give-back window
  logic [3:0] retire_places;

  assign retire_places = ret_take ? stage_keep[STAGES-1] - ret_count : stage_keep[STAGES-1];

  // PER-PATH UPDATE
  logic [PATHS-1:0] in_flight;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      in_flight[p] = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        in_flight[p] = in_flight[p] || (stage_valid[s] && stage_path[s] == 5'(p));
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
    logic [6:0] delta;          // signed change of the held count
    logic [5:0] free_delta;

    // Region asked for
    logic [6:0] new_base;
    logic [7:0] new_rows;
    logic [8:0] new_end;
    logic       new_long;
    logic       new_on;
    logic       new_fault;
    logic       fault_seen;
    logic       differs;

    assign new_base  = {region_base[7*p+1 +: 6], 1'b0};
    assign new_rows  = {region_rows[8*p+1 +: 7], 1'b0};
    assign new_end   = {2'b00, new_base} + {1'b0, new_rows};
    assign new_long  = new_rows >= 8'(MIN_REGION_ROWS);
    assign new_on    = new_long && new_end <= 9'd128;
    assign new_fault = new_long && !new_on;
    assign differs   = new_on != path_on[p] ||
                       new_on && (new_base != base[p] || new_base + new_rows[6:0] - 7'd1 != last_row[p]);

    // A changed region is taken once nothing of the path is moving. A path
    // that still holds places is flushed first: its held count goes to zero
    // and its writes are dropped until the reads in flight have left.
    assign write_here  = pw_valid && pw_path == 5'(p);
    assign read_here   = rd_take && !rd_conflict && rd_path == 5'(p);
    assign ret_here    = ret_take && ret_path == 5'(p);
    assign retire_here = stage_valid[STAGES-1] && stage_path[STAGES-1] == 5'(p);
    assign quiet       = !write_here && !in_flight[p] && !(rd_take && rd_path == 5'(p)) &&
                         (path_flush[p] || held_count[p] == 11'd0 && !(wr_valid && wr_hit[p]));
    // A flush, once begun, ends only with a load, since the pointers no
    // longer match the held count.
    assign load        = (differs || path_flush[p]) && quiet;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        path_flush[p] <= 1'b0;
        fault_seen    <= 1'b0;
      end else begin
        path_flush[p] <= (differs || path_flush[p]) && !load;
        fault_seen    <= new_fault;
      end
    end

    assign fault_new[p] = new_fault && !fault_seen;
    assign delta       = (write_here ? {3'b000, pw_count} : 7'd0) +
                         (ret_here ? {1'b0, ret_places} : 7'd0) -
                         (read_here ? {3'b000, rd_count} : 7'd0);

    // Places read are freed for the writer only once they can no longer be
    // given back, so a give-back never finds them overwritten.
    assign free_delta  = (retire_here ? {2'b00, retire_places} : 6'd0) -
                         (write_here ? {2'b00, pw_count} : 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base[p]      <= '0;
        last_row[p]  <= '0;
        path_on[p]   <= 1'b0;
        write_ptr[p] <= '0;
        read_ptr[p]  <= '0;
        free_count[p] <= '0;
      end else if (load) begin
        base[p]       <= new_base;
        last_row[p]   <= new_base + new_rows[6:0] - 7'd1;
        path_on[p]    <= new_on;
        write_ptr[p]  <= {new_base, 3'd0};
        read_ptr[p]   <= {new_base, 3'd0};
        free_count[p] <= new_on ? {new_rows, 3'd0} : 11'd0;
      end else begin
        if (write_here) begin
          write_ptr[p] <= pw_ptr;
        end
        if (ret_here) begin
          read_ptr[p] <= ret_ptr_new;
        end else if (stage_valid[0] && !stage_squashed[0] && stage_path[0] == 5'(p)) begin
          read_ptr[p] <= stage_end[0];
        end
        free_count[p] <= free_count[p] + {{5{free_delta[5]}}, free_delta};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count[p] <= '0;
        terms[p]      <= '0;
        path_cal[p]   <= 1'b0;
      end else begin
        if (differs || path_flush[p]) begin
          held_count[p] <= '0;
        end else begin
          held_count[p] <= held_count[p] + {{4{delta[6]}}, delta};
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
    assign flushing[p]               = path_flush[p];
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

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 8; q++) begin
        bank_mask_bits[b][72*q +: 72] = {72{bank_wmask[b][q]}};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      regfile_64x64 u_regfile (
        .clk   (clk),
        .we    (bank_we[b]),
        .waddr (bank_waddr[b]),
        .wdata (bank_wdata[64*m +: 64]),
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
      if ((3'(q) >= stage_place[1]) ^ stage_odd[1]) begin
        read_columns[72*q +: 72] = bank_rdata[0][72*q +: 72];
      end else begin
        read_columns[72*q +: 72] = bank_rdata[1][72*q +: 72];
      end
    end
  end

  always_comb begin
    read_rotated = '0;
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 8; p++) begin
        if (stage_place[1] == 3'(p)) begin
          read_rotated[72*k +: 72] = read_rotated[72*k +: 72] | read_columns[72*((k + p) % 8) +: 72];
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
      assert (ret_take);
    end
  end

endmodule
