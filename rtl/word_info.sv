// Transmit word sequence and the calendar positions of the coming words, per path.
module word_info
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [479:0]       tx_cal_a,
  input  logic [479:0]       tx_cal_b,
  input  logic [9:0]         oh_interval,

  output logic               period_begin,
  input  logic               period_cal,     // calendar of a period begun now
  input  logic               tx_cal,         // calendar of the current period

  input  logic               advance,        // the current word is decided
  output logic               cur_valid,
  output logic [47:0]        cur_entry,      // position i: {enable, path} in bits 6i+5:6i
  output logic [23:0]        cur_rank,       // position i: earlier positions of its path in the word
  output logic [PATHS*4-1:0] cur_count,      // positions of each path in the word
  output logic [PATHS*4-1:0] next_count,     // the same for the following word
  output logic               cur_odd,
  output logic               cur_period_start
);

  // WORD SEQUENCE
  // The sequence runs three words ahead of the word being decided:
  // calendar entries, then ranks and counts, then the current word. It
  // never runs dry, so once the three stages have filled after reset they
  // all move with the decision.
  logic [3:0] word;
  logic [9:0] round;
  logic [9:0] last_round;          // of the period in sequence
  logic       first;
  logic       word_last;
  logic       round_last;
  logic [9:0] round_after;         // the round that follows the current one
  logic [1:0] filled;
  logic       load;

  assign first        = word == 4'd0 && round == 10'd0;
  assign word_last    = word == 4'(WORDS_PER_ROUND - 1);
  assign round_last   = round >= last_round;
  assign load         = !cur_valid || advance;
  assign period_begin = load && first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word        <= '0;
      round       <= '0;
      round_after <= 10'd1;
      last_round  <= 10'd7;
      filled      <= '0;
      cur_valid   <= 1'b0;
    end else begin
      if (load && first) begin
        last_round <= (oh_interval < 10'd8) ? 10'd7 : oh_interval - 10'd1;
      end
      // A round lasts ten loads, so the next round number is prepared in
      // the cycles after a change.
      round_after <= round_last ? 10'd0 : round + 10'd1;
      if (load) begin
        if (word_last) begin
          word  <= '0;
          round <= round_after;
        end else begin
          word <= word + 4'd1;
        end
      end
      if (filled != 2'd3) begin
        filled <= filled + 2'd1;
      end
      cur_valid <= cur_valid || filled == 2'd2;
    end
  end

  // CALENDAR ENTRIES
  logic         select;
  logic [47:0]  entry_pick;
  logic [47:0]  entry;
  logic         entry_odd;
  logic         entry_first;

  assign select = first ? period_cal : tx_cal;

  always_comb begin
    entry_pick = '0;
    for (int c = 0; c < WORDS_PER_ROUND; c++) begin
      if (word == 4'(c)) begin
        entry_pick = select ? tx_cal_b[48*c +: 48] : tx_cal_a[48*c +: 48];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry       <= entry_pick;
      entry_odd   <= word[0];
      entry_first <= first;
    end
  end

  // RANKS AND COUNTS
  logic [7:0]   used;
  logic [23:0]  rank;
  logic [PATHS*4-1:0] count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      used[i] = entry[6*i+5] && entry[6*i +: 5] < 5'(PATHS);
    end
    for (int i = 0; i < 8; i++) begin
      logic [2:0] earlier;
      earlier = '0;
      for (int j = 0; j < i; j++) begin
        earlier = earlier + 3'(used[j] && entry[6*j +: 5] == entry[6*i +: 5]);
      end
      rank[3*i +: 3] = earlier;
    end
    for (int p = 0; p < PATHS; p++) begin
      logic [3:0] total;
      total = '0;
      for (int i = 0; i < 8; i++) begin
        total = total + 4'(used[i] && entry[6*i +: 5] == 5'(p));
      end
      count[4*p +: 4] = total;
    end
  end

  logic [47:0] next_entry;
  logic [23:0] next_rank;
  logic        next_odd;
  logic        next_period_start;

  always_ff @(posedge clk) begin
    if (load) begin
      next_entry        <= entry;
      next_rank         <= rank;
      next_count        <= count;
      next_odd          <= entry_odd;
      next_period_start <= entry_first;
      cur_entry         <= next_entry;
      cur_rank          <= next_rank;
      cur_count         <= next_count;
      cur_odd           <= next_odd;
      cur_period_start  <= next_period_start;
    end
  end

endmodule
