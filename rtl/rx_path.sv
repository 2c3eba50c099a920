// Receive path from the lane entries to the framer map port.
module rx_path
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic                 clk,
  input  logic [3:0]           lane_rst_n,     // deskew buffers, one per lane column
  input  logic                 deskew_rst_n,   // deskew control and word register
  input  logic [3:0]           gather_rst_n,   // gather paths by half, preparation, input and drain
  input  logic                 queue_rst_n,    // filter and path queue
  input  logic                 map_rst_n,      // scheduler and map output

  input  logic [3:0]           rx_entry_valid,
  input  logic [4*264-1:0]     rx_entry_data,
  input  logic [3:0]           rx_entry_start,
  input  logic [3:0]           rx_entry_cal,
  input  logic [3:0]           rx_entry_cal_ok,
  input  logic [3:0]           rx_entry_cr,
  input  logic [3:0]           rx_entry_ca,
  input  logic [15:0]          rx_entry_idle,
  input  logic [15:0]          rx_entry_oam,
  input  logic [15:0]          rx_entry_err,
  input  logic [3:0]           lane_locked,
  input  logic [3:0]           lane_rx_reset,
  input  logic [9:0]           oh_interval,

  output logic [527:0]         map_data,
  output logic [4:0]           map_path,
  output logic                 map_valid,
  input  logic                 map_ready,

  input  logic [479:0]         rx_cal_a,
  input  logic [479:0]         rx_cal_b,
  input  logic [PATHS*7-1:0]   rx_region_base,
  input  logic [PATHS*8-1:0]   rx_region_rows,
  input  logic [PATHS*16-1:0]  rate_a,
  input  logic [PATHS*16-1:0]  rate_b,

  output logic                 oam_rx_valid,
  output logic [65:0]          oam_rx_block,
  output logic [4:0]           oam_rx_path,
  input  logic                 oam_rx_ready,

  output logic                 oh_strobe,
  output logic                 rx_cal,
  output logic                 rx_cr,
  output logic                 rx_ca,
  output logic                 aligned,
  output logic                 alarm_no_majority,
  output logic                 alarm_range,
  output logic                 alarm_misaligned,
  output logic                 alarm_overflow,
  output logic                 alarm_queue_overflow,
  output logic                 alarm_underrun,
  output logic                 alarm_oam_overflow,
  output logic [PATHS*11-1:0]  rx_held
);

  // DESKEW
  // The words cross from the lane columns to the gather against credits,
  // which cover the trip there and back.
  localparam int CREDITS = 6;

  logic         word_valid;
  logic [3:0]   credit_return;
  logic [527:0] word_blocks;
  logic [7:0]   word_idle;
  logic [7:0]   word_oam;
  logic [3:0]   word_index;
  logic         word_cal;
  logic         flush;

  /* verilator lint_off PINCONNECTEMPTY */
  deskew #(.CREDITS(CREDITS)) u_deskew (
    .clk               (clk),
    .rst_n             (deskew_rst_n),
    .lane_rst_n        (lane_rst_n),
    .rx_entry_valid    (rx_entry_valid),
    .rx_entry_data     (rx_entry_data),
    .rx_entry_start    (rx_entry_start),
    .rx_entry_cal      (rx_entry_cal),
    .rx_entry_cal_ok   (rx_entry_cal_ok),
    .rx_entry_cr       (rx_entry_cr),
    .rx_entry_ca       (rx_entry_ca),
    .rx_entry_idle     (rx_entry_idle),
    .rx_entry_oam      (rx_entry_oam),
    .rx_entry_err      (rx_entry_err),
    .lane_locked       (lane_locked),
    .lane_rx_reset     (lane_rx_reset),
    .oh_interval       (oh_interval),
    .word_valid        (word_valid),
    .credit_return     (credit_return),
    .word_blocks       (word_blocks),
    .word_idle         (word_idle),
    .word_oam          (word_oam),
    .word_err          (),
    .word_index        (word_index),
    .word_period_start (),
    .word_cal          (word_cal),
    .flush             (flush),
    .aligned           (aligned),
    .oh_strobe         (oh_strobe),
    .rx_cal            (rx_cal),
    .rx_cr             (rx_cr),
    .rx_ca             (rx_ca),
    .alarm_no_majority (alarm_no_majority),
    .alarm_range       (alarm_range),
    .alarm_misaligned  (alarm_misaligned),
    .alarm_overflow    (alarm_overflow)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // GATHER AND FILTER
  logic         drain_valid;
  logic [3:0]   drain_ready;
  logic [4:0]   drain_path;
  logic [3:0]   drain_count;
  logic         drain_cal;
  logic [527:0] drain_columns;
  logic [31:0]  drain_class;
  logic [63:0]  drain_shift;

  logic         gather_flush;

  gather #(.PATHS(PATHS), .CREDITS(CREDITS)) u_gather (
    .clk           (clk),
    .rst_n         (gather_rst_n),
    .in_valid      (word_valid),
    .in_blocks     (word_blocks),
    .in_idle       (word_idle),
    .in_oam        (word_oam),
    .in_index      (word_index),
    .in_cal        (word_cal),
    .in_flush      (flush),
    .credit_return (credit_return),
    .flush_filter  (gather_flush),
    .cal_a        (rx_cal_a),
    .cal_b        (rx_cal_b),
    .drain_ready  (drain_ready),
    .drain_valid  (drain_valid),
    .drain_path   (drain_path),
    .drain_count  (drain_count),
    .drain_cal     (drain_cal),
    .drain_columns (drain_columns),
    .drain_class   (drain_class),
    .drain_shift   (drain_shift)
  );

  logic         wr_valid;
  logic [4:0]   wr_path;
  logic [3:0]   wr_count;
  logic [575:0] wr_blocks;
  logic         wr_cal;
  logic         wr_overflow;
  logic [4:0]   wr_overflow_path;
  logic [PATHS-1:0] flushing;

  rx_filter #(.PATHS(PATHS)) u_filter (
    .clk                (clk),
    .rst_n              (queue_rst_n),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_path         (drain_path),
    .drain_count        (drain_count),
    .drain_cal          (drain_cal),
    .drain_columns      (drain_columns),
    .drain_class        (drain_class),
    .drain_shift        (drain_shift),
    .flush              (gather_flush),
    .flushing           (flushing),
    .wr_overflow        (wr_overflow),
    .wr_overflow_path   (wr_overflow_path),
    .wr_valid           (wr_valid),
    .wr_path            (wr_path),
    .wr_count           (wr_count),
    .wr_blocks          (wr_blocks),
    .wr_cal             (wr_cal),
    .oam_valid          (oam_rx_valid),
    .oam_block          (oam_rx_block),
    .oam_path           (oam_rx_path),
    .oam_ready          (oam_rx_ready),
    .alarm_oam_overflow (alarm_oam_overflow)
  );

  // PATH QUEUE
  logic                rd_valid;
  logic [4:0]          rd_path;
  logic [3:0]          rd_count;
  logic [575:0]        rd_data_blocks;
  logic                ret_valid;
  logic [4:0]          ret_path;
  logic [3:0]          ret_count;
  logic [PATHS*11-1:0] terms_written;
  logic [PATHS-1:0]    last_cal;
  logic [PATHS-1:0]    enabled;
  logic                region_fault;

  /* verilator lint_off PINCONNECTEMPTY */
  // The scheduler gives a read back two cycles after its data, since its
  // walk over the places read takes two stages.
  path_queue #(.PATHS(PATHS), .GIVE_BACK(2)) u_queue (
    .clk              (clk),
    .rst_n            (queue_rst_n),
    .region_base      (rx_region_base),
    .region_rows      (rx_region_rows),
    .wr_valid         (wr_valid),
    .wr_path          (wr_path),
    .wr_count         (wr_count),
    .wr_blocks        (wr_blocks),
    .wr_cal           (wr_cal),
    .wr_overflow      (wr_overflow),
    .wr_overflow_path (wr_overflow_path),
    .wr_dropped       (),
    .wr_dropped_path  (),
    .rd_valid         (rd_valid),
    .rd_path          (rd_path),
    .rd_count         (rd_count),
    .rd_data_valid    (),
    .rd_data_path     (),
    .rd_data_count    (),
    .rd_data_blocks   (rd_data_blocks),
    .rd_data_squashed (),
    .ret_valid        (ret_valid),
    .ret_path         (ret_path),
    .ret_count        (ret_count),
    .held             (rx_held),
    .terms_written    (terms_written),
    .last_cal         (last_cal),
    .enabled          (enabled),
    .flushing         (flushing),
    .region_fault     (region_fault)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign alarm_queue_overflow = wr_overflow || region_fault;

  // MAP SCHEDULER AND OUTPUT
  logic         word_accept;
  logic         stalled;
  logic [1:0]   stored;
  logic         out_valid;
  logic [4:0]   out_path;
  logic [527:0] out_blocks;

  map_scheduler #(.PATHS(PATHS)) u_scheduler (
    .clk            (clk),
    .rst_n          (map_rst_n),
    .rate_a         (rate_a),
    .rate_b         (rate_b),
    .held           (rx_held),
    .terms_written  (terms_written),
    .last_cal       (last_cal),
    .enabled        (enabled),
    .flushing       (flushing),
    .rd_valid       (rd_valid),
    .rd_path        (rd_path),
    .rd_count       (rd_count),
    .rd_data_blocks (rd_data_blocks),
    .ret_valid      (ret_valid),
    .ret_path       (ret_path),
    .ret_count      (ret_count),
    .word_accept    (word_accept),
    .stalled        (stalled),
    .stored         (stored),
    .word_valid     (out_valid),
    .word_path      (out_path),
    .word_blocks    (out_blocks),
    .alarm_underrun (alarm_underrun)
  );

  map_output u_output (
    .clk         (clk),
    .rst_n       (map_rst_n),
    .word_valid  (out_valid),
    .word_path   (out_path),
    .word_blocks (out_blocks),
    .word_accept (word_accept),
    .stalled     (stalled),
    .stored      (stored),
    .map_data    (map_data),
    .map_path    (map_path),
    .map_valid   (map_valid),
    .map_ready   (map_ready)
  );

endmodule
