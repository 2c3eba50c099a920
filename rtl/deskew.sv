// Receive deskew: four lane buffers read in lockstep into a stream of eight-block words.
module deskew #(
  parameter int CREDITS = 6           // places of the gather's input buffer
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_rst_n,       // buffer of lane L in bit L

  input  logic [3:0]      rx_entry_valid,
  input  logic [4*264-1:0] rx_entry_data,   // lane L in bits 264L+263:264L
  input  logic [3:0]      rx_entry_start,
  input  logic [3:0]      rx_entry_cal,
  input  logic [3:0]      rx_entry_cal_ok,
  input  logic [3:0]      rx_entry_cr,
  input  logic [3:0]      rx_entry_ca,
  input  logic [15:0]     rx_entry_idle,    // lane L in bits 4L+3:4L
  input  logic [15:0]     rx_entry_oam,
  input  logic [15:0]     rx_entry_err,
  input  logic [3:0]      lane_locked,
  input  logic [3:0]      lane_rx_reset,
  input  logic [9:0]      oh_interval,

  output logic            word_valid,
  input  logic [3:0]      credit_return,
  output logic [527:0]    word_blocks,
  output logic [7:0]      word_idle,
  output logic [7:0]      word_oam,
  output logic [7:0]      word_err,
  output logic [3:0]      word_index,
  output logic            word_period_start,
  output logic            word_cal,

  output logic            flush,
  output logic            aligned,
  output logic            oh_strobe,
  output logic            rx_cal,
  output logic            rx_cr,
  output logic            rx_ca,
  output logic            alarm_no_majority,
  output logic            alarm_range,
  output logic            alarm_misaligned,
  output logic            alarm_overflow
);

  logic [31:0]  write_pointer;
  logic [31:0]  commit_pointer;
  logic         read_strobe;
  logic [27:0]  read_address;
  logic         land_strobe;
  logic         land_slot;
  logic [527:0] lane_blocks;
  logic [7:0]   lane_idle;
  logic [7:0]   lane_oam;
  logic [7:0]   lane_err;
  logic [1:0][3:0] slot_start;   // tags of the entry in each read slot, per lane
  logic [1:0][3:0] slot_cal_one;  // votes, clear where the overhead failed its check
  logic [1:0][3:0] slot_cal_zero;
  logic [1:0][3:0] slot_cr_one;
  logic [1:0][3:0] slot_cr_zero;
  logic [1:0][3:0] slot_ca_one;
  logic [1:0][3:0] slot_ca_zero;
  logic         load;
  logic         clear;
  logic [1:0]   slot_valid;
  logic [3:0]   credit_lane;
  logic [3:0]   credit_word;

  // LANE BUFFERS
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [13:0] slot_flags;

    deskew_buffer u_buffer (
      .clk            (clk),
      .rst_n          (lane_rst_n[lane]),
      .entry_valid    (rx_entry_valid[lane]),
      .entry_data     (rx_entry_data[264*lane +: 264]),
      .entry_tags     ({rx_entry_err[4*lane +: 4], rx_entry_oam[4*lane +: 4], rx_entry_idle[4*lane +: 4],
                        rx_entry_ca[lane], rx_entry_cr[lane], rx_entry_cal_ok[lane], rx_entry_cal[lane],
                        rx_entry_start[lane]}),
      .write_pointer  (write_pointer[8*lane +: 8]),
      .commit_pointer (commit_pointer[8*lane +: 8]),
      .read_strobe    (read_strobe),
      .read_address   (read_address[7*lane +: 7]),
      .land_strobe    (land_strobe),
      .land_slot      (land_slot),
      .aligned        (aligned),
      .slot_valid     (slot_valid),
      .slot_start     (slot_start),
      .credit         (credit_lane[lane]),
      .clear          (clear),
      .head_blocks    (lane_blocks[132*lane +: 132]),
      .head_idle      (lane_idle[2*lane +: 2]),
      .head_oam       (lane_oam[2*lane +: 2]),
      .head_err       (lane_err[2*lane +: 2]),
      .slot_flags     (slot_flags)
    );

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign slot_start[slot][lane]    = slot_flags[7*slot];
      assign slot_cal_one[slot][lane]  = slot_flags[7*slot + 1];
      assign slot_cal_zero[slot][lane] = slot_flags[7*slot + 2];
      assign slot_cr_one[slot][lane]   = slot_flags[7*slot + 3];
      assign slot_cr_zero[slot][lane]  = slot_flags[7*slot + 4];
      assign slot_ca_one[slot][lane]   = slot_flags[7*slot + 5];
      assign slot_ca_zero[slot][lane]  = slot_flags[7*slot + 6];
    end
  end

  // CONTROL
  deskew_control #(.CREDITS(CREDITS)) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .entry_valid      (rx_entry_valid),
    .entry_start      (rx_entry_start),
    .lane_locked      (lane_locked),
    .lane_rx_reset    (lane_rx_reset),
    .oh_interval      (oh_interval),
    .write_pointer    (write_pointer),
    .commit_pointer   (commit_pointer),
    .read_strobe      (read_strobe),
    .read_address     (read_address),
    .land_strobe      (land_strobe),
    .land_slot        (land_slot),
    .slot_start       (slot_start),
    .credit_return    (credit_return),
    .credit_lane      (credit_lane),
    .credit_word      (credit_word),
    .load             (load),
    .clear            (clear),
    .slot_valid       (slot_valid),
    .flush            (flush),
    .aligned          (aligned),
    .alarm_range      (alarm_range),
    .alarm_misaligned (alarm_misaligned),
    .alarm_overflow   (alarm_overflow)
  );

  // WORD OUTPUT
  deskew_serializer u_serializer (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (load),
    .clear             (clear),
    .aligned           (aligned),
    .credit            (credit_word),
    .slot_valid        (slot_valid),
    .lane_blocks       (lane_blocks),
    .lane_idle         (lane_idle),
    .lane_oam          (lane_oam),
    .lane_err          (lane_err),
    .slot_start        (slot_start),
    .slot_cal_one      (slot_cal_one),
    .slot_cal_zero     (slot_cal_zero),
    .slot_cr_one       (slot_cr_one),
    .slot_cr_zero      (slot_cr_zero),
    .slot_ca_one       (slot_ca_one),
    .slot_ca_zero      (slot_ca_zero),
    .word_valid        (word_valid),
    .word_blocks       (word_blocks),
    .word_idle         (word_idle),
    .word_oam          (word_oam),
    .word_err          (word_err),
    .word_index        (word_index),
    .word_period_start (word_period_start),
    .word_cal          (word_cal),
    .oh_strobe         (oh_strobe),
    .rx_cal            (rx_cal),
    .rx_cr             (rx_cr),
    .rx_ca             (rx_ca),
    .alarm_no_majority (alarm_no_majority)
  );

endmodule
