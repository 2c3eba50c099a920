// Receive filter: OAM extraction, idle removal, drop until start and compaction.
module rx_filter
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [4:0]   drain_path,
  input  logic [3:0]   drain_count,
  input  logic         drain_cal,
  input  logic [527:0] drain_blocks,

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
  // A group with several OAM blocks stays here for one pass per OAM block,
  // and the gather is held meanwhile.
  logic [7:0]   pending;          // blocks still to pass
  logic [4:0]   group_path;
  logic         group_cal;
  logic [527:0] group_blocks;
  logic [7:0]   group_idle;
  logic [7:0]   group_oam;
  logic [7:0]   group_start;
  logic [7:0]   group_term;
  logic         group_stale;      // taken before a flush, dropped whole

  logic [7:0] oam_left;
  logic [7:0] after_second;       // at or after the second OAM block left
  logic       hold;

  always_comb begin
    logic [1:0] seen;
    oam_left = pending & group_oam;
    seen = 2'd0;
    for (int k = 0; k < 8; k++) begin
      if (oam_left[k] && seen != 2'd2) begin
        seen = seen + 2'd1;
      end
      after_second[k] = seen == 2'd2;
    end
  end

  assign hold        = (pending & after_second) != 8'd0;
  assign drain_ready = !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_stale <= 1'b0;
    end else if (hold) begin
      group_stale <= group_stale || flush;
    end else begin
      group_stale <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (hold) begin
      pending <= pending & after_second;
    end else if (drain_valid) begin
      for (int k = 0; k < 8; k++) begin
        pending[k] <= 4'(k) < drain_count;
      end
    end else begin
      pending <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && drain_valid) begin
      group_path   <= drain_path;
      group_cal    <= drain_cal;
      group_blocks <= drain_blocks;
      for (int k = 0; k < 8; k++) begin
        group_idle[k]  <= is_idle(drain_blocks[66*k +: 66]);
        group_oam[k]   <= is_oam(drain_blocks[66*k +: 66]);
        group_start[k] <= is_start(drain_blocks[66*k +: 66]);
        group_term[k]  <= is_terminate(drain_blocks[66*k +: 66]);
      end
    end
  end

  // KEEP MASK
  logic [PATHS-1:0] dropping;
  logic [7:0] pass;               // blocks handled in this pass
  logic [7:0] before_start;       // no start block earlier in the group
  logic       drop_now;
  logic       drop_all;
  logic [7:0] keep;
  logic       start_seen;

  always_comb begin
    logic any_start;
    pass = pending & ~after_second;
    any_start = 1'b0;
    for (int k = 0; k < 8; k++) begin
      any_start = any_start || (pending[k] && group_start[k]);
      before_start[k] = !any_start;
    end
    drop_all = flush || group_stale;
    drop_now = drop_all || (wr_overflow && wr_overflow_path == group_path);
    for (int p = 0; p < PATHS; p++) begin
      if (group_path == 5'(p) && (dropping[p] || flushing[p])) begin
        drop_now = 1'b1;
      end
    end
    keep = pass & ~group_idle & ~group_oam & ~(drop_all ? 8'hFF : drop_now ? before_start : 8'd0);
    start_seen = !drop_all && (pass & group_start) != 8'd0;
  end

  // Drop until start: after reset, alignment loss, queue overflow and
  // region change. A group drained before a flush is dropped whole, because
  // its blocks are older than the flush and a start among them would join
  // its packet to the blocks after the flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '1;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (flush) begin
          dropping[p] <= 1'b1;
        end else if (pass != 8'd0 && group_path == 5'(p)) begin
          dropping[p] <= drop_now && !start_seen;
        end else if (wr_overflow && wr_overflow_path == 5'(p) || flushing[p]) begin
          dropping[p] <= 1'b1;
        end
      end
    end
  end

  // Place of each kept block after compaction
  logic [7:0][2:0] target;
  logic [3:0]      kept;

  always_comb begin
    logic [3:0] sum;
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      target[k] = sum[2:0];
      sum = sum + {3'd0, keep[k]};
    end
    kept = sum;
  end

  // COMPACTION STAGE
  logic         out_valid;
  logic [4:0]   out_path;
  logic [3:0]   out_count;
  logic         out_cal;
  logic [7:0]   out_keep;
  logic [7:0][2:0] out_target;
  logic [527:0] out_blocks;
  logic [7:0]   out_start;
  logic [7:0]   out_term;
  logic [7:0]   out_oam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_oam   <= '0;
    end else begin
      out_valid <= kept != 4'd0;
      out_oam   <= pass & group_oam;
    end
  end

  always_ff @(posedge clk) begin
    if (pass != 8'd0) begin
      out_path   <= group_path;
      out_count  <= kept;
      out_cal    <= group_cal;
      out_keep   <= keep;
      out_target <= target;
      out_blocks <= group_blocks;
      out_start  <= group_start;
      out_term   <= group_term;
    end
  end

  always_comb begin
    wr_blocks = '0;
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 8; k++) begin
        if (out_keep[k] && out_target[k] == 3'(m)) begin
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
