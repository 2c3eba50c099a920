// Deskew word register: joins the lanes' head blocks into words and takes the calendar majority.
module deskew_serializer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic         clear,
  input  logic         head_half,
  input  logic [527:0] lane_blocks,      // lane L in bits 132L+131:132L, its slots 2c and 2c+1
  input  logic [7:0]   lane_idle,        // lane L in bits 2L+1:2L
  input  logic [7:0]   lane_oam,
  input  logic [7:0]   lane_err,
  input  logic [3:0]   head_start,
  input  logic [3:0]   head_cal,
  input  logic [3:0]   head_cal_ok,
  input  logic [3:0]   head_cr,
  input  logic [3:0]   head_ca,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [527:0] word_blocks,
  output logic [7:0]   word_idle,
  output logic [7:0]   word_oam,
  output logic [7:0]   word_err,
  output logic [3:0]   word_index,
  output logic         word_period_start,
  output logic         word_cal,

  output logic         oh_strobe,
  output logic         rx_cal,
  output logic         rx_cr,
  output logic         rx_ca,
  output logic         alarm_no_majority
);

  // Majority of the lanes whose overhead passed its check: {decided, value}.
  // A tie, including no valid lane, is undecided.
  function automatic logic [1:0] majority(input logic [3:0] value, input logic [3:0] valid);
    logic [2:0] ones;
    logic [2:0] zeros;
    ones = 3'd0;
    zeros = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      ones = ones + 3'(valid[lane] && value[lane]);
      zeros = zeros + 3'(valid[lane] && !value[lane]);
    end
    return {ones != zeros, ones > zeros};
  endfunction

  // PERIOD START
  logic       period_first;
  logic [1:0] cal_vote;
  logic [1:0] cr_vote;
  logic [1:0] ca_vote;
  logic       cal_next;

  assign period_first = !head_half && &head_start;
  assign cal_vote = majority(head_cal, head_cal_ok);
  assign cr_vote = majority(head_cr, head_cal_ok);
  assign ca_vote = majority(head_ca, head_cal_ok);
  assign cal_next = period_first && cal_vote[1] ? cal_vote[0] : rx_cal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_cal <= 1'b0;
      rx_cr <= 1'b0;
      rx_ca <= 1'b0;
      oh_strobe <= 1'b0;
      alarm_no_majority <= 1'b0;
    end else begin
      oh_strobe <= load && period_first;
      alarm_no_majority <= load && period_first && !cal_vote[1];
      if (load) begin
        rx_cal <= cal_next;
      end
      if (load && period_first && cr_vote[1]) begin
        rx_cr <= cr_vote[0];
      end
      if (load && period_first && ca_vote[1]) begin
        rx_ca <= ca_vote[0];
      end
    end
  end

  // WORD REGISTER
  // Block 4s+L of the word is slot 2c+s of lane L.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int s = 0; s < 2; s++) begin
          word_blocks[66*(4*s+lane) +: 66] <= lane_blocks[132*lane + 66*s +: 66];
          word_idle[4*s+lane] <= lane_idle[2*lane+s];
          word_oam[4*s+lane] <= lane_oam[2*lane+s];
          word_err[4*s+lane] <= lane_err[2*lane+s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 4'd0;
      word_period_start <= 1'b0;
      word_cal <= 1'b0;
    end else if (load) begin
      word_period_start <= period_first;
      word_cal <= cal_next;
      if (period_first || word_index == 4'd9) begin
        word_index <= 4'd0;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

endmodule
