// Transmit packer: a slice per lane packs two words into each entry of four slots and offers it to its lane.
module tx_packer
  import bursa_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Word registered in the next cycle
  input  logic            word_soon_valid,
  input  logic            word_soon_odd,

  input  logic            word_valid,
  input  logic [527:0]    word_data,
  input  logic            word_period_start,
  input  logic            tx_cal,            // of the period begun last
  input  logic            cr_sent,
  input  logic            ca_sent,

  // A word may be decided only with room for it in every slice
  input  logic            advance,
  output logic            credit_ok,
  output logic            line_ahead,        // every lane has words that cover the line

  output logic [3:0]      tx_entry_valid,
  output logic [4*264-1:0] tx_entry_data,
  output logic [3:0]      tx_entry_start,
  output logic [3:0]      tx_entry_cal,
  output logic [3:0]      tx_entry_cr,
  output logic [3:0]      tx_entry_ca,
  input  logic [3:0]      tx_entry_ready,
  input  logic [3:0]      lane_tx_reset
);

  // Each slice sits at its own lane column, and the lanes' readies never meet
  // in one cycle. A word is decided only while fewer than CREDITS words of
  // any lane are between their decision and the return of that lane's pop.
  // The loop takes about twelve cycles when a lane takes its entries at
  // once, so fifteen usable credits keep a word a cycle going after a stall.
  localparam int SLOTS = 8;
  localparam logic [4:0] CREDITS = 5'(2 * SLOTS);

  // The decision waits for a late framer word only while every lane has at
  // least COVER words decided and not popped. The count includes the words
  // still in the pipeline to the slices, so COVER is the words of one credit
  // loop at line rate (0.78 a cycle over 12 cycles). With 8, several waits
  // in a row let a lane run dry. A lane in transmit reset counts as covered,
  // since its slice drops its entries at once.
  localparam logic [4:0] COVER = 5'd10;

  logic [3:0] popped;                    // at the slices

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // SLICE RESET
    // The slice takes the transmit reset through two registers of its own,
    // because one leaf cannot reach every lane column within a cycle. It
    // enters and leaves reset two cycles after the rest of the path.
    logic reset_near;
    logic slice_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_near <= rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n <= reset_near;
    end

    // INPUT REGISTERS
    // Lane L takes blocks L and 4 + L of each word. The word's slot arrives a
    // cycle ahead of its blocks, and both come from registers at the scatter
    // with no logic on the way.
    logic         soon_valid;
    logic         soon_odd;
    logic [131:0] half;                  // {block 4 + L, block L}
    logic [3:0]   flags;                 // {start, C, CR, CA}

    // The copies that are equal in every slice are kept apart, so that
    // synthesis does not merge them into one register for all four lanes.
    (* keep *)
    always_ff @(posedge clk) begin
      soon_valid <= word_soon_valid;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      soon_odd <= word_soon_odd;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      flags <= {word_period_start, tx_cal, cr_sent, ca_sent};
    end

    always_ff @(posedge clk) begin
      half <= {word_data[66*(lane+4) +: 66], word_data[66*lane +: 66]};
    end

    // WRITE ENABLES
    // Set a cycle ahead, one copy for each block of the half word.
    logic [2:0] write_slot;
    logic [1:0] even_load [SLOTS];
    logic [1:0] odd_load  [SLOTS];

    always_ff @(posedge clk) begin
      if (!slice_rst_n) begin
        write_slot <= '0;
      end else if (soon_valid && soon_odd) begin
        write_slot <= write_slot + 3'd1;
      end
    end

    for (genvar k = 0; k < SLOTS; k++) begin : g_load
      for (genvar b = 0; b < 2; b++) begin : g_copy
        logic even_copy;
        logic odd_copy;

        (* keep *)
        always_ff @(posedge clk) begin
          even_copy <= soon_valid && !soon_odd && write_slot == 3'(k);
        end

        (* keep *)
        always_ff @(posedge clk) begin
          odd_copy <= soon_valid && soon_odd && write_slot == 3'(k);
        end

        assign even_load[k][b] = even_copy;
        assign odd_load[k][b]  = odd_copy;
      end
    end

    // RING
    // The even word fills bits 131:0 of an entry and the odd word bits
    // 263:132.
    logic [263:0] entry       [SLOTS];
    logic [3:0]   entry_flags [SLOTS];

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      for (genvar b = 0; b < 2; b++) begin : g_block
        always_ff @(posedge clk) begin
          if (even_load[k][b]) begin
            entry[k][66*b +: 66] <= half[66*b +: 66];
          end
          if (odd_load[k][b]) begin
            entry[k][132 + 66*b +: 66] <= half[66*b +: 66];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (even_load[k][0]) begin
          entry_flags[k] <= flags;
        end
      end
    end

    // OFFER
    // The head entry is offered through a select that is one-hot and
    // registered, one copy for each block of the entry, and leaves at an
    // edge where the lane is ready. A lane in transmit reset drops its
    // entries, so its credits keep coming back.
    logic [3:0]       held;              // complete entries, 0 to SLOTS
    logic [3:0]       held_next;
    logic             arrive;            // an entry is completed in this cycle
    logic             pop;
    logic [2:0]       read_slot;
    logic [2:0]       read_next;
    logic [SLOTS-1:0] read_hot [4];
    logic [3:0]       head_flags;

    assign tx_entry_valid[lane] = held != 4'd0 && !lane_tx_reset[lane];
    assign pop                  = held != 4'd0 && (tx_entry_ready[lane] || lane_tx_reset[lane]);
    assign read_next            = read_slot + 3'(pop);
    assign held_next            = held + 4'(arrive) - 4'(pop);

    always_ff @(posedge clk) begin
      if (!slice_rst_n) begin
        arrive    <= 1'b0;
        held      <= '0;
        read_slot <= '0;
      end else begin
        arrive    <= soon_valid && soon_odd;
        held      <= held_next;
        read_slot <= read_next;
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_offer
      for (genvar k = 0; k < SLOTS; k++) begin : g_copy
        logic hot;

        (* keep *)
        always_ff @(posedge clk) begin
          hot <= read_next == 3'(k);
        end

        assign read_hot[g][k] = hot;
      end
    end

    always_comb begin
      head_flags = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (read_slot == 3'(k)) begin
          head_flags = entry_flags[k];
        end
      end
      for (int g = 0; g < 4; g++) begin
        logic [65:0] block;
        block = '0;
        for (int k = 0; k < SLOTS; k++) begin
          block = block | ({66{read_hot[g][k]}} & entry[k][66*g +: 66]);
        end
        tx_entry_data[264*lane + 66*g +: 66] = block;
      end
    end

    assign tx_entry_start[lane] = head_flags[3];
    assign tx_entry_cal[lane]   = head_flags[2];
    assign tx_entry_cr[lane]    = head_flags[1];
    assign tx_entry_ca[lane]    = head_flags[0];

    // RETURN
    always_ff @(posedge clk) begin
      popped[lane] <= pop;
    end

    logic word_seen;
    logic loading;

    always_comb begin
      loading = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        loading = loading || even_load[k][0] || odd_load[k][0];
      end
    end

    always_ff @(posedge clk) begin
      word_seen <= word_valid;
    end

    always_ff @(posedge clk) begin
      if (slice_rst_n) begin
        assert (!arrive || held != 4'(SLOTS) || pop);
        assert (word_seen == loading);
      end
    end
  end

  // CREDITS
  // The pops come back to the decision through a register at each end of
  // the trip.
  logic [3:0] returned;
  logic       covered;
  logic       advanced;
  logic [4:0] used      [4];
  logic [4:0] used_next [4];
  logic [3:0] room;
  logic [3:0] ahead;
  logic [3:0] reset_seen;                // lane resets, registered at the decision

  always_ff @(posedge clk) begin
    returned <= popped;
  end

  // A word decided is counted a cycle later, and the room left counts one
  // word in its place, so that the decision reaches only a register here.
  // This costs a credit in the cycles without a decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= advance;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      used_next[lane] = used[lane] + 5'(advanced) - (returned[lane] ? 5'd2 : 5'd0);
      room[lane]      = used_next[lane] < CREDITS - 5'd1;
      ahead[lane]     = used_next[lane] >= COVER || reset_seen[lane];
    end
  end

  always_ff @(posedge clk) begin
    reset_seen <= lane_tx_reset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        used[lane] <= '0;
      end
      credit_ok <= 1'b0;
      covered   <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        used[lane] <= used_next[lane];
      end
      credit_ok <= room == 4'hF;
      covered   <= ahead == 4'hF;
    end
  end

  assign line_ahead = covered;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!returned[lane] || used[lane] >= 5'd2);
      end
    end
  end

endmodule
