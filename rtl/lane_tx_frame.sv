// Transmit overhead insertion and packing into four-block words.
module lane_tx_frame
  import bursa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,          // a word is launched from the FIFO head
  input  logic [269:0] head,             // {lane, CA, CR, C, start, entry}
  output logic         pop,
  output logic [263:0] word
);

  logic [65:0] entry [4];
  logic        start;
  logic [65:0] overhead;
  logic [65:0] held [1:3];               // blocks 1 to 3 of the previous entry
  logic [1:0]  held_count;               // of them, the last held_count are still to send
  logic        overhead_sent;            // the head's overhead went out before its blocks
  logic        insert;
  logic        overhead_only;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry[i] = head[66*i +: 66];
    end
  end

  assign start    = head[264];
  assign overhead = overhead_block(head[265], head[266], head[267], head[269:268]);
  assign insert   = start && !overhead_sent;

  // With three blocks held, the overhead fills the word and the entry waits
  // in the FIFO for the next cycle.
  assign overhead_only = insert && held_count == 2'd3;
  assign pop           = advance && !overhead_only;

  // PACKING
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
    if (pop) begin
      for (int i = 1; i < 4; i++) begin
        held[i] <= entry[i];
      end
    end
  end

endmodule
