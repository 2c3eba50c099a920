// Bursa-MAP top level: four lane partitions, the receive and transmit paths and the register block.
module bursa_map #(
  parameter int PATHS = 8
) (
  // LANE 0
  input  logic [263:0] rx_data0,
  input  logic         rx_fclk0,
  output logic [263:0] tx_data0,
  output logic         tx_fclk0,

  // LANE 1
  input  logic [263:0] rx_data1,
  input  logic         rx_fclk1,
  output logic [263:0] tx_data1,
  output logic         tx_fclk1,

  // LANE 2
  input  logic [263:0] rx_data2,
  input  logic         rx_fclk2,
  output logic [263:0] tx_data2,
  output logic         tx_fclk2,

  // LANE 3
  input  logic [263:0] rx_data3,
  input  logic         rx_fclk3,
  output logic [263:0] tx_data3,
  output logic         tx_fclk3,

  // MAP TO FRAMER
  output logic [527:0] map_data,
  output logic [4:0]   map_path,
  output logic         map_valid,
  input  logic         map_ready,

  // DEMAP FROM FRAMER
  input  logic [527:0] demap_data,
  input  logic [4:0]   demap_path,
  input  logic         demap_valid,
  output logic         demap_ready,

  // AHB-LITE
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // CLOCKS, RESETS, TEST
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         hresetn,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // CORE RESET
  // One leaf per region: the deskew buffers of each lane column, the deskew
  // control, four in the gather, the filter with the receive queue, the map,
  // the transmit path and the registers. One more gates demap_ready, so that
  // the ready pin falls as soon as core_rst_n does.
  logic [3:0] rst_n_lane;
  logic       rst_n_deskew;
  logic [3:0] rst_n_gather;
  logic       rst_n_queue;
  logic       rst_n_map;
  logic       rst_n_tx;
  logic       rst_n_regs;
  logic       rst_n_demap;

  reset_synchronizer #(.LEAVES(14)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out ({rst_n_demap, rst_n_regs, rst_n_tx, rst_n_map, rst_n_queue, rst_n_gather, rst_n_deskew, rst_n_lane})
  );

  // AHB CLOCK
  logic ahb_clk;

  clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clk)
  );

  // LANE BUSES
  logic [263:0]  rx_data_lane   [4];
  logic [263:0]  tx_data_lane   [4];
  logic [3:0]    rx_fclk_lane;
  logic [3:0]    tx_fclk_lane;
  logic [3:0]    rx_rst_n_lane;

  logic [3:0]       rx_entry_valid;
  logic [4*264-1:0] rx_entry_data;
  logic [3:0]       rx_entry_start;
  logic [3:0]       rx_entry_cal;
  logic [3:0]       rx_entry_cal_ok;
  logic [3:0]       rx_entry_cr;
  logic [3:0]       rx_entry_ca;
  logic [15:0]      rx_entry_idle;
  logic [15:0]      rx_entry_oam;
  logic [15:0]      rx_entry_err;

  logic [3:0]       tx_entry_valid;
  logic [3:0]       tx_entry_ready;
  logic [4*264-1:0] tx_entry_data;
  logic [3:0]       tx_entry_start;
  logic [3:0]       tx_entry_cal;
  logic [3:0]       tx_entry_cr;
  logic [3:0]       tx_entry_ca;

  logic [9:0]       lane_config_interval;
  logic [9:0]       lane_interval [4];   // a copy at each partition
  logic [3:0]       lane_status_locked;
  logic [3:0]       lane_status_rx_reset;
  logic [3:0]       lane_status_tx_reset;
  logic [3:0]       lane_status_oh_bad;
  logic [3:0]       lane_status_oh_miss;
  logic [11:0]      lane_status_blk_err;
  logic [3:0]       lane_status_rx_overflow;
  logic [3:0]       lane_status_tx_underrun;

  assign rx_data_lane[0] = rx_data0;
  assign rx_data_lane[1] = rx_data1;
  assign rx_data_lane[2] = rx_data2;
  assign rx_data_lane[3] = rx_data3;
  assign rx_fclk_lane    = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign rx_rst_n_lane   = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  assign tx_data0 = tx_data_lane[0];
  assign tx_data1 = tx_data_lane[1];
  assign tx_data2 = tx_data_lane[2];
  assign tx_data3 = tx_data_lane[3];
  assign {tx_fclk3, tx_fclk2, tx_fclk1, tx_fclk0} = tx_fclk_lane;

  // Top chains 0 to 15 are stitched by the flow.
  assign scan_out[15:0] = 16'd0;

  // Each partition takes the interval from a register of its own, since the
  // register file lies at the east end of the die.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n_lane[lane]) begin
        lane_interval[lane] <= 10'd1023;
      end else begin
        lane_interval[lane] <= lane_config_interval;
      end
    end
  end

  // LANE PARTITIONS
  bursa_lane u_lane0 (
    .rx_data                 (rx_data_lane[0]),
    .rx_fclk                 (rx_fclk_lane[0]),
    .tx_data                 (tx_data_lane[0]),
    .tx_fclk                 (tx_fclk_lane[0]),
    .core_clk                (core_clk),
    .tx_clk                  (tx_clk),
    .core_rst_n              (core_rst_n),
    .tx_rst_n                (tx_rst_n),
    .rx_rst_n                (rx_rst_n_lane[0]),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[16 +: 8]),
    .scan_out                (scan_out[16 +: 8]),
    .rx_entry_valid          (rx_entry_valid[0]),
    .rx_entry_data           (rx_entry_data[0 +: 264]),
    .rx_entry_start          (rx_entry_start[0]),
    .rx_entry_cal            (rx_entry_cal[0]),
    .rx_entry_cal_ok         (rx_entry_cal_ok[0]),
    .rx_entry_cr             (rx_entry_cr[0]),
    .rx_entry_ca             (rx_entry_ca[0]),
    .rx_entry_idle           (rx_entry_idle[0 +: 4]),
    .rx_entry_oam            (rx_entry_oam[0 +: 4]),
    .rx_entry_err            (rx_entry_err[0 +: 4]),
    .tx_entry_valid          (tx_entry_valid[0]),
    .tx_entry_ready          (tx_entry_ready[0]),
    .tx_entry_data           (tx_entry_data[0 +: 264]),
    .tx_entry_start          (tx_entry_start[0]),
    .tx_entry_cal            (tx_entry_cal[0]),
    .tx_entry_cr             (tx_entry_cr[0]),
    .tx_entry_ca             (tx_entry_ca[0]),
    .lane_config_interval    (lane_interval[0]),
    .lane_config_lane        (2'd0),
    .lane_status_locked      (lane_status_locked[0]),
    .lane_status_rx_reset    (lane_status_rx_reset[0]),
    .lane_status_tx_reset    (lane_status_tx_reset[0]),
    .lane_status_oh_bad      (lane_status_oh_bad[0]),
    .lane_status_oh_miss     (lane_status_oh_miss[0]),
    .lane_status_blk_err     (lane_status_blk_err[0 +: 3]),
    .lane_status_rx_overflow (lane_status_rx_overflow[0]),
    .lane_status_tx_underrun (lane_status_tx_underrun[0])
  );

  bursa_lane u_lane1 (
    .rx_data                 (rx_data_lane[1]),
    .rx_fclk                 (rx_fclk_lane[1]),
    .tx_data                 (tx_data_lane[1]),
    .tx_fclk                 (tx_fclk_lane[1]),
    .core_clk                (core_clk),
    .tx_clk                  (tx_clk),
    .core_rst_n              (core_rst_n),
    .tx_rst_n                (tx_rst_n),
    .rx_rst_n                (rx_rst_n_lane[1]),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[24 +: 8]),
    .scan_out                (scan_out[24 +: 8]),
    .rx_entry_valid          (rx_entry_valid[1]),
    .rx_entry_data           (rx_entry_data[264 +: 264]),
    .rx_entry_start          (rx_entry_start[1]),
    .rx_entry_cal            (rx_entry_cal[1]),
    .rx_entry_cal_ok         (rx_entry_cal_ok[1]),
    .rx_entry_cr             (rx_entry_cr[1]),
    .rx_entry_ca             (rx_entry_ca[1]),
    .rx_entry_idle           (rx_entry_idle[4 +: 4]),
    .rx_entry_oam            (rx_entry_oam[4 +: 4]),
    .rx_entry_err            (rx_entry_err[4 +: 4]),
    .tx_entry_valid          (tx_entry_valid[1]),
    .tx_entry_ready          (tx_entry_ready[1]),
    .tx_entry_data           (tx_entry_data[264 +: 264]),
    .tx_entry_start          (tx_entry_start[1]),
    .tx_entry_cal            (tx_entry_cal[1]),
    .tx_entry_cr             (tx_entry_cr[1]),
    .tx_entry_ca             (tx_entry_ca[1]),
    .lane_config_interval    (lane_interval[1]),
    .lane_config_lane        (2'd1),
    .lane_status_locked      (lane_status_locked[1]),
    .lane_status_rx_reset    (lane_status_rx_reset[1]),
    .lane_status_tx_reset    (lane_status_tx_reset[1]),
    .lane_status_oh_bad      (lane_status_oh_bad[1]),
    .lane_status_oh_miss     (lane_status_oh_miss[1]),
    .lane_status_blk_err     (lane_status_blk_err[3 +: 3]),
    .lane_status_rx_overflow (lane_status_rx_overflow[1]),
    .lane_status_tx_underrun (lane_status_tx_underrun[1])
  );

  bursa_lane u_lane2 (
    .rx_data                 (rx_data_lane[2]),
    .rx_fclk                 (rx_fclk_lane[2]),
    .tx_data                 (tx_data_lane[2]),
    .tx_fclk                 (tx_fclk_lane[2]),
    .core_clk                (core_clk),
    .tx_clk                  (tx_clk),
    .core_rst_n              (core_rst_n),
    .tx_rst_n                (tx_rst_n),
    .rx_rst_n                (rx_rst_n_lane[2]),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[32 +: 8]),
    .scan_out                (scan_out[32 +: 8]),
    .rx_entry_valid          (rx_entry_valid[2]),
    .rx_entry_data           (rx_entry_data[528 +: 264]),
    .rx_entry_start          (rx_entry_start[2]),
    .rx_entry_cal            (rx_entry_cal[2]),
    .rx_entry_cal_ok         (rx_entry_cal_ok[2]),
    .rx_entry_cr             (rx_entry_cr[2]),
    .rx_entry_ca             (rx_entry_ca[2]),
    .rx_entry_idle           (rx_entry_idle[8 +: 4]),
    .rx_entry_oam            (rx_entry_oam[8 +: 4]),
    .rx_entry_err            (rx_entry_err[8 +: 4]),
    .tx_entry_valid          (tx_entry_valid[2]),
    .tx_entry_ready          (tx_entry_ready[2]),
    .tx_entry_data           (tx_entry_data[528 +: 264]),
    .tx_entry_start          (tx_entry_start[2]),
    .tx_entry_cal            (tx_entry_cal[2]),
    .tx_entry_cr             (tx_entry_cr[2]),
    .tx_entry_ca             (tx_entry_ca[2]),
    .lane_config_interval    (lane_interval[2]),
    .lane_config_lane        (2'd2),
    .lane_status_locked      (lane_status_locked[2]),
    .lane_status_rx_reset    (lane_status_rx_reset[2]),
    .lane_status_tx_reset    (lane_status_tx_reset[2]),
    .lane_status_oh_bad      (lane_status_oh_bad[2]),
    .lane_status_oh_miss     (lane_status_oh_miss[2]),
    .lane_status_blk_err     (lane_status_blk_err[6 +: 3]),
    .lane_status_rx_overflow (lane_status_rx_overflow[2]),
    .lane_status_tx_underrun (lane_status_tx_underrun[2])
  );

  bursa_lane u_lane3 (
    .rx_data                 (rx_data_lane[3]),
    .rx_fclk                 (rx_fclk_lane[3]),
    .tx_data                 (tx_data_lane[3]),
    .tx_fclk                 (tx_fclk_lane[3]),
    .core_clk                (core_clk),
    .tx_clk                  (tx_clk),
    .core_rst_n              (core_rst_n),
    .tx_rst_n                (tx_rst_n),
    .rx_rst_n                (rx_rst_n_lane[3]),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[40 +: 8]),
    .scan_out                (scan_out[40 +: 8]),
    .rx_entry_valid          (rx_entry_valid[3]),
    .rx_entry_data           (rx_entry_data[792 +: 264]),
    .rx_entry_start          (rx_entry_start[3]),
    .rx_entry_cal            (rx_entry_cal[3]),
    .rx_entry_cal_ok         (rx_entry_cal_ok[3]),
    .rx_entry_cr             (rx_entry_cr[3]),
    .rx_entry_ca             (rx_entry_ca[3]),
    .rx_entry_idle           (rx_entry_idle[12 +: 4]),
    .rx_entry_oam            (rx_entry_oam[12 +: 4]),
    .rx_entry_err            (rx_entry_err[12 +: 4]),
    .tx_entry_valid          (tx_entry_valid[3]),
    .tx_entry_ready          (tx_entry_ready[3]),
    .tx_entry_data           (tx_entry_data[792 +: 264]),
    .tx_entry_start          (tx_entry_start[3]),
    .tx_entry_cal            (tx_entry_cal[3]),
    .tx_entry_cr             (tx_entry_cr[3]),
    .tx_entry_ca             (tx_entry_ca[3]),
    .lane_config_interval    (lane_interval[3]),
    .lane_config_lane        (2'd3),
    .lane_status_locked      (lane_status_locked[3]),
    .lane_status_rx_reset    (lane_status_rx_reset[3]),
    .lane_status_tx_reset    (lane_status_tx_reset[3]),
    .lane_status_oh_bad      (lane_status_oh_bad[3]),
    .lane_status_oh_miss     (lane_status_oh_miss[3]),
    .lane_status_blk_err     (lane_status_blk_err[9 +: 3]),
    .lane_status_rx_overflow (lane_status_rx_overflow[3]),
    .lane_status_tx_underrun (lane_status_tx_underrun[3])
  );

  // CONFIGURATION AND STATUS
  logic [479:0]        rx_cal_a;
  logic [479:0]        rx_cal_b;
  logic [479:0]        tx_cal_a;
  logic [479:0]        tx_cal_b;
  logic [PATHS*7-1:0]  rx_region_base;
  logic [PATHS*8-1:0]  rx_region_rows;
  logic [PATHS*7-1:0]  tx_region_base;
  logic [PATHS*8-1:0]  tx_region_rows;
  logic [PATHS*16-1:0] rate_a;
  logic [PATHS*16-1:0] rate_b;
  logic [9:0]          oh_interval;
  logic                rx_accept;
  logic                tx_switch_request;

  logic                aligned;
  logic                oh_strobe;
  logic                rx_cal;
  logic                rx_cr;
  logic                rx_ca;
  logic                alarm_no_majority;
  logic                alarm_range;
  logic                alarm_misaligned;
  logic                alarm_overflow;
  logic                rx_alarm_queue_overflow;
  logic                rx_alarm_underrun;
  logic                alarm_oam_overflow;
  logic [PATHS*11-1:0] rx_held;
  logic                oam_rx_valid;
  logic [65:0]         oam_rx_block;
  logic [4:0]          oam_rx_path;
  logic                oam_rx_ready;

  logic                tx_cal;
  logic                tx_switch_pending;
  logic                cr_sent;
  logic                ca_sent;
  logic                tx_alarm_queue_overflow;
  logic                tx_alarm_underrun;
  logic                alarm_unexpected_switch;
  logic                demap_drop;
  logic                alarm_oam_discard;
  logic [PATHS*11-1:0] tx_held;
  logic                oam_tx_valid;
  logic [65:0]         oam_tx_block;
  logic [4:0]          oam_tx_path;
  logic                oam_tx_pop;

  // RECEIVE PATH
  rx_path #(.PATHS(PATHS)) u_rx (
    .clk                  (core_clk),
    .lane_rst_n           (rst_n_lane),
    .deskew_rst_n         (rst_n_deskew),
    .gather_rst_n         (rst_n_gather),
    .queue_rst_n          (rst_n_queue),
    .map_rst_n            (rst_n_map),
    .rx_entry_valid       (rx_entry_valid),
    .rx_entry_data        (rx_entry_data),
    .rx_entry_start       (rx_entry_start),
    .rx_entry_cal         (rx_entry_cal),
    .rx_entry_cal_ok      (rx_entry_cal_ok),
    .rx_entry_cr          (rx_entry_cr),
    .rx_entry_ca          (rx_entry_ca),
    .rx_entry_idle        (rx_entry_idle),
    .rx_entry_oam         (rx_entry_oam),
    .rx_entry_err         (rx_entry_err),
    .lane_locked          (lane_status_locked),
    .lane_rx_reset        (lane_status_rx_reset),
    .oh_interval          (oh_interval),
    .map_data             (map_data),
    .map_path             (map_path),
    .map_valid            (map_valid),
    .map_ready            (map_ready),
    .rx_cal_a             (rx_cal_a),
    .rx_cal_b             (rx_cal_b),
    .rx_region_base       (rx_region_base),
    .rx_region_rows       (rx_region_rows),
    .rate_a               (rate_a),
    .rate_b               (rate_b),
    .oam_rx_valid         (oam_rx_valid),
    .oam_rx_block         (oam_rx_block),
    .oam_rx_path          (oam_rx_path),
    .oam_rx_ready         (oam_rx_ready),
    .oh_strobe            (oh_strobe),
    .rx_cal               (rx_cal),
    .rx_cr                (rx_cr),
    .rx_ca                (rx_ca),
    .aligned              (aligned),
    .alarm_no_majority    (alarm_no_majority),
    .alarm_range          (alarm_range),
    .alarm_misaligned     (alarm_misaligned),
    .alarm_overflow       (alarm_overflow),
    .alarm_queue_overflow (rx_alarm_queue_overflow),
    .alarm_underrun       (rx_alarm_underrun),
    .alarm_oam_overflow   (alarm_oam_overflow),
    .rx_held              (rx_held)
  );

  // RECEIVE STATUS
  // The overhead results and alarms leave the deskew at the lane columns,
  // so they cross to the east in two register stages, a chain for each
  // consumer. Both chains have the same length, so the transmit side and
  // RX_ACCEPT see a change of the received calendar in the same cycle.
  logic [1:0][3:0] overhead_tx;       // {oh_strobe, rx_cal, rx_cr, rx_ca}
  logic [1:0][7:0] overhead_regs;     // {rx_cal, rx_cr, rx_ca, aligned, deskew alarms}

  always_ff @(posedge core_clk) begin
    if (!rst_n_tx) begin
      overhead_tx <= '0;
    end else begin
      overhead_tx <= {overhead_tx[0], {oh_strobe, rx_cal, rx_cr, rx_ca}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_regs) begin
      overhead_regs <= '0;
    end else begin
      overhead_regs <= {overhead_regs[0], {rx_cal, rx_cr, rx_ca, aligned,
                                           alarm_no_majority, alarm_range, alarm_misaligned, alarm_overflow}};
    end
  end

  // The lane status crosses to the register file the same way
  logic [1:0][31:0] status_regs;      // {locked, oh_bad, oh_miss, blk_err, rx_overflow, tx_underrun}

  always_ff @(posedge core_clk) begin
    if (!rst_n_regs) begin
      status_regs <= '0;
    end else begin
      status_regs <= {status_regs[0], {lane_status_locked, lane_status_oh_bad, lane_status_oh_miss,
                                       lane_status_blk_err, lane_status_rx_overflow, lane_status_tx_underrun}};
    end
  end

  // TRANSMIT PATH
  tx_path #(.PATHS(PATHS)) u_tx (
    .clk                     (core_clk),
    .rst_n                   (rst_n_tx),
    .ready_rst_n             (rst_n_demap),
    .demap_data              (demap_data),
    .demap_path              (demap_path),
    .demap_valid             (demap_valid),
    .demap_ready             (demap_ready),
    .tx_entry_valid          (tx_entry_valid),
    .tx_entry_data           (tx_entry_data),
    .tx_entry_start          (tx_entry_start),
    .tx_entry_cal            (tx_entry_cal),
    .tx_entry_cr             (tx_entry_cr),
    .tx_entry_ca             (tx_entry_ca),
    .tx_entry_ready          (tx_entry_ready),
    .lane_tx_reset           (lane_status_tx_reset),
    .tx_cal_a                (tx_cal_a),
    .tx_cal_b                (tx_cal_b),
    .tx_region_base          (tx_region_base),
    .tx_region_rows          (tx_region_rows),
    .oh_interval             (oh_interval),
    .rx_accept               (rx_accept),
    .tx_switch_request       (tx_switch_request),
    .oh_strobe               (overhead_tx[1][3]),
    .rx_cal                  (overhead_tx[1][2]),
    .rx_cr                   (overhead_tx[1][1]),
    .rx_ca                   (overhead_tx[1][0]),
    .oam_tx_valid            (oam_tx_valid),
    .oam_tx_block            (oam_tx_block),
    .oam_tx_path             (oam_tx_path),
    .oam_tx_pop              (oam_tx_pop),
    .tx_cal                  (tx_cal),
    .tx_switch_pending       (tx_switch_pending),
    .cr_sent                 (cr_sent),
    .ca_sent                 (ca_sent),
    .alarm_queue_overflow    (tx_alarm_queue_overflow),
    .alarm_underrun          (tx_alarm_underrun),
    .alarm_unexpected_switch (alarm_unexpected_switch),
    .demap_drop              (demap_drop),
    .alarm_oam_discard       (alarm_oam_discard),
    .tx_held                 (tx_held)
  );

  // REGISTERS
  logic        reg_request;
  logic [11:2] reg_address;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic        core_ready;

  ahb_slave u_ahb (
    .hclk            (ahb_clk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .hsel            (hsel),
    .haddr           (haddr[11:0]),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .reg_request     (reg_request),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data),
    .core_ready      (core_ready)
  );

  register_file #(.PATHS(PATHS)) u_regs (
    .clk                     (core_clk),
    .rst_n                   (rst_n_regs),
    .reg_request             (reg_request),
    .reg_address             (reg_address),
    .reg_write               (reg_write),
    .reg_write_data          (reg_write_data),
    .reg_acknowledge         (reg_acknowledge),
    .reg_read_data           (reg_read_data),
    .core_ready              (core_ready),
    .rx_cal_a                (rx_cal_a),
    .rx_cal_b                (rx_cal_b),
    .tx_cal_a                (tx_cal_a),
    .tx_cal_b                (tx_cal_b),
    .rx_region_base          (rx_region_base),
    .rx_region_rows          (rx_region_rows),
    .tx_region_base          (tx_region_base),
    .tx_region_rows          (tx_region_rows),
    .rate_a                  (rate_a),
    .rate_b                  (rate_b),
    .oh_interval             (oh_interval),
    .lane_config_interval    (lane_config_interval),
    .rx_accept               (rx_accept),
    .tx_switch_request       (tx_switch_request),
    .aligned                 (overhead_regs[1][4]),
    .rx_cal                  (overhead_regs[1][7]),
    .rx_cr                   (overhead_regs[1][6]),
    .rx_ca                   (overhead_regs[1][5]),
    .alarm_no_majority       (overhead_regs[1][3]),
    .alarm_range             (overhead_regs[1][2]),
    .alarm_misaligned        (overhead_regs[1][1]),
    .alarm_overflow          (overhead_regs[1][0]),
    .rx_alarm_queue_overflow (rx_alarm_queue_overflow),
    .rx_alarm_underrun       (rx_alarm_underrun),
    .alarm_oam_overflow      (alarm_oam_overflow),
    .rx_held                 (rx_held),
    .oam_rx_valid            (oam_rx_valid),
    .oam_rx_block            (oam_rx_block),
    .oam_rx_path             (oam_rx_path),
    .oam_rx_ready            (oam_rx_ready),
    .tx_cal                  (tx_cal),
    .tx_switch_pending       (tx_switch_pending),
    .cr_sent                 (cr_sent),
    .ca_sent                 (ca_sent),
    .tx_alarm_queue_overflow (tx_alarm_queue_overflow),
    .tx_alarm_underrun       (tx_alarm_underrun),
    .alarm_unexpected_switch (alarm_unexpected_switch),
    .demap_drop              (demap_drop),
    .alarm_oam_discard       (alarm_oam_discard),
    .tx_held                 (tx_held),
    .oam_tx_valid            (oam_tx_valid),
    .oam_tx_block            (oam_tx_block),
    .oam_tx_path             (oam_tx_path),
    .oam_tx_pop              (oam_tx_pop),
    .lane_status_locked      (status_regs[1][31:28]),
    .lane_status_oh_bad      (status_regs[1][27:24]),
    .lane_status_oh_miss     (status_regs[1][23:20]),
    .lane_status_blk_err     (status_regs[1][19:8]),
    .lane_status_rx_overflow (status_regs[1][7:4]),
    .lane_status_tx_underrun (status_regs[1][3:0])
  );

endmodule
