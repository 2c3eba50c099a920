// Transmit packer: two words make one entry of four slots for each lane, offered to the lanes together.
module tx_packer
  import bursa_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            word_valid,
  input  logic [527:0]    word_data,
  input  logic            word_odd,
  input  logic            word_period_start,
  input  logic            tx_cal,            // of the period begun last
  input  logic            cr_sent,
  input  logic            ca_sent,

  // A word may be decided only with room for it here
  input  logic            advance,
  output logic            credit_ok,

  output logic [3:0]      tx_entry_valid,
  output logic [4*264-1:0] tx_entry_data,
  output logic [3:0]      tx_entry_start,
  output logic [3:0]      tx_entry_cal,
  output logic [3:0]      tx_entry_cr,
  output logic [3:0]      tx_entry_ca,
  input  logic [3:0]      tx_entry_ready,
  input  logic [3:0]      lane_tx_reset
);

  // Words between their decision and the last lane taking their entry: the
  // even half of an entry and two entries.
  localparam logic [2:0] CREDITS = 3'd5;

  // EVEN HALF
  logic [527:0] even_data;
  logic [3:0]   even_flags;          // {start, C, CR, CA}

  always_ff @(posedge clk) begin
    if (word_valid && !word_odd) begin
      even_data  <= word_data;
      even_flags <= {word_period_start, tx_cal, cr_sent, ca_sent};
    end
  end

  // ENTRIES
  // The head entry is offered straight from its registers; the second one
  // moves up when the head is taken.
  logic [1055:0] entry       [2];
  logic [3:0]    entry_flags [2];
  logic [1:0]    held;               // entries held, 0 to 2
  logic [1055:0] assembled;
  logic          arrive;
  logic          load_head;
  logic          load_second;
  logic          shift;
  logic [3:0]    taken;
  logic [3:0]    accept;
  logic [3:0]    done;
  logic          pop;

  // Lane L gets blocks L and 4 + L of the even word, then of the odd word
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      assembled[264*lane +: 264] = {word_data[66*(lane+4) +: 66], word_data[66*lane +: 66],
                                    even_data[66*(lane+4) +: 66], even_data[66*lane +: 66]};
    end
  end

  assign arrive      = word_valid && word_odd;
  assign shift       = pop && held == 2'd2;
  assign load_head   = arrive && (held == 2'd0 || (pop && held == 2'd1));
  assign load_second = arrive && !load_head;

  always_ff @(posedge clk) begin
    if (load_head) begin
      entry[0]       <= assembled;
      entry_flags[0] <= even_flags;
    end else if (shift) begin
      entry[0]       <= entry[1];
      entry_flags[0] <= entry_flags[1];
    end
    if (load_second) begin
      entry[1]       <= assembled;
      entry_flags[1] <= even_flags;
    end
  end

  // OFFER
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tx_entry_valid[lane] = held != 2'd0 && !taken[lane] && !lane_tx_reset[lane];
      accept[lane]         = tx_entry_valid[lane] && tx_entry_ready[lane];
      done[lane]           = taken[lane] || accept[lane] || lane_tx_reset[lane];
      tx_entry_start[lane] = entry_flags[0][3];
      tx_entry_cal[lane]   = entry_flags[0][2];
      tx_entry_cr[lane]    = entry_flags[0][1];
      tx_entry_ca[lane]    = entry_flags[0][0];
    end
  end

  assign tx_entry_data = entry[0];
  assign pop           = held != 2'd0 && done == 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held  <= '0;
      taken <= '0;
    end else begin
      held <= held + 2'(arrive) - 2'(pop);
      if (pop) begin
        taken <= '0;
      end else begin
        taken <= taken | accept;
      end
    end
  end

  // CREDITS
  logic [2:0] used;

  assign credit_ok = used < CREDITS || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + 3'(advance) - (pop ? 3'd2 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && arrive) begin
      assert (held != 2'd2 || pop);
    end
  end

endmodule
