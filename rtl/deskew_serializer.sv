// Deskew word register: joins the lanes' head blocks into words and takes the calendar majority.
module deskew_serializer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic         clear,
  input  logic         aligned,
  input  logic [3:0]   credit,           // a word may be loaded, a copy per lane
  input  logic [1:0]   slot_valid,
  input  logic [527:0] lane_blocks,      // lane L in bits 132L+131:132L, its slots 2c and 2c+1
  input  logic [7:0]   lane_idle,        // lane L in bits 2L+1:2L
  input  logic [7:0]   lane_oam,
  input  logic [7:0]   lane_err,
  input  logic [1:0][3:0] slot_start,   // tags of the entry in each read slot, per lane
  input  logic [1:0][3:0] slot_cal_one,  // votes of the lanes whose overhead passed its check
  input  logic [1:0][3:0] slot_cal_zero,
  input  logic [1:0][3:0] slot_cr_one,
  input  logic [1:0][3:0] slot_cr_zero,
  input  logic [1:0][3:0] slot_ca_one,
  input  logic [1:0][3:0] slot_ca_zero,

  output logic         word_valid,       // one cycle per word loaded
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

  // Majority of the votes: {decided, value}. A tie, including no vote, is
  // undecided.
  function automatic logic [1:0] majority(input logic [3:0] one, input logic [3:0] zero);
    logic [2:0] ones;
    logic [2:0] zeros;
    ones = 3'($countones(one));
    zeros = 3'($countones(zero));
    return {ones != zeros, ones > zeros};
  endfunction

  // HEAD
  // Own copies of the controller's head slot and half, which move on with
  // every word loaded, so that the votes are picked from a local register.
  logic head_slot;
  logic head_half;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_slot <= 1'b0;
      head_half <= 1'b0;
    end else if (load) begin
      head_slot <= head_slot ^ head_half;
      head_half <= !head_half;
    end
  end

  // PERIOD START
  // The votes of both slots are taken from the slot registers, and the head
  // slot only picks one.
  logic       period_first;
  logic [1:0] cal_vote;
  logic [1:0] cr_vote;
  logic [1:0] ca_vote;
  logic       cal_next;
  logic [1:0] slot_first;
  logic [1:0][1:0] slot_cal_vote;
  logic [1:0][1:0] slot_cr_vote;
  logic [1:0][1:0] slot_ca_vote;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_first[slot]    = &slot_start[slot];
      slot_cal_vote[slot] = majority(slot_cal_one[slot], slot_cal_zero[slot]);
      slot_cr_vote[slot]  = majority(slot_cr_one[slot], slot_cr_zero[slot]);
      slot_ca_vote[slot]  = majority(slot_ca_one[slot], slot_ca_zero[slot]);
    end
  end

  assign period_first = !head_half && slot_first[head_slot];
  assign cal_vote = slot_cal_vote[head_slot];
  assign cr_vote = slot_cr_vote[head_slot];
  assign ca_vote = slot_ca_vote[head_slot];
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
  // Block 4s+L of the word is slot 2c+s of lane L. Each lane's blocks are
  // loaded by a load of their own, formed like the controller's from own
  // copies of the head slot and half, so that no load signal drives the
  // whole word.
  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    logic copy_slot;
    logic copy_half;
    logic copy_valid;
    logic copy_split;
    logic copy_load;

    assign copy_valid = slot_valid[copy_slot];
    assign copy_split = |slot_start[copy_slot] && !(&slot_start[copy_slot]);
    assign copy_load  = aligned && copy_valid && credit[lane] && !(!copy_half && copy_split);

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        copy_slot <= 1'b0;
        copy_half <= 1'b0;
      end else if (copy_load) begin
        copy_slot <= copy_slot ^ copy_half;
        copy_half <= !copy_half;
      end
    end

    always_ff @(posedge clk) begin
      if (copy_load) begin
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
    end else begin
      word_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 4'd0;
      word_period_start <= 1'b0;
    end else if (load) begin
      word_period_start <= period_first;
      if (period_first || word_index == 4'd9) begin
        word_index <= 4'd0;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  // The word carries the calendar of its load
  assign word_cal = rx_cal;

endmodule
