// Deskew buffer of one lane: 128 entries in two single-port banks, with write registers and two read slots.
module deskew_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         entry_valid,
  input  logic [263:0] entry_data,
  input  logic [16:0]  entry_tags,       // {err[3:0], oam[3:0], idle[3:0], ca, cr, cal_ok, cal, start}
  output logic [7:0]   write_pointer,
  output logic [7:0]   commit_pointer,

  input  logic         read_strobe,
  input  logic [6:0]   read_address,
  input  logic         land_strobe,
  input  logic         land_slot,
  input  logic         aligned,
  input  logic [1:0]   slot_valid,
  input  logic [1:0][3:0] slot_start,    // period start of the entry in each slot, per lane
  input  logic         credit,           // a word may be loaded in this cycle
  input  logic         clear,
  output logic [131:0] head_blocks,      // slots 2h and 2h+1 of the head entry
  output logic [1:0]   head_idle,
  output logic [1:0]   head_oam,
  output logic [1:0]   head_err,
  output logic [13:0]  slot_flags        // start and votes of the entry in slot s, bits 7s+6:7s
);

  // ENTRY PACKING
  // The payload bank takes block bits 65:2, the tag bank the sync headers and the tags.
  logic [255:0] entry_payload;
  logic [27:0]  entry_tag_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      entry_payload[64*j +: 64] = entry_data[66*j+2 +: 64];
      entry_tag_word[2*j +: 2] = entry_data[66*j +: 2];
    end
    entry_tag_word[24:8] = entry_tags;
    entry_tag_word[27:25] = 3'd0;
  end

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (entry_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // WRITE REGISTERS
  // Even entries go to bank 0 and odd ones to bank 1. An entry waits in its
  // bank's register while that bank is read. A bank is never read in two
  // consecutive cycles and receives at most every other entry, so the register
  // is always free again before the next entry of its bank arrives.
  logic [1:0]   write_pending;
  logic [5:0]   write_row [2];
  logic [255:0] write_payload [2];
  logic [27:0]  write_tag_word [2];
  logic [1:0]   bank_load;
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_load[b] = entry_valid && write_pointer[0] == 1'(b);
      bank_read[b] = read_strobe && read_address[0] == 1'(b);
      bank_write[b] = write_pending[b] && !bank_read[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        write_pending[b] <= 1'b0;
      end else if (bank_load[b]) begin
        write_pending[b] <= 1'b1;
      end else if (bank_write[b]) begin
        write_pending[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_load[b]) begin
        write_row[b] <= write_pointer[6:1];
        write_payload[b] <= entry_payload;
        write_tag_word[b] <= entry_tag_word;
      end
    end
  end

  // Entries reach the banks in order, so the commit pointer only counts
  // writes. It counts them one cycle after the write, from a register, to
  // keep the bank read decode out of its carry path. An entry is then
  // readable one cycle later, which costs latency but no rate.
  logic [1:0] bank_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_written <= 2'b00;
      commit_pointer <= 8'd0;
    end else begin
      bank_written <= bank_write;
      commit_pointer <= commit_pointer + 8'(bank_written[0]) + 8'(bank_written[1]);
    end
  end

  // BANKS
  logic [255:0] read_payload [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  read_tag_word [2];       // bits 27:25 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [5:0] bank_address;

    assign bank_address = bank_read[b] ? read_address[6:1] : write_row[b];

    sram_64x256 u_payload (
      .clk   (clk),
      .ce    (bank_read[b] || bank_write[b]),
      .we    (bank_write[b]),
      .addr  (bank_address),
      .wdata (write_payload[b]),
      .rdata (read_payload[b])
    );

    sram_64x28 u_tags (
      .clk   (clk),
      .ce    (bank_read[b] || bank_write[b]),
      .we    (bank_write[b]),
      .addr  (bank_address),
      .wdata (write_tag_word[b]),
      .rdata (read_tag_word[b])
    );
  end

  // READ SLOTS
  // Read data is valid for one cycle only, so it lands in a slot at once.
  // The bank select has a copy for each quarter of the entry.
  logic [3:0]   land_bank;
  logic [255:0] slot_payload [2];
  logic [24:0]  slot_tag_word [2];
  logic [24:0]  land_tag_word;
  logic [6:0]   slot_vote [2];       // {ca 0, ca 1, cr 0, cr 1, cal 0, cal 1, start}

  for (genvar c = 0; c < 4; c++) begin : g_land
    (* keep *)
    always_ff @(posedge clk) begin
      if (read_strobe) begin
        land_bank[c] <= read_address[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_strobe) begin
      for (int c = 0; c < 4; c++) begin
        slot_payload[land_slot][64*c +: 64] <= read_payload[land_bank[c]][64*c +: 64];
      end
      slot_tag_word[land_slot] <= land_tag_word[24:0];
    end
  end

  // Each overhead field is landed as a vote for one and a vote for zero,
  // both clear when the check failed, so that the majority after the slot
  // needs no masking.
  assign land_tag_word = read_tag_word[land_bank[0]][24:0];

  always_ff @(posedge clk) begin
    if (land_strobe) begin
      slot_vote[land_slot] <= {land_tag_word[10] && !land_tag_word[12], land_tag_word[10] && land_tag_word[12],
                               land_tag_word[10] && !land_tag_word[11], land_tag_word[10] && land_tag_word[11],
                               land_tag_word[10] && !land_tag_word[9],  land_tag_word[10] && land_tag_word[9],
                               land_tag_word[8]};
    end
  end

  // HEAD SELECT
  // The buffer keeps its own copies of the controller's head slot and half,
  // one-hot as bit 2 * slot + half, a copy for each block of the head. Each
  // copy moves on with a load formed from itself as the controller forms
  // its own, so that the controller's load fans out to no buffer.
  logic [1:0][3:0] pick;
  logic [1:0]      slot_split;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_split[s] = |slot_start[s] && !(&slot_start[s]);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_pick
    logic pick_valid;
    logic pick_misaligned;
    logic pick_load;

    assign pick_valid      = (pick[c][0] || pick[c][1]) ? slot_valid[0] : slot_valid[1];
    assign pick_misaligned = pick[c][0] && slot_split[0] || pick[c][2] && slot_split[1];
    assign pick_load       = aligned && pick_valid && credit && !pick_misaligned;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        pick[c] <= 4'b0001;
      end else if (pick_load) begin
        pick[c] <= {pick[c][2:0], pick[c][3]};
      end
    end
  end

  always_comb begin
    head_blocks = '0;
    head_idle   = '0;
    head_oam    = '0;
    head_err    = '0;
    for (int s = 0; s < 2; s++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int half = 0; half < 2; half++) begin
          if (pick[s][2*slot + half]) begin
            head_blocks[66*s +: 66] = head_blocks[66*s +: 66] |
                                      {slot_payload[slot][64*(s + 2*half) +: 64],
                                       slot_tag_word[slot][2*(s + 2*half) +: 2]};
            head_idle[s] = head_idle[s] | slot_tag_word[slot][13 + s + 2*half];
            head_oam[s]  = head_oam[s] | slot_tag_word[slot][17 + s + 2*half];
            head_err[s]  = head_err[s] | slot_tag_word[slot][21 + s + 2*half];
          end
        end
      end
    end
  end

  assign slot_flags = {slot_vote[1], slot_vote[0]};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_load[0] && write_pending[0] && !bank_write[0]));
      assert (!(bank_load[1] && write_pending[1] && !bank_write[1]));
    end
  end

endmodule
