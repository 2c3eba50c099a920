// Core-side registers, counters and OAM buffers behind the AHB slave.
module register_file #(
  parameter int PATHS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // AHB slave crossing
  input  logic               reg_request,
  input  logic [11:2]        reg_address,
  input  logic               reg_write,
  input  logic [31:0]        reg_write_data,
  output logic               reg_acknowledge,
  output logic [31:0]        reg_read_data,
  output logic               core_ready,

  // Configuration
  output logic [479:0]       rx_cal_a,
  output logic [479:0]       rx_cal_b,
  output logic [479:0]       tx_cal_a,
  output logic [479:0]       tx_cal_b,
  output logic [PATHS*7-1:0] rx_region_base,
  output logic [PATHS*8-1:0] rx_region_rows,
  output logic [PATHS*7-1:0] tx_region_base,
  output logic [PATHS*8-1:0] tx_region_rows,
  output logic [PATHS*16-1:0] rate_a,
  output logic [PATHS*16-1:0] rate_b,
  output logic [9:0]         oh_interval,
  output logic [9:0]         lane_config_interval,
  output logic               rx_accept,
  output logic               tx_switch_request,

  // Receive path
  input  logic               aligned,
  input  logic               rx_cal,
  input  logic               rx_cr,
  input  logic               rx_ca,
  input  logic               alarm_no_majority,
  input  logic               alarm_range,
  input  logic               alarm_misaligned,
  input  logic               alarm_overflow,
  input  logic               rx_alarm_queue_overflow,
  input  logic               rx_alarm_underrun,
  input  logic               alarm_oam_overflow,
  input  logic [PATHS*11-1:0] rx_held,
  input  logic               oam_rx_valid,
  input  logic [65:0]        oam_rx_block,
  input  logic [4:0]         oam_rx_path,
  output logic               oam_rx_ready,

  // Transmit path
  input  logic               tx_cal,
  input  logic               tx_switch_pending,
  input  logic               cr_sent,
  input  logic               ca_sent,
  input  logic               tx_alarm_queue_overflow,
  input  logic               tx_alarm_underrun,
  input  logic               alarm_unexpected_switch,
  input  logic               demap_drop,
  input  logic [PATHS*11-1:0] tx_held,
  output logic               oam_tx_valid,
  output logic [65:0]        oam_tx_block,
  output logic [4:0]         oam_tx_path,
  input  logic               oam_tx_pop,
  input  logic               alarm_oam_discard,

  // Lanes, lane L in bit L (blk_err in bits 3L+2 : 3L)
  input  logic [3:0]         lane_status_locked,
  input  logic [3:0]         lane_status_oh_bad,
  input  logic [3:0]         lane_status_oh_miss,
  input  logic [11:0]        lane_status_blk_err,
  input  logic [3:0]         lane_status_rx_overflow,
  input  logic [3:0]         lane_status_tx_underrun
);

  // WORD OFFSETS BELOW 0x040
  localparam int ID_REG            = 0;
  localparam int CONTROL_REG       = 1;
  localparam int STATUS_REG        = 2;
  localparam int ALARMS_REG        = 3;
  localparam int INTERVAL_REG      = 4;
  localparam int BLOCK_ERRORS_REG  = 5;
  localparam int DEMAP_DROPS_REG   = 6;
  localparam int OAM_RX_STATUS_REG = 8;
  localparam int OAM_RX_DATA0_REG  = 9;
  localparam int OAM_RX_DATA1_REG  = 10;
  localparam int OAM_RX_DATA2_REG  = 11;
  localparam int OAM_TX_STATUS_REG = 12;
  localparam int OAM_TX_DATA0_REG  = 13;
  localparam int OAM_TX_DATA1_REG  = 14;
  localparam int OAM_TX_DATA2_REG  = 15;

  // WORD OFFSETS IN A PATH'S 32 BYTES
  localparam int RX_REGION_FIELD   = 0;
  localparam int TX_REGION_FIELD   = 1;
  localparam int RATE_A_FIELD      = 2;
  localparam int RATE_B_FIELD      = 3;
  localparam int PATH_COUNTS_FIELD = 4;

  localparam logic [31:0] ID_VALUE = {16'h4255, 8'h00, 8'(PATHS)};

  // REQUEST PIPELINE
  logic        request_sync;
  logic        request_new;
  logic        command_valid;    // write, and read into the group registers
  logic        response_valid;   // read data out, acknowledge
  logic        command_write;
  logic [31:0] command_data;

  // The request level is followed through the core reset, so that the
  // ready level below rises only once the slave has dropped a stale request.
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_request),
    .q     (request_sync)
  );

  assign request_new = core_ready && request_sync != reg_acknowledge && !command_valid && !response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready      <= 1'b0;
      command_valid   <= 1'b0;
      response_valid  <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      core_ready     <= core_ready || request_sync == reg_acknowledge;
      command_valid  <= request_new;
      response_valid <= command_valid;
      if (response_valid) begin
        reg_acknowledge <= !reg_acknowledge;
      end
    end
  end

  // DECODE
  // The held address is decoded before it is taken, so that the word selects
  // come straight from registers. A select is 0 outside its own range, which
  // makes undefined addresses read 0 and ignore writes.
  logic [15:0]      misc_next;
  logic [79:0]      calendar_next;
  logic [PATHS-1:0] path_next;
  logic [4:0]       field_next;
  logic [15:0]      misc_select;
  logic [79:0]      calendar_select;    // 20 * calendar + word
  logic [PATHS-1:0] path_select;
  logic [4:0]       field_select;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      misc_next[i] = reg_address[11:6] == 6'd0 && reg_address[5:2] == 4'(i);
    end
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 20; n++) begin
        calendar_next[20*c+n] = reg_address[11:9] == 3'b010 && reg_address[8:7] == 2'(c) &&
                                reg_address[6:2] == 5'(n);
      end
    end
    for (int p = 0; p < PATHS; p++) begin
      path_next[p] = reg_address[11:10] == 2'b10 && reg_address[9:5] == 5'(p);
    end
    for (int f = 0; f < 5; f++) begin
      field_next[f] = reg_address[4:2] == 3'(f);
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      misc_select     <= misc_next;
      calendar_select <= calendar_next;
      path_select     <= path_next;
      field_select    <= field_next;
      command_write   <= reg_write;
      command_data    <= reg_write_data;
    end
  end

  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] misc_write;
  logic [15:0] misc_read;

  assign write_strobe = command_valid && command_write;
  assign read_strobe  = command_valid && !command_write;
  assign misc_write   = {16{write_strobe}} & misc_select;
  assign misc_read    = {16{read_strobe}} & misc_select;

  // CONTROL AND INTERVAL
  logic [9:0] interval;
  logic       accept;
  logic       rx_cal_last;
  logic       rx_cal_change;

  // RX_ACCEPT clears when the received calendar changes, and that clear wins
  // over a CONTROL write in the same cycle. The output is gated in the cycle
  // of the change too, so CA is never built for the calendar just left.
  assign rx_cal_change = rx_cal != rx_cal_last;
  assign rx_accept     = accept && !rx_cal_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept            <= 1'b0;
      rx_cal_last       <= 1'b0;
      tx_switch_request <= 1'b0;
      interval          <= 10'd1023;
    end else begin
      rx_cal_last       <= rx_cal;
      tx_switch_request <= misc_write[CONTROL_REG] && command_data[1];
      if (rx_cal_change) begin
        accept <= 1'b0;
      end else if (misc_write[CONTROL_REG]) begin
        accept <= command_data[0];
      end
      if (misc_write[INTERVAL_REG]) begin
        interval <= command_data[9:0];
      end
    end
  end

  // The interval in use is registered, because it leaves for the lane
  // partitions at the west end of the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oh_interval <= 10'd1023;
    end else begin
      oh_interval <= interval[9:3] != 7'd0 ? interval : 10'd8;
    end
  end

  assign lane_config_interval = oh_interval;

  // ALARMS
  logic [27:0] alarms;
  logic [27:0] alarm_event;
  logic [27:0] alarm_clear;
  logic        oam_tx_refused;

  assign alarm_event = {alarm_oam_discard, oam_tx_refused, alarm_unexpected_switch,
                        lane_status_rx_overflow, lane_status_tx_underrun,
                        lane_status_oh_miss, lane_status_oh_bad, alarm_oam_overflow,
                        tx_alarm_underrun, rx_alarm_underrun, tx_alarm_queue_overflow,
                        rx_alarm_queue_overflow, alarm_overflow, alarm_misaligned, alarm_range,
                        alarm_no_majority};
  assign alarm_clear = misc_write[ALARMS_REG] ? command_data[27:0] : '0;

  // A new alarm wins over a clearing write in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarms <= '0;
    end else begin
      alarms <= (alarms & ~alarm_clear) | alarm_event;
    end
  end

  // COUNTERS
  logic [4:0]  errors_this_cycle;
  logic        drop_this_cycle;
  logic [31:0] block_errors;
  logic [32:0] block_errors_sum;
  logic [31:0] demap_drops;
  logic [32:0] demap_drops_sum;

  assign block_errors_sum = {1'b0, block_errors} + 33'(errors_this_cycle);
  assign demap_drops_sum  = {1'b0, demap_drops} + 33'(drop_this_cycle);

  // A clearing read keeps the count of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_this_cycle <= '0;
      drop_this_cycle   <= 1'b0;
      block_errors      <= '0;
      demap_drops       <= '0;
    end else begin
      drop_this_cycle   <= demap_drop;
      errors_this_cycle <= 5'(lane_status_blk_err[2:0]) + 5'(lane_status_blk_err[5:3]) +
                           5'(lane_status_blk_err[8:6]) + 5'(lane_status_blk_err[11:9]);
      if (misc_read[BLOCK_ERRORS_REG]) begin
        block_errors <= 32'(errors_this_cycle);
      end else begin
        block_errors <= block_errors_sum[32] ? '1 : block_errors_sum[31:0];
      end
      if (misc_read[DEMAP_DROPS_REG]) begin
        demap_drops <= 32'(drop_this_cycle);
      end else begin
        demap_drops <= demap_drops_sum[32] ? '1 : demap_drops_sum[31:0];
      end
    end
  end

  // OAM BUFFERS
  logic [4:0]  oam_rx_held;
  logic [65:0] oam_rx_head_block;
  logic [4:0]  oam_rx_head_path;
  logic [3:0]  oam_tx_held;
  logic [31:0] oam_tx_low;     // OAM_TX_DATA0
  logic [31:0] oam_tx_high;    // OAM_TX_DATA1

  // The buffer ignores a push while it holds eight, even in a cycle that pops
  assign oam_tx_refused = misc_write[OAM_TX_DATA2_REG] && oam_tx_held == 4'd8;

  oam_rx_buffer u_oam_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (oam_rx_valid),
    .in_block   (oam_rx_block),
    .in_path    (oam_rx_path),
    .in_ready   (oam_rx_ready),
    .pop        (misc_read[OAM_RX_DATA2_REG]),
    .held       (oam_rx_held),
    .head_block (oam_rx_head_block),
    .head_path  (oam_rx_head_path)
  );

  always_ff @(posedge clk) begin
    if (misc_write[OAM_TX_DATA0_REG]) begin
      oam_tx_low <= command_data;
    end
    if (misc_write[OAM_TX_DATA1_REG]) begin
      oam_tx_high <= command_data;
    end
  end

  oam_tx_buffer u_oam_tx (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (misc_write[OAM_TX_DATA2_REG]),
    .push_block ({command_data[1:0], oam_tx_high, oam_tx_low}),
    .push_path  (command_data[12:8]),
    .held       (oam_tx_held),
    .out_valid  (oam_tx_valid),
    .out_block  (oam_tx_block),
    .out_path   (oam_tx_path),
    .out_pop    (oam_tx_pop)
  );

  // CALENDARS
  // A position is stored as {enable, path}; its register byte has enable in
  // bit 7 and the path in bits 4:0, and bits 6:5 read 0.
  logic [479:0] calendar [4];

  function automatic logic [23:0] pack_positions(input logic [31:0] data);
    logic [23:0] positions;
    for (int k = 0; k < 4; k++) begin
      positions[6*k +: 6] = {data[8*k+7], data[8*k +: 5]};
    end
    return positions;
  endfunction

  function automatic logic [31:0] unpack_positions(input logic [23:0] positions);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      data[8*k +: 8] = {positions[6*k+5], 2'b00, positions[6*k +: 5]};
    end
    return data;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 20; n++) begin
        if (!rst_n) begin
          calendar[c][24*n +: 24] <= '0;
        end else if (write_strobe && calendar_select[20*c+n]) begin
          calendar[c][24*n +: 24] <= pack_positions(command_data);
        end
      end
    end
  end

  assign rx_cal_a = calendar[0];
  assign rx_cal_b = calendar[1];
  assign tx_cal_a = calendar[2];
  assign tx_cal_b = calendar[3];

  // PER-PATH REGISTERS
  // Base and size are even, so bit 0 of each is not stored and reads 0
  logic [6:1]  rx_base [PATHS];
  logic [7:1]  rx_rows [PATHS];
  logic [6:1]  tx_base [PATHS];
  logic [7:1]  tx_rows [PATHS];
  logic [15:0] rate_a_value [PATHS];
  logic [15:0] rate_b_value [PATHS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!rst_n) begin
        rx_base[p]      <= '0;
        rx_rows[p]      <= '0;
        tx_base[p]      <= '0;
        tx_rows[p]      <= '0;
        rate_a_value[p] <= '0;
        rate_b_value[p] <= '0;
      end else if (write_strobe && path_select[p]) begin
        if (field_select[RX_REGION_FIELD]) begin
          rx_base[p] <= command_data[6:1];
          rx_rows[p] <= command_data[15:9];
        end
        if (field_select[TX_REGION_FIELD]) begin
          tx_base[p] <= command_data[6:1];
          tx_rows[p] <= command_data[15:9];
        end
        if (field_select[RATE_A_FIELD]) begin
          rate_a_value[p] <= command_data[15:0];
        end
        if (field_select[RATE_B_FIELD]) begin
          rate_b_value[p] <= command_data[15:0];
        end
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    assign rx_region_base[7*p +: 7] = {rx_base[p], 1'b0};
    assign rx_region_rows[8*p +: 8] = {rx_rows[p], 1'b0};
    assign tx_region_base[7*p +: 7] = {tx_base[p], 1'b0};
    assign tx_region_rows[8*p +: 8] = {tx_rows[p], 1'b0};
    assign rate_a[16*p +: 16]       = rate_a_value[p];
    assign rate_b[16*p +: 16]       = rate_b_value[p];
  end

  // READ, FIRST STAGE BY GROUP
  logic [31:0] misc_word [16];
  logic [31:0] misc_value;
  logic [23:0] calendar_value;
  logic [31:0] path_word [PATHS][5];
  logic [31:0] path_value;
  logic [31:0] read_misc;
  logic [23:0] read_calendar;
  logic [31:0] read_path;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      misc_word[i] = '0;
    end
    misc_word[ID_REG]            = ID_VALUE;
    misc_word[CONTROL_REG]       = {31'd0, rx_accept};
    misc_word[STATUS_REG]        = {20'd0, tx_switch_pending, ca_sent, cr_sent, rx_ca, rx_cr, tx_cal,
                                    rx_cal, aligned, lane_status_locked};
    misc_word[ALARMS_REG]        = {4'd0, alarms};
    misc_word[INTERVAL_REG]      = {22'd0, interval};
    misc_word[BLOCK_ERRORS_REG]  = block_errors;
    misc_word[DEMAP_DROPS_REG]   = demap_drops;
    misc_word[OAM_RX_STATUS_REG] = {27'd0, oam_rx_held};
    misc_word[OAM_RX_DATA0_REG]  = oam_rx_head_block[31:0];
    misc_word[OAM_RX_DATA1_REG]  = oam_rx_head_block[63:32];
    misc_word[OAM_RX_DATA2_REG]  = {19'd0, oam_rx_head_path, 6'd0, oam_rx_head_block[65:64]};
    misc_word[OAM_TX_STATUS_REG] = {28'd0, oam_tx_held};

    misc_value = '0;
    for (int i = 0; i < 16; i++) begin
      misc_value |= {32{misc_select[i]}} & misc_word[i];
    end
  end

  always_comb begin
    calendar_value = '0;
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 20; n++) begin
        calendar_value |= {24{calendar_select[20*c+n]}} & calendar[c][24*n +: 24];
      end
    end
  end

  always_comb begin
    path_value = '0;
    for (int p = 0; p < PATHS; p++) begin
      path_word[p][RX_REGION_FIELD]   = {16'd0, rx_rows[p], 2'b00, rx_base[p], 1'b0};
      path_word[p][TX_REGION_FIELD]   = {16'd0, tx_rows[p], 2'b00, tx_base[p], 1'b0};
      path_word[p][RATE_A_FIELD]      = {16'd0, rate_a_value[p]};
      path_word[p][RATE_B_FIELD]      = {16'd0, rate_b_value[p]};
      path_word[p][PATH_COUNTS_FIELD] = {5'd0, tx_held[11*p +: 11], 5'd0, rx_held[11*p +: 11]};
      for (int f = 0; f < 5; f++) begin
        path_value |= {32{path_select[p] && field_select[f]}} & path_word[p][f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_misc     <= misc_value;
      read_calendar <= calendar_value;
      read_path     <= path_value;
    end
  end

  // READ, SECOND STAGE
  // Held until the next request, which the slave raises only after it has
  // seen the acknowledge and taken the data.
  always_ff @(posedge clk) begin
    if (response_valid && !command_write) begin
      reg_read_data <= read_misc | unpack_positions(read_calendar) | read_path;
    end
  end

endmodule
