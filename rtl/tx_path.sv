// Transmit path of the top: demap input, transmit path queue, scatter, packer and calendar switch.
module tx_path
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ready_rst_n,     // reset leaf that gates demap_ready

  input  logic [527:0]        demap_data,
  input  logic [4:0]          demap_path,
  input  logic                demap_valid,
  output logic                demap_ready,

  output logic [3:0]          tx_entry_valid,
  output logic [4*264-1:0]    tx_entry_data,
  output logic [3:0]          tx_entry_start,
  output logic [3:0]          tx_entry_cal,
  output logic [3:0]          tx_entry_cr,
  output logic [3:0]          tx_entry_ca,
  input  logic [3:0]          tx_entry_ready,
  input  logic [3:0]          lane_tx_reset,

  input  logic [479:0]        tx_cal_a,
  input  logic [479:0]        tx_cal_b,
  input  logic [PATHS*7-1:0]  tx_region_base,
  input  logic [PATHS*8-1:0]  tx_region_rows,
  input  logic [9:0]          oh_interval,

  input  logic                rx_accept,
  input  logic                tx_switch_request,
  input  logic                oh_strobe,
  input  logic                rx_cal,
  input  logic                rx_cr,
  input  logic                rx_ca,

  input  logic                oam_tx_valid,
  input  logic [65:0]         oam_tx_block,
  input  logic [4:0]          oam_tx_path,
  output logic                oam_tx_pop,

  output logic                tx_cal,
  output logic                tx_switch_pending,
  output logic                cr_sent,
  output logic                ca_sent,
  output logic                alarm_queue_overflow,
  output logic                alarm_underrun,
  output logic                alarm_unexpected_switch,
  output logic                alarm_oam_discard,
  output logic                demap_drop,
  output logic [PATHS*11-1:0] tx_held
);

  // DEMAP INPUT
  logic [PATHS-1:0] enabled;
  logic [PATHS-1:0] flushing;
  logic [PATHS-1:0] packet_open;
  logic             wr_valid;
  logic [4:0]       wr_path;
  logic [3:0]       wr_count;
  logic [575:0]     wr_blocks;
  logic             wr_overflow;
  logic [4:0]       wr_overflow_path;
  logic             wr_dropped;
  logic             update_valid;
  logic [4:0]       update_path;
  logic [3:0]       update_count;
  logic             update_start;
  logic [2:0]       update_start_index;
  logic             update_tagged;
  logic             update_open;
  logic             demap_overflow;
  logic             region_fault;

  demap_input #(.PATHS(PATHS)) u_demap (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ready_rst_n          (ready_rst_n),
    .demap_data           (demap_data),
    .demap_path           (demap_path),
    .demap_valid          (demap_valid),
    .demap_ready          (demap_ready),
    .enabled              (enabled),
    .flushing             (flushing),
    .packet_open          (packet_open),
    .wr_valid             (wr_valid),
    .wr_path              (wr_path),
    .wr_count             (wr_count),
    .wr_blocks            (wr_blocks),
    .wr_overflow          (wr_overflow),
    .wr_overflow_path     (wr_overflow_path),
    .wr_dropped           (wr_dropped),
    .update_valid         (update_valid),
    .update_path          (update_path),
    .update_count         (update_count),
    .update_start         (update_start),
    .update_start_index   (update_start_index),
    .update_tagged        (update_tagged),
    .update_open          (update_open),
    .demap_drop           (demap_drop),
    .alarm_queue_overflow (demap_overflow)
  );

  assign alarm_queue_overflow = demap_overflow | region_fault;

  // PATH QUEUE
  logic             rd_valid;
  logic [4:0]       rd_path;
  logic [3:0]       rd_count;
  logic             rd_data_valid;
  logic [4:0]       rd_data_path;
  logic [3:0]       rd_data_count;
  logic [575:0]     rd_data_blocks;

  /* verilator lint_off PINCONNECTEMPTY */
  path_queue #(.PATHS(PATHS), .HOLD_READ(0)) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .region_base      (tx_region_base),
    .region_rows      (tx_region_rows),
    .wr_valid         (wr_valid),
    .wr_path          (wr_path),
    .wr_count         (wr_count),
    .wr_blocks        (wr_blocks),
    .wr_cal           (1'b0),
    .wr_overflow      (wr_overflow),
    .wr_overflow_path (wr_overflow_path),
    .wr_dropped       (wr_dropped),
    .wr_dropped_path  (),
    .rd_valid         (rd_valid),
    .rd_path          (rd_path),
    .rd_count         (rd_count),
    .rd_data_valid    (rd_data_valid),
    .rd_data_path     (rd_data_path),
    .rd_data_count    (rd_data_count),
    .rd_data_blocks   (rd_data_blocks),
    .rd_data_squashed (),
    .ret_valid        (1'b0),
    .ret_path         (5'd0),
    .ret_count        (4'd0),
    .held             (tx_held),
    .terms_written    (),
    .last_cal         (),
    .enabled          (enabled),
    .flushing         (flushing),
    .region_fault     (region_fault)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CALENDAR SWITCH
  logic period_begin;
  logic period_cal;

  calendar_control u_calendar (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .tx_switch_request       (tx_switch_request),
    .rx_accept               (rx_accept),
    .oh_strobe               (oh_strobe),
    .rx_cal                  (rx_cal),
    .rx_cr                   (rx_cr),
    .rx_ca                   (rx_ca),
    .period_begin            (period_begin),
    .period_cal              (period_cal),
    .tx_cal                  (tx_cal),
    .cr_sent                 (cr_sent),
    .ca_sent                 (ca_sent),
    .tx_switch_pending       (tx_switch_pending),
    .alarm_unexpected_switch (alarm_unexpected_switch)
  );

  // WORD SEQUENCE
  logic               advance;
  logic               cur_valid;
  logic [47:0]        cur_entry;
  logic [23:0]        cur_rank;
  logic [PATHS*4-1:0] cur_count;
  logic [PATHS*4-1:0] next_count;
  logic               cur_odd;
  logic               cur_period_start;

  word_info #(.PATHS(PATHS)) u_info (
    .clk              (clk),
    .rst_n            (rst_n),
    .tx_cal_a         (tx_cal_a),
    .tx_cal_b         (tx_cal_b),
    .oh_interval      (oh_interval),
    .period_begin     (period_begin),
    .period_cal       (period_cal),
    .tx_cal           (tx_cal),
    .advance          (advance),
    .cur_valid        (cur_valid),
    .cur_entry        (cur_entry),
    .cur_rank         (cur_rank),
    .cur_count        (cur_count),
    .next_count       (next_count),
    .cur_odd          (cur_odd),
    .cur_period_start (cur_period_start)
  );

  // SCATTER
  logic         credit_ok;
  logic         line_ahead;
  logic         word_soon_valid;
  logic         word_soon_odd;
  logic         word_valid;
  logic [527:0] word_data;
  logic         word_period_start;

  scatter #(.PATHS(PATHS)) u_scatter (
    .clk                (clk),
    .rst_n              (rst_n),
    .cur_valid          (cur_valid),
    .cur_entry          (cur_entry),
    .cur_rank           (cur_rank),
    .cur_count          (cur_count),
    .next_count         (next_count),
    .cur_odd            (cur_odd),
    .cur_period_start   (cur_period_start),
    .credit_ok          (credit_ok),
    .line_ahead         (line_ahead),
    .advance            (advance),
    .held               (tx_held),
    .update_valid       (update_valid),
    .update_path        (update_path),
    .update_count       (update_count),
    .update_start       (update_start),
    .update_start_index (update_start_index),
    .update_tagged      (update_tagged),
    .update_open        (update_open),
    .enabled            (enabled),
    .flushing           (flushing),
    .packet_open        (packet_open),
    .rd_valid           (rd_valid),
    .rd_path            (rd_path),
    .rd_count           (rd_count),
    .rd_data_valid      (rd_data_valid),
    .rd_data_path       (rd_data_path),
    .rd_data_count      (rd_data_count),
    .rd_data_blocks     (rd_data_blocks),
    .oam_tx_valid       (oam_tx_valid),
    .oam_tx_block       (oam_tx_block),
    .oam_tx_path        (oam_tx_path),
    .oam_tx_pop         (oam_tx_pop),
    .word_soon_valid    (word_soon_valid),
    .word_soon_odd      (word_soon_odd),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_period_start  (word_period_start),
    .alarm_underrun     (alarm_underrun),
    .alarm_oam_discard  (alarm_oam_discard)
  );

  // PACKER
  tx_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .word_soon_valid   (word_soon_valid),
    .word_soon_odd     (word_soon_odd),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_period_start (word_period_start),
    .tx_cal            (tx_cal),
    .cr_sent           (cr_sent),
    .ca_sent           (ca_sent),
    .advance           (advance),
    .credit_ok         (credit_ok),
    .line_ahead        (line_ahead),
    .tx_entry_valid    (tx_entry_valid),
    .tx_entry_data     (tx_entry_data),
    .tx_entry_start    (tx_entry_start),
    .tx_entry_cal      (tx_entry_cal),
    .tx_entry_cr       (tx_entry_cr),
    .tx_entry_ca       (tx_entry_ca),
    .tx_entry_ready    (tx_entry_ready),
    .lane_tx_reset     (lane_tx_reset)
  );

endmodule
