// Transmit packer: two words make one entry of four slots for each lane, offered to the lanes together.
module tx_packer
  import bursa_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Word built in the next cycle
  input  logic            word_soon_valid,
  input  logic            word_soon_odd,

  input  logic            word_valid,
  input  logic [527:0]    word_data,
  input  logic            word_period_start,
  input  logic            tx_cal,            // of the period begun last
  input  logic            cr_sent,
  input  logic            ca_sent,

  // A word may be decided only with room for it here
  input  logic            advance,
  output logic            credit_ok,
  output logic            line_ahead,        // a complete entry waits for the lanes

  output logic [3:0]      tx_entry_valid,
  output logic [4*264-1:0] tx_entry_data,
  output logic [3:0]      tx_entry_start,
  output logic [3:0]      tx_entry_cal,
  output logic [3:0]      tx_entry_cr,
  output logic [3:0]      tx_entry_ca,
  input  logic [3:0]      tx_entry_ready,
  input  logic [3:0]      lane_tx_reset
);

  // Four entries in a ring, each filled by an even and an odd word. A word
  // is decided only while fewer than eight words are between its decision
  // and the last lane taking its entry. A word takes about seven cycles
  // from its decision to the return of its credit, so eight credits keep a
  // word a cycle going after a stall.
  localparam int SLOTS = 4;
  localparam logic [3:0] CREDITS = 4'(2 * SLOTS);

  // SLOTS
  // Lane L takes blocks L and 4 + L of the even word, then of the odd word.
  // Block b of a word goes to lane b mod 4, so the even half of a lane's
  // entry is bits 131:0 and the odd half bits 263:132.
  logic [1055:0] entry       [SLOTS];
  logic [3:0]    entry_flags [SLOTS];   // {start, C, CR, CA}

  // WRITE ENABLES
  // Set a cycle ahead, one copy for every block of the word, so that no
  // register drives more than one block of enables.
  logic [1:0] write_slot;
  logic [7:0] even_load [SLOTS];
  logic [7:0] odd_load  [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (word_soon_valid && word_soon_odd) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_load
    for (genvar b = 0; b < 8; b++) begin : g_copy
      logic even_copy;
      logic odd_copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          even_copy <= 1'b0;
        end else begin
          even_copy <= word_soon_valid && !word_soon_odd && write_slot == 2'(k);
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          odd_copy <= 1'b0;
        end else begin
          odd_copy <= word_soon_valid && word_soon_odd && write_slot == 2'(k);
        end
      end

      assign even_load[k][b] = even_copy;
      assign odd_load[k][b]  = odd_copy;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar b = 0; b < 8; b++) begin : g_block
      localparam int LANE = b % 4;
      localparam int HIGH = b / 4;
      always_ff @(posedge clk) begin
        if (even_load[k][b]) begin
          entry[k][264*LANE + 66*HIGH +: 66] <= word_data[66*b +: 66];
        end
        if (odd_load[k][b]) begin
          entry[k][264*LANE + 132 + 66*HIGH +: 66] <= word_data[66*b +: 66];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (even_load[k][0]) begin
        entry_flags[k] <= {word_period_start, tx_cal, cr_sent, ca_sent};
      end
    end
  end

  // OFFER
  // The head entry is offered through a select that is one-hot and
  // registered, one copy for every block of the entry.
  logic [2:0]       held;                // complete entries, 0 to 4
  logic [1:0]       read_slot;
  logic [1:0]       read_next;
  logic [SLOTS-1:0] read_hot [16];
  logic [3:0]       taken;
  logic [3:0]       accept;
  logic [3:0]       done;
  logic             arrive;              // an entry is completed in this cycle
  logic             pop;
  logic [3:0]       head_flags;

  always_comb begin
    head_flags = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (read_slot == 2'(k)) begin
        head_flags = entry_flags[k];
      end
    end
    for (int g = 0; g < 16; g++) begin
      logic [65:0] block;
      block = '0;
      for (int k = 0; k < SLOTS; k++) begin
        block = block | ({66{read_hot[g][k]}} & entry[k][66*g +: 66]);
      end
      tx_entry_data[66*g +: 66] = block;
    end
    for (int lane = 0; lane < 4; lane++) begin
      tx_entry_valid[lane] = held != 3'd0 && !taken[lane] && !lane_tx_reset[lane];
      accept[lane]         = tx_entry_valid[lane] && tx_entry_ready[lane];
      done[lane]           = taken[lane] || accept[lane] || lane_tx_reset[lane];
      tx_entry_start[lane] = head_flags[3];
      tx_entry_cal[lane]   = head_flags[2];
      tx_entry_cr[lane]    = head_flags[1];
      tx_entry_ca[lane]    = head_flags[0];
    end
  end

  assign pop        = held != 3'd0 && done == 4'hF;
  assign line_ahead = held != 3'd0;
  assign read_next = read_slot + 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive    <= 1'b0;
      held      <= '0;
      taken     <= '0;
      read_slot <= '0;
    end else begin
      arrive    <= word_soon_valid && word_soon_odd;
      held      <= held + 3'(arrive) - 3'(pop);
      read_slot <= read_next;
      if (pop) begin
        taken <= '0;
      end else begin
        taken <= taken | accept;
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_offer
    for (genvar k = 0; k < SLOTS; k++) begin : g_copy
      logic hot;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hot <= k == 0;
        end else begin
          hot <= read_next == 2'(k);
        end
      end

      assign read_hot[g][k] = hot;
    end
  end

  // CREDITS
  // A credit returns in the cycle after its entry leaves, so that no lane's
  // ready reaches the word decision.
  logic [3:0] used;
  logic [3:0] used_next;

  assign used_next = used + 4'(advance) - (pop ? 4'd2 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used      <= '0;
      credit_ok <= 1'b0;
    end else begin
      used      <= used_next;
      credit_ok <= used_next < CREDITS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!arrive || held != 3'(SLOTS) || pop);
      assert (arrive == (word_valid && (odd_load[0][0] || odd_load[1][0] || odd_load[2][0] || odd_load[3][0])));
    end
  end

endmodule
