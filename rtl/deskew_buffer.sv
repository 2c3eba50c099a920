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
  input  logic         head_slot,
  input  logic         head_half,
  output logic [131:0] head_blocks,      // slots 2h and 2h+1 of the head entry
  output logic [1:0]   head_idle,
  output logic [1:0]   head_oam,
  output logic [1:0]   head_err,
  output logic [4:0]   head_tags         // {ca, cr, cal_ok, cal, start} of the head entry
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

  // Entries reach the banks in order, so the commit pointer only counts writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pointer <= 8'd0;
    end else begin
      commit_pointer <= commit_pointer + 8'(bank_write[0]) + 8'(bank_write[1]);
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
  logic         land_bank;
  logic [255:0] slot_payload [2];
  logic [24:0]  slot_tag_word [2];

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      land_bank <= read_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (land_strobe) begin
      slot_payload[land_slot] <= read_payload[land_bank];
      slot_tag_word[land_slot] <= read_tag_word[land_bank][24:0];
    end
  end

  // HEAD SELECT
  logic [255:0] head_payload;
  logic [24:0]  head_tag_word;

  always_comb begin
    head_payload = slot_payload[head_slot];
    head_tag_word = slot_tag_word[head_slot];
    for (int s = 0; s < 2; s++) begin
      if (head_half) begin
        head_blocks[66*s +: 66] = {head_payload[64*(s+2) +: 64], head_tag_word[2*(s+2) +: 2]};
        head_idle[s] = head_tag_word[13 + s + 2];
        head_oam[s] = head_tag_word[17 + s + 2];
        head_err[s] = head_tag_word[21 + s + 2];
      end else begin
        head_blocks[66*s +: 66] = {head_payload[64*s +: 64], head_tag_word[2*s +: 2]};
        head_idle[s] = head_tag_word[13 + s];
        head_oam[s] = head_tag_word[17 + s];
        head_err[s] = head_tag_word[21 + s];
      end
    end
    head_tags = head_tag_word[12:8];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bank_load[0] && write_pending[0] && !bank_write[0]));
      assert (!(bank_load[1] && write_pending[1] && !bank_write[1]));
    end
  end

endmodule
