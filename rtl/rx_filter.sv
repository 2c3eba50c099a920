// Receive filter: OAM extraction, idle removal, drop until start and compaction.
module rx_filter
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_valid,
  output logic [3:0]   drain_ready,     // copies of one register
  input  logic [4:0]   drain_path,
  input  logic [3:0]   drain_count,
  input  logic         drain_cal,
  input  logic [527:0] drain_columns,   // place p of the drain in column p mod 8
  input  logic [31:0]  drain_class,     // column j: {term, start, oam, idle} in bits 4j+3:4j
  input  logic [63:0]  drain_shift,     // block k: one-hot first place mod 8

  input  logic         flush,
  input  logic [PATHS-1:0] flushing,
  input  logic         wr_overflow,
  input  logic [4:0]   wr_overflow_path,

  output logic         wr_valid,
  output logic [4:0]   wr_path,
  output logic [3:0]   wr_count,
  output logic [575:0] wr_blocks,
  output logic         wr_cal,

  output logic         oam_valid,
  output logic [65:0]  oam_block,
  output logic [4:0]   oam_path,
  input  logic         oam_ready,
  output logic         alarm_oam_overflow
);

  // INPUT STAGE
  // The drained places are rotated so that the oldest is block 0, and the
  // keep masks and compaction routes are prepared for both outcomes of the
  // drop until start, so that the next stage only chooses.
  logic             hold;
  logic [527:0]     rotated;
  logic [7:0]       in_idle;
  logic [7:0]       in_oam;
  logic [7:0]       in_start;
  logic [7:0]       in_term;
  logic [7:0]       in_pending;

  always_comb begin
    rotated  = '0;
    in_idle  = '0;
    in_oam   = '0;
    in_start = '0;
    in_term  = '0;
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (drain_shift[8*k + r]) begin
          rotated[66*k +: 66] = rotated[66*k +: 66] | drain_columns[66*((k + r) % 8) +: 66];
          in_idle[k]  = in_idle[k] | drain_class[4*((k + r) % 8)];
          in_oam[k]   = in_oam[k] | drain_class[4*((k + r) % 8) + 1];
          in_start[k] = in_start[k] | drain_class[4*((k + r) % 8) + 2];
          in_term[k]  = in_term[k] | drain_class[4*((k + r) % 8) + 3];
        end
      end
      in_pending[k] = drain_valid && 4'(k) < drain_count;
    end
  end

  // Routes of the kept blocks: route[m][k] sends block k to place m
  function automatic logic [63:0] routes(input logic [7:0] keep);
    logic [63:0] result;
    logic [2:0]  place;
    result = '0;
    place  = '0;
    for (int k = 0; k < 8; k++) begin
      if (keep[k]) begin
        result[8*place + k] = 1'b1;
      end
      place = place + 3'(keep[k]);
    end
    return result;
  endfunction

  logic [7:0] in_keep_all;
  logic [7:0] in_keep_late;      // blocks from the first start on
  logic       in_any_start;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      seen = seen || in_pending[k] && in_start[k];
      in_keep_all[k]  = in_pending[k] && !in_idle[k] && !in_oam[k];
      in_keep_late[k] = in_keep_all[k] && seen;
    end
    in_any_start = seen;
  end

  // Group register
  logic [4:0]   group_path;
  logic [PATHS-1:0] group_select;     // one-hot path
  logic         group_cal;
  logic [527:0] group_blocks;
  logic [7:0]   group_start;
  logic [7:0]   group_term;
  logic [63:0]  group_route_all;
  logic [63:0]  group_route_late;
  logic [3:0]   group_kept_all;
  logic [3:0]   group_kept_late;
  logic         group_any_start;
  logic         group_data;           // the blocks of the group are still to pass
  logic [7:0]   group_oam;            // OAM blocks still to leave
  logic [3:0]   group_oam_count;
  logic         group_some_all;       // some block kept without a drop
  logic         group_some_late;      // some block kept with one
  logic         group_stale;          // taken before a flush, dropped whole

  // OAM blocks leave one per cycle, the first of them with the group's
  // data. A group holding several stays for one more cycle per block, and
  // the gather is held meanwhile.
  logic [7:0] oam_now;
  logic [7:0] oam_after;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      oam_now[k] = group_oam[k] && !found;
      found = found || group_oam[k];
    end
    oam_after = group_oam & ~oam_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_data      <= 1'b0;
      group_oam       <= '0;
      group_oam_count <= '0;
      group_stale     <= 1'b0;
    end else if (hold) begin
      group_data      <= 1'b0;
      group_oam       <= oam_after;
      group_oam_count <= group_oam_count - 4'd1;
      group_stale     <= group_stale || flush;
    end else begin
      group_data      <= in_pending != 8'd0;
      group_oam       <= in_pending & in_oam;
      group_oam_count <= 4'($countones(in_pending & in_oam));
      group_stale     <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && drain_valid) begin
      group_path       <= drain_path;
      group_cal        <= drain_cal;
      group_blocks     <= rotated;
      group_start      <= in_pending & in_start;
      group_term       <= in_term;
      group_route_all  <= routes(in_keep_all);
      group_route_late <= routes(in_keep_late);
      group_kept_all   <= 4'($countones(in_keep_all));
      group_kept_late  <= 4'($countones(in_keep_late));
      group_some_all   <= in_keep_all != 8'd0;
      group_some_late  <= in_keep_late != 8'd0;
      group_any_start  <= in_any_start;
      for (int p = 0; p < PATHS; p++) begin
        group_select[p] <= drain_path == 5'(p);
      end
    end
  end

  // The hold is registered, one copy for each group of its loads
  logic hold_next;

  assign hold_next = hold ? group_oam_count >= 4'd3 : 4'($countones(in_pending & in_oam)) >= 4'd2;

  for (genvar c = 0; c < 4; c++) begin : g_hold
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_ready[c] <= 1'b1;
      end else begin
        drain_ready[c] <= !hold_next;
      end
    end
  end

  assign hold = !drain_ready[0];

  // KEEP STAGE
  // Drop until start: after reset, alignment loss, queue overflow and
  // region change. A group drained before a flush is dropped whole, because
  // its blocks are older than the flush and a start among them would join
  // its packet to the blocks after the flush.
  logic [PATHS-1:0] dropping;
  logic       drop_all;
  logic       drop_now;
  logic       start_seen;
  logic [63:0] route;
  logic [3:0]  kept;
  logic        some;

  always_comb begin
    drop_all   = flush || group_stale;
    drop_now   = drop_all || wr_overflow && wr_overflow_path == group_path ||
                 (group_select & (dropping | flushing)) != '0;
    start_seen = !drop_all && group_any_start;
    if (!group_data || drop_all) begin
      route = '0;
      kept  = '0;
      some  = 1'b0;
    end else if (drop_now) begin
      route = group_route_late;
      kept  = group_kept_late;
      some  = group_some_late;
    end else begin
      route = group_route_all;
      kept  = group_kept_all;
      some  = group_some_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '1;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (flush) begin
          dropping[p] <= 1'b1;
        end else if (group_data && group_select[p]) begin
          dropping[p] <= drop_now && !start_seen;
        end else if (wr_overflow && wr_overflow_path == 5'(p) || flushing[p]) begin
          dropping[p] <= 1'b1;
        end
      end
    end
  end

  // COMPACTION STAGE
  logic         out_valid;
  logic [4:0]   out_path;
  logic [3:0]   out_count;
  logic         out_cal;
  logic [63:0]  out_route;
  logic [527:0] out_blocks;
  logic [7:0]   out_start;
  logic [7:0]   out_term;
  logic [7:0]   out_oam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_oam   <= '0;
    end else begin
      out_valid <= some;
      out_oam   <= oam_now;
    end
  end

  always_ff @(posedge clk) begin
    out_route <= route;
    if (group_data || group_oam != 8'd0) begin
      out_path   <= group_path;
      out_count  <= kept;
      out_cal    <= group_cal;
      out_blocks <= group_blocks;
      out_start  <= group_start;
      out_term   <= group_term;
    end
  end

  always_comb begin
    wr_blocks = '0;
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 8; k++) begin
        if (out_route[8*m + k]) begin
          wr_blocks[72*m +: 72] = wr_blocks[72*m +: 72] |
                                  {3'd0, 1'b0, out_term[k], out_start[k], out_blocks[66*k +: 66]};
        end
      end
    end
  end

  assign wr_valid = out_valid;
  assign wr_path  = out_path;
  assign wr_count = out_count;
  assign wr_cal   = out_cal;

  // OAM PORT
  always_comb begin
    oam_block = '0;
    for (int k = 0; k < 8; k++) begin
      if (out_oam[k]) begin
        oam_block = oam_block | out_blocks[66*k +: 66];
      end
    end
  end

  assign oam_valid = out_oam != 8'd0;
  assign oam_path  = out_path;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_oam_overflow <= 1'b0;
    end else begin
      alarm_oam_overflow <= oam_valid && !oam_ready;
    end
  end

endmodule
