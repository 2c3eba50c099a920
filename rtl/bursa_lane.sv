// Lane partition: capture, lane FIFOs, overhead lock and realignment, transmit framing and launch.
module bursa_lane
  import bursa_pkg::*;
(
  // LANE PINS
  input  logic [263:0] rx_data,
  input  logic         rx_fclk,
  output logic [263:0] tx_data,
  output logic         tx_fclk,
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         rx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // RECEIVE ENTRIES
  output logic         rx_entry_valid,
  output logic [263:0] rx_entry_data,
  output logic         rx_entry_start,
  output logic         rx_entry_cal,
  output logic         rx_entry_cr,
  output logic         rx_entry_ca,
  output logic         rx_entry_cal_ok,
  output logic [3:0]   rx_entry_idle,
  output logic [3:0]   rx_entry_oam,
  output logic [3:0]   rx_entry_err,
  // TRANSMIT ENTRIES
  input  logic         tx_entry_valid,
  output logic         tx_entry_ready,
  input  logic [263:0] tx_entry_data,
  input  logic         tx_entry_start,
  input  logic         tx_entry_cal,
  input  logic         tx_entry_cr,
  input  logic         tx_entry_ca,
  // CONFIGURATION AND STATUS
  input  logic [9:0]   lane_config_interval,
  input  logic [1:0]   lane_config_lane,
  output logic         lane_status_locked,
  output logic         lane_status_rx_reset,
  output logic         lane_status_tx_reset,
  output logic         lane_status_oh_bad,
  output logic         lane_status_oh_miss,
  output logic [2:0]   lane_status_blk_err,
  output logic         lane_status_rx_overflow,
  output logic         lane_status_tx_underrun
);

  // SCAN
  // The chains are stitched by scan insertion in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 8'd0;

  // CLOCKS
  logic rx_clock;
  logic tx_clock;

  clock_mux u_rx_clock_mux (
    .clk_func  (rx_fclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  clock_mux u_tx_clock_mux (
    .clk_func  (tx_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  clock_forward u_tx_forward (
    .clk_in  (tx_clock),
    .clk_out (tx_fclk)
  );

  // RESETS
  // A FIFO side is held in reset by the reset of either of its domains, so
  // each pair of resets is combined before it is synchronized.
  logic rx_side_rst_n;
  logic tx_side_rst_n;
  logic rx_write_rst_n;
  logic rx_core_rst_n;
  logic tx_core_rst_n;
  logic tx_read_rst_n;

  assign rx_side_rst_n = rx_rst_n & core_rst_n;
  assign tx_side_rst_n = tx_rst_n & core_rst_n;

  reset_synchronizer u_rx_write_reset (
    .clk       (rx_clock),
    .rst_n_in  (rx_side_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_write_rst_n)
  );

  reset_synchronizer u_rx_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rx_side_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_core_rst_n)
  );

  reset_synchronizer u_tx_core_reset (
    .clk       (core_clk),
    .rst_n_in  (tx_side_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_core_rst_n)
  );

  reset_synchronizer u_tx_read_reset (
    .clk       (tx_clock),
    .rst_n_in  (tx_side_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_read_rst_n)
  );

  // CONFIGURATION REGISTERS
  logic [9:0] interval;
  logic [1:0] lane;

  always_ff @(posedge core_clk) begin
    interval <= lane_config_interval;
    lane     <= lane_config_lane;
  end

  // RECEIVE
  logic [283:0] rx_fifo_write_data;
  logic         rx_fifo_full;
  logic         rx_fifo_empty;
  logic         rx_fifo_read;
  logic [283:0] rx_fifo_data;
  logic         rx_overflow_toggle;

  lane_rx_capture u_rx_capture (
    .clk             (rx_clock),
    .rst_n           (rx_write_rst_n),
    .rx_data         (rx_data),
    .fifo_full       (rx_fifo_full),
    .fifo_data       (rx_fifo_write_data),
    .overflow_toggle (rx_overflow_toggle)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(284), .POINTER(5)) u_rx_fifo (
    .write_clk   (rx_clock),
    .write_rst_n (rx_write_rst_n),
    .write       (1'b1),
    .write_data  (rx_fifo_write_data),
    .full        (rx_fifo_full),
    .write_used  (),
    .read_clk    (core_clk),
    .read_rst_n  (rx_core_rst_n),
    .read        (rx_fifo_read),
    .read_data   (rx_fifo_data),
    .empty       (rx_fifo_empty),
    .read_used   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  lane_rx_align u_rx_align (
    .clk          (core_clk),
    .rst_n        (rx_core_rst_n),
    .interval     (interval),
    .lane         (lane),
    .fifo_empty   (rx_fifo_empty),
    .fifo_data    (rx_fifo_data),
    .fifo_read    (rx_fifo_read),
    .entry_valid  (rx_entry_valid),
    .entry_data   (rx_entry_data),
    .entry_start  (rx_entry_start),
    .entry_cal    (rx_entry_cal),
    .entry_cr     (rx_entry_cr),
    .entry_ca     (rx_entry_ca),
    .entry_cal_ok (rx_entry_cal_ok),
    .entry_idle   (rx_entry_idle),
    .entry_oam    (rx_entry_oam),
    .entry_err    (rx_entry_err),
    .locked       (lane_status_locked),
    .oh_bad       (lane_status_oh_bad),
    .oh_miss      (lane_status_oh_miss),
    .blk_err      (lane_status_blk_err)
  );

  // TRANSMIT
  logic         tx_fifo_write;
  logic [279:0] tx_fifo_write_data;
  logic [11:0]  tx_fifo_write_used;
  logic [11:0]  tx_fifo_read_used;
  logic [279:0] tx_fifo_head;
  logic         tx_advance;
  logic         tx_read;
  logic         tx_gap;
  logic [263:0] tx_word;
  logic         tx_underrun_toggle;

  lane_tx_accept u_tx_accept (
    .clk            (core_clk),
    .rst_n          (tx_core_rst_n),
    .tx_entry_valid (tx_entry_valid),
    .tx_entry_ready (tx_entry_ready),
    .tx_entry_data  (tx_entry_data),
    .tx_entry_start (tx_entry_start),
    .tx_entry_cal   (tx_entry_cal),
    .tx_entry_cr    (tx_entry_cr),
    .tx_entry_ca    (tx_entry_ca),
    .interval       (interval),
    .lane           (lane),
    .fifo_used      (tx_fifo_write_used),
    .fifo_write     (tx_fifo_write),
    .fifo_data      (tx_fifo_write_data)
  );

  // The read side may run up to 1024 entries ahead of the writer, so the
  // pointers are wide enough to tell that from a full FIFO.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(280), .POINTER(12)) u_tx_fifo (
    .write_clk   (core_clk),
    .write_rst_n (tx_core_rst_n),
    .write       (tx_fifo_write),
    .write_data  (tx_fifo_write_data),
    .full        (),
    .write_used  (tx_fifo_write_used),
    .read_clk    (tx_clock),
    .read_rst_n  (tx_read_rst_n),
    .read        (tx_read),
    .read_data   (tx_fifo_head),
    .empty       (),
    .read_used   (tx_fifo_read_used)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  lane_tx_frame u_tx_frame (
    .clk       (tx_clock),
    .rst_n     (tx_read_rst_n),
    .advance   (tx_advance),
    .head      (tx_fifo_head),
    .fifo_used (tx_fifo_read_used),
    .read      (tx_read),
    .gap       (tx_gap),
    .word      (tx_word)
  );

  lane_tx_launch u_tx_launch (
    .clk             (tx_clock),
    .rst_n           (tx_read_rst_n),
    .fifo_used       (tx_fifo_read_used),
    .advance         (tx_advance),
    .gap             (tx_gap),
    .word            (tx_word),
    .tx_data         (tx_data),
    .underrun_toggle (tx_underrun_toggle)
  );

  // STATUS CROSSINGS
  logic rx_overflow_synced;
  logic rx_overflow_seen;
  logic tx_underrun_synced;
  logic tx_underrun_seen;

  synchronizer #(.WIDTH(1)) u_rx_overflow_sync (
    .clk   (core_clk),
    .rst_n (rx_core_rst_n),
    .d     (rx_overflow_toggle),
    .q     (rx_overflow_synced)
  );

  synchronizer #(.WIDTH(1)) u_tx_underrun_sync (
    .clk   (core_clk),
    .rst_n (tx_core_rst_n),
    .d     (tx_underrun_toggle),
    .q     (tx_underrun_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!rx_core_rst_n) begin
      rx_overflow_seen        <= 1'b0;
      lane_status_rx_overflow <= 1'b0;
    end else begin
      rx_overflow_seen        <= rx_overflow_synced;
      lane_status_rx_overflow <= rx_overflow_synced ^ rx_overflow_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tx_core_rst_n) begin
      tx_underrun_seen        <= 1'b0;
      lane_status_tx_underrun <= 1'b0;
    end else begin
      tx_underrun_seen        <= tx_underrun_synced;
      lane_status_tx_underrun <= tx_underrun_synced ^ tx_underrun_seen;
    end
  end

  // The reset synchronizer outputs are already in core_clk, so these
  // reports need no synchronizer of their own.
  always_ff @(posedge core_clk) begin
    lane_status_rx_reset <= !rx_core_rst_n;
    lane_status_tx_reset <= !tx_core_rst_n;
  end

endmodule
