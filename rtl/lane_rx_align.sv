// Receive overhead search, lock and realignment into calendar entries.
module lane_rx_align
  import bursa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   interval,         // rounds per period, registered
  input  logic [1:0]   lane,             // expected lane number, registered
  // FIFO READ
  input  logic         fifo_empty,
  input  logic [283:0] fifo_data,        // {err, oam, idle, overhead ok, overhead match, blocks}
  output logic         fifo_read,
  // ENTRIES
  output logic         entry_valid,
  output logic [263:0] entry_data,
  output logic         entry_start,
  output logic         entry_cal,
  output logic         entry_cr,
  output logic         entry_ca,
  output logic         entry_cal_ok,
  output logic [3:0]   entry_idle,
  output logic [3:0]   entry_oam,
  output logic [3:0]   entry_err,
  // STATUS
  output logic         locked,
  output logic         oh_bad,
  output logic         oh_miss,
  output logic [2:0]   blk_err
);

  // PERIOD LENGTH
  logic [9:0]  rounds;
  logic [12:0] period_entries;

  always_ff @(posedge clk) begin
    rounds         <= (interval < 10'd8) ? 10'd8 : interval;
    period_entries <= {1'b0, rounds, 2'b00} + 13'(rounds);
  end

  // FIFO READ
  logic         word_valid;
  logic [263:0] word;                    // errored blocks already replaced
  logic [3:0]   word_match;
  logic [3:0]   word_ok;
  logic [3:0]   word_idle;
  logic [3:0]   word_oam;
  logic [3:0]   word_err;

  assign fifo_read = !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_read;
    end
  end

  // Loaded in every cycle, with no enable on the read decision, because the
  // FIFO head holds still while the FIFO is empty.
  always_ff @(posedge clk) begin
    word       <= fifo_data[263:0];
    word_match <= fifo_data[267:264];
    word_idle  <= fifo_data[275:272];
    word_oam   <= fifo_data[279:276];
    word_err   <= fifo_data[283:280];
    for (int i = 0; i < 4; i++) begin
      word_ok[i] <= fifo_data[268 + i] && fifo_data[66*i + 18 +: 2] == lane;
    end
  end

  // Blocks 1 to 3 of the previous word, the only ones an entry can take from it
  logic [65:0] held [1:3];
  logic [3:1]  held_idle;
  logic [3:1]  held_oam;
  logic [3:1]  held_err;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int i = 1; i < 4; i++) begin
        held[i]      <= word[66*i +: 66];
        held_idle[i] <= word_idle[i];
        held_oam[i]  <= word_oam[i];
        held_err[i]  <= word_err[i];
      end
    end
  end

  // SEARCH, LOCK AND PERIOD TRACKING
  logic        tracking;                 // candidate or locked
  logic [1:0]  shift;                    // word position where the next entry begins
  logic        skip;                     // this word begins with the overhead
  logic        last;                     // next entry is the last of the period
  logic [12:0] remaining;
  logic [1:0]  misses;
  logic        pending_start;
  logic        period_cal;
  logic        period_cr;
  logic        period_ca;
  logic        period_ok;

  logic        emit;
  logic        overhead_here;
  logic [1:0]  overhead_position;
  logic [2:0]  overhead_fields;        // CA, CR, C
  logic        overhead_match;
  logic        overhead_ok;
  logic [1:0]  match_position;
  logic        unlock;

  assign emit                = word_valid && tracking && !skip;
  assign overhead_here       = word_valid && tracking && (skip || (last && shift != 2'd0));
  assign overhead_position   = skip ? 2'd0 : shift;
  assign overhead_fields     = word[66*overhead_position + 10 +: 3];
  assign overhead_match      = word_match[overhead_position];
  assign overhead_ok         = word_ok[overhead_position];
  assign unlock              = overhead_here && !overhead_match && locked && misses == 2'd2;

  always_comb begin
    match_position = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (word_match[i]) begin
        match_position = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking      <= 1'b0;
      locked        <= 1'b0;
      shift         <= 2'd0;
      skip          <= 1'b0;
      last          <= 1'b0;
      misses        <= 2'd0;
      pending_start <= 1'b0;
    end else begin
      // candidate found
      if (word_valid && !tracking && word_match != 4'd0) begin
        tracking <= 1'b1;
        shift    <= match_position + 2'd1;
        skip     <= 1'b0;
        last     <= 1'b0;
      end

      // entry count, overhead place one block further each period
      if (emit) begin
        if (last) begin
          last  <= 1'b0;
          shift <= shift + 2'd1;
          skip  <= shift == 2'd0;
        end else begin
          last  <= remaining == 13'd2;
        end
      end
      if (word_valid && skip) begin
        skip <= 1'b0;
      end

      if (emit && locked) begin
        pending_start <= 1'b0;
      end

      // expected overhead place
      if (overhead_here) begin
        if (overhead_match) begin
          locked        <= 1'b1;
          misses        <= 2'd0;
          pending_start <= 1'b1;
        end else if (!locked) begin
          tracking <= 1'b0;
        end else if (unlock) begin
          tracking <= 1'b0;
          locked   <= 1'b0;
          misses   <= 2'd0;
        end else begin
          misses        <= misses + 2'd1;
          pending_start <= 1'b1;
        end
      end
    end
  end

  // Entries still to come in this period
  always_ff @(posedge clk) begin
    if (word_valid && !tracking) begin
      remaining <= period_entries;
    end else if (emit) begin
      remaining <= last ? period_entries : remaining - 13'd1;
    end
  end

  // Fields are taken from whatever block sits at the overhead place and are
  // meaningful only with period_ok.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_cal <= 1'b0;
      period_cr  <= 1'b0;
      period_ca  <= 1'b0;
      period_ok  <= 1'b0;
    end else if (overhead_here) begin
      period_cal <= overhead_fields[0];
      period_cr  <= overhead_fields[1];
      period_ca  <= overhead_fields[2];
      period_ok  <= overhead_match && overhead_ok;
    end
  end

  // REALIGNER
  logic [65:0] stream [1:7];             // held blocks 1 to 3, then this word
  logic [7:1]  stream_idle;
  logic [7:1]  stream_oam;
  logic [7:1]  stream_err;
  logic [2:0]  first_index;
  logic [65:0] aligned [4];
  logic [3:0]  aligned_idle;
  logic [3:0]  aligned_oam;
  logic [3:0]  aligned_err;

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      stream[i]      = held[i];
      stream_idle[i] = held_idle[i];
      stream_oam[i]  = held_oam[i];
      stream_err[i]  = held_err[i];
    end
    for (int i = 0; i < 4; i++) begin
      stream[4+i]      = word[66*i +: 66];
      stream_idle[4+i] = word_idle[i];
      stream_oam[4+i]  = word_oam[i];
      stream_err[4+i]  = word_err[i];
    end
  end

  assign first_index = (shift == 2'd0) ? 3'd4 : {1'b0, shift};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      aligned[j]      = stream[first_index + 3'(j)];
      aligned_idle[j] = stream_idle[first_index + 3'(j)];
      aligned_oam[j]  = stream_oam[first_index + 3'(j)];
      aligned_err[j]  = stream_err[first_index + 3'(j)];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (emit) begin
      for (int j = 0; j < 4; j++) begin
        entry_data[66*j +: 66] <= aligned[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_start  <= 1'b0;
      entry_cal    <= 1'b0;
      entry_cr     <= 1'b0;
      entry_ca     <= 1'b0;
      entry_cal_ok <= 1'b0;
      entry_idle   <= 4'd0;
      entry_oam    <= 4'd0;
      entry_err    <= 4'd0;
      oh_bad       <= 1'b0;
      oh_miss      <= 1'b0;
      blk_err      <= 3'd0;
    end else begin
      // the entry that ends the third missing period is not sent, so no entry
      // leaves together with the loss of lock
      entry_valid <= emit && locked && !unlock;
      entry_start <= emit && locked && !unlock && pending_start;
      if (emit) begin
        entry_cal    <= period_cal;
        entry_cr     <= period_cr;
        entry_ca     <= period_ca;
        entry_cal_ok <= period_ok;
        entry_idle   <= aligned_idle;
        entry_oam    <= aligned_oam;
        entry_err    <= aligned_err;
      end
      oh_bad  <= overhead_here && overhead_match && !overhead_ok;
      oh_miss <= overhead_here && !overhead_match && locked;
      blk_err <= word_valid ? 3'(word_err[0]) + 3'(word_err[1]) + 3'(word_err[2]) + 3'(word_err[3]) : 3'd0;
    end
  end

endmodule
