// Transmit line frame: entry positions, overhead insertion and packing into four-block words.
module lane_tx_frame
  import bursa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,          // a word is launched this cycle
  input  logic [279:0] head,             // {interval, lane, CA, CR, C, start, entry}
  input  logic [11:0]  fifo_used,        // signed, as the read side sees it
  output logic         read,             // move the FIFO read pointer on, also past a missing entry
  output logic         gap,              // this word's entry position carries error blocks
  output logic [263:0] word
);

  // Once the read side has run that far ahead of the writer, it stops moving
  // on, and also while it is lost, so that the writer catches up at its own
  // rate. Later entries then come late, so none is sent until a start entry
  // meets a period start again.
  localparam int AHEAD_LIMIT = 1024;

  // HEAD
  logic [65:0] head_block [4];
  logic        head_valid;
  logic        head_start;
  logic        at_limit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_block[i] = head[66*i +: 66];
    end
  end

  assign head_valid = $signed(fifo_used) > $signed(12'd0);
  assign head_start = head[264];
  assign at_limit   = $signed(fifo_used) <= -$signed(12'(AHEAD_LIMIT));

  // LINE POSITIONS
  // The frame counts entry positions on its own, so the overhead keeps its
  // place on the line whatever the FIFO delivers.
  logic [12:0] position;                 // next entry position in the period
  logic [12:0] last_position;
  logic        period_start;
  logic [9:0]  head_rounds;
  logic [12:0] head_last_position;

  assign period_start       = position == 13'd0;
  assign head_rounds        = (head[279:270] < 10'd8) ? 10'd8 : head[279:270];
  assign head_last_position = {1'b0, head_rounds, 2'b00} + 13'(head_rounds) - 13'd1;

  // ENTRY CHOICE
  // The head is sent when its start bit agrees with the position. A start
  // that comes early waits at the head, and any other entry found at a period
  // start is dropped. A missing entry is skipped, so it is dropped when it
  // arrives late.
  logic        lost;                     // stopped at the limit, entries may be late
  logic        overhead_sent;            // the overhead went out and its entry waits
  logic        insert;
  logic        overhead_only;
  logic        consume;
  logic        use_head;
  logic        hold;
  logic [1:0]  held_count;
  logic [65:0] held [1:3];               // blocks 1 to 3 of the previous entry
  logic [65:0] entry [4];

  assign insert        = advance && period_start && !overhead_sent;
  assign overhead_only = insert && held_count == 2'd3;
  assign consume       = advance && !overhead_only;
  assign use_head      = head_valid && (period_start ? head_start : !head_start && !lost);
  assign hold          = head_valid && head_start && !period_start;
  assign read          = consume && !hold && (head_valid || !(at_limit || lost));
  assign gap           = advance && !use_head;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry[i] = use_head ? head_block[i] : ERROR_BLOCK;
    end
  end

  // OVERHEAD
  // Without its start entry the overhead still goes out, with the last
  // fields and a failed check, so that the far end keeps lock and leaves
  // this lane out of its calendar vote.
  logic [4:0]  last_fields;              // {lane, CA, CR, C}
  logic [65:0] overhead;
  logic [65:0] substitute;

  assign substitute = overhead_block(last_fields[0], last_fields[1], last_fields[2], last_fields[4:3]);

  always_comb begin
    if (head_valid && head_start) begin
      overhead = overhead_block(head[265], head[266], head[267], head[269:268]);
    end else begin
      overhead        = substitute;
      overhead[33:26] = ~substitute[33:26];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= '0;
      last_position <= 13'd39;
      last_fields   <= '0;
      lost          <= 1'b0;
    end else if (consume) begin
      position <= (position == last_position) ? 13'd0 : position + 13'd1;
      if (!head_valid && at_limit) begin
        lost <= 1'b1;
      end else if (use_head && period_start) begin
        lost <= 1'b0;
      end
      if (use_head && period_start) begin
        last_position <= head_last_position;
        last_fields   <= head[269:265];
      end
    end
  end

  // PACKING
  // With three blocks held, the overhead fills the word and the entry
  // position moves to the next cycle.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (j < 32'(held_count)) begin
        word[66*j +: 66] = held[4 - 32'(held_count) + j];
      end else if (insert && j == 32'(held_count)) begin
        word[66*j +: 66] = overhead;
      end else begin
        word[66*j +: 66] = entry[2'(j - 32'(held_count) - 32'(insert))];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count    <= 2'd0;
      overhead_sent <= 1'b0;
    end else if (advance) begin
      if (overhead_only) begin
        held_count    <= 2'd0;
        overhead_sent <= 1'b1;
      end else begin
        held_count    <= held_count + 2'(insert);
        overhead_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      for (int i = 1; i < 4; i++) begin
        held[i] <= entry[i];
      end
    end
  end

endmodule
