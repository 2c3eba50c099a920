// Deskew controller: lane alignment, lockstep reads of the four buffers and the read slots.
module deskew_control
  import bursa_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  entry_valid,
  input  logic [3:0]  entry_start,
  input  logic [3:0]  lane_locked,
  input  logic [3:0]  lane_rx_reset,
  input  logic [9:0]  oh_interval,       // rounds per period, 8 or more
  input  logic [31:0] write_pointer,     // lane L in bits 8L+7:8L
  input  logic [31:0] commit_pointer,

  output logic        read_strobe,
  output logic [27:0] read_address,      // lane L in bits 7L+6:7L
  output logic        land_strobe,
  output logic        land_slot,
  input  logic [1:0][3:0] slot_start,   // period start of the entry in each slot, per lane

  input  logic [3:0]  credit_return,     // words taken or dropped at the gather
  output logic [3:0]  credit_lane,       // copies of the credit flag, one per lane buffer
  output logic [3:0]  credit_word,       // and one per lane of the word register
  output logic        load,
  output logic        clear,
  output logic [1:0]  slot_valid,

  output logic        flush,
  output logic        aligned,
  output logic        alarm_range,
  output logic        alarm_misaligned,
  output logic        alarm_overflow
);

  localparam logic [6:0] AGE_LIMIT = 7'(DESKEW_SKEW_ENTRIES);

  logic [3:0] lane_up;
  logic       align;
  logic       go;
  logic       settle;
  logic       release_slot;
  logic       misaligned;
  logic       exit_pending;
  logic [7:0] read_pointer [4];

  assign lane_up = lane_locked & ~lane_rx_reset;

  // SKEW LIMIT
  // A start is held for two entries less than half a period (5 entries a
  // round), so a late lane has forgotten its previous start when the others
  // deliver theirs, and a skew of half a period raises the range alarm even
  // with the lanes one entry apart in the crossing. From 48 rounds on the
  // limit is AGE_LIMIT. The interval comes from the east end of the die and
  // is registered here first.
  logic [9:0] interval;
  logic [7:0] short_period;
  logic [6:0] age_limit;

  assign short_period = {interval[5:0], 2'b00} + {2'b00, interval[5:0]};

  always_ff @(posedge clk) begin
    interval  <= oh_interval;
    age_limit <= interval < 10'd48 ? 7'((short_period >> 1) - 8'd2) : AGE_LIMIT;
  end

  // PERIOD START SEARCH
  // Each lane keeps the address and age of its newest period start. A start
  // that grows older than the skew limit is forgotten, which raises the range
  // alarm only while not aligned and once every lane has delivered a start
  // since the last exit and since it came up. A lane that has just come back,
  // or whose start came just before an exit, is late without any skew.
  // Starts written before an exit are dropped, since their entries may have
  // been read already and would be sent twice.
  logic [3:0] start_held;
  logic [3:0] start_armed;
  logic [7:0] start_pointer [4];
  logic [6:0] start_age [4];
  logic [3:0] start_forget;

  assign align = !aligned && &start_held && &lane_up;

  // A start already past a limit that has just been lowered is forgotten too
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      start_forget[lane] = start_held[lane] && entry_valid[lane] && !entry_start[lane] &&
                           start_age[lane] >= age_limit;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || !lane_up[lane] || exit_pending) begin
        start_held[lane] <= 1'b0;
        start_armed[lane] <= 1'b0;
      end else if (entry_valid[lane] && entry_start[lane]) begin
        start_held[lane] <= 1'b1;
        start_armed[lane] <= 1'b1;
      end else if (start_forget[lane]) begin
        start_held[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (entry_valid[lane] && entry_start[lane]) begin
        start_pointer[lane] <= write_pointer[8*lane +: 8];
        start_age[lane] <= 7'd0;
      end else if (entry_valid[lane]) begin
        start_age[lane] <= start_age[lane] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_range <= 1'b0;
    end else begin
      alarm_range <= !aligned && !align && &start_armed && |start_forget;
    end
  end

  // EXIT FROM ALIGNMENT
  // Causes are registered and act one cycle later. Until then the misaligned
  // entry is held back by its own check, and an overwritten entry cannot have
  // reached the slots yet.
  logic       cause_misaligned;
  logic       cause_overflow;
  logic       cause_lost;
  logic [3:0] overflow;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      overflow[lane] = entry_valid[lane] &&
                       write_pointer[8*lane +: 7] == read_pointer[lane][6:0] &&
                       write_pointer[8*lane + 7] != read_pointer[lane][7];
    end
  end

  assign exit_pending = cause_misaligned || cause_overflow || cause_lost;
  assign clear = exit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || !aligned || exit_pending) begin
      cause_misaligned <= 1'b0;
      cause_overflow <= 1'b0;
      cause_lost <= 1'b0;
    end else begin
      cause_misaligned <= misaligned;
      cause_overflow <= |overflow;
      cause_lost <= !(&lane_up);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      flush <= 1'b0;
      alarm_misaligned <= 1'b0;
      alarm_overflow <= 1'b0;
    end else begin
      aligned <= exit_pending ? 1'b0 : aligned || align;
      flush <= exit_pending;
      alarm_misaligned <= cause_misaligned;
      alarm_overflow <= cause_overflow;
    end
  end

  // READ POINTERS
  // The committed-entry flags are registered, so they lag one cycle behind a
  // pointer change. settle keeps the next read from using them in that cycle.
  logic [3:0] entry_ready;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (align) begin
        read_pointer[lane] <= start_pointer[lane];
      end else if (go_pointer) begin
        read_pointer[lane] <= read_pointer[lane] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      entry_ready[lane] <= commit_pointer[8*lane +: 8] != read_pointer[lane];
    end
  end

  // WORD CREDITS
  // A word may be loaded only against a free place in the gather's input
  // buffer. The gather returns a credit for every word it takes and for
  // every word that a flush drops there, so the count needs no reset on an
  // exit. The flag is registered from the next count, in copies for the
  // buffers and the word register, so the load needs no compare. Both
  // outcomes of the load are counted and compared from registers, and the
  // load only picks one, because it comes from the slot registers of all
  // four lanes.
  //
  // The returned credits are registered here before the adder, because
  // the gather's return register is up to 600 um away.
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [3:0]            credits_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_returned <= '0;
    end else begin
      credits_returned <= credit_return;
    end
  end

  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_kept;
  logic [COUNT_BITS-1:0] credits_spent;
  logic [COUNT_BITS-1:0] credits_next;
  logic                  credit_next;
  logic                  credit;
  logic                  credit_pointer;
  logic                  sent;

  assign sent          = load && !exit_pending;
  assign credits_kept  = credits + COUNT_BITS'(credits_returned);
  assign credits_spent = credits_kept - COUNT_BITS'(1);
  assign credits_next  = sent ? credits_spent : credits_kept;
  assign credit_next   = sent ? credits_spent != '0 : credits_kept != '0;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= COUNT_BITS'(CREDITS);
      credit         <= 1'b1;
      credit_pointer <= 1'b1;
      credit_lane    <= '1;
      credit_word    <= '1;
    end else begin
      credits        <= credits_next;
      credit         <= credit_next;
      credit_pointer <= credit_next;
      credit_lane    <= {4{credit_next}};
      credit_word    <= {4{credit_next}};
    end
  end

  // LOCKSTEP READ
  // A read is issued when every lane has a committed entry and a slot is free
  // or frees in this cycle. Reads are never in consecutive cycles.
  logic [1:0] slots_booked;
  logic       tail_slot;
  logic       read_slot;

  assign go = aligned && !settle && &entry_ready && (slots_booked != 2'd2 || release_slot);

  // The pointers and addresses take the read decision from their own copy of
  // the head slot and half, which keeps the read fanout off the head state.
  logic head_slot_pointer;
  logic head_half_pointer;
  logic release_pointer;
  logic go_pointer;

  assign release_pointer = aligned && slot_valid[head_slot_pointer] && head_half_pointer && credit_pointer;
  assign go_pointer = aligned && !settle && &entry_ready && (slots_booked != 2'd2 || release_pointer);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || exit_pending) begin
      head_slot_pointer <= 1'b0;
      head_half_pointer <= 1'b0;
    end else if (load) begin
      head_slot_pointer <= head_slot_pointer ^ head_half_pointer;
      head_half_pointer <= !head_half_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || exit_pending) begin
      settle <= 1'b0;
      read_strobe <= 1'b0;
      land_strobe <= 1'b0;
      slots_booked <= 2'd0;
      tail_slot <= 1'b0;
    end else begin
      settle <= go || align;
      read_strobe <= go;
      land_strobe <= read_strobe;
      slots_booked <= slots_booked + 2'(go) - 2'(release_slot);
      tail_slot <= tail_slot ^ go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      read_slot <= tail_slot;
    end
    if (go_pointer) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_address[7*lane +: 7] <= read_pointer[lane][6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      land_slot <= read_slot;
    end
  end

  // SLOTS AND WORD LOAD
  // Each slot gives two words, the first from entry blocks 0 and 1. A period
  // start on some lanes only is caught before the slot's first word moves.
  logic       head_valid;
  logic       head_slot;
  logic       head_half;

  assign head_valid = slot_valid[head_slot];

  // A start on some lanes only, found per slot from the slot registers
  logic [1:0] slot_split;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_split[slot] = |slot_start[slot] && !(&slot_start[slot]);
    end
  end

  assign misaligned = aligned && head_valid && !head_half && slot_split[head_slot];
  assign load = aligned && head_valid && credit && !misaligned;
  // The second half of a slot never fails the start check, so its release
  // does not wait for it.
  assign release_slot = aligned && head_valid && head_half && credit;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n || exit_pending) begin
        slot_valid[slot] <= 1'b0;
      end else if (land_strobe && land_slot == 1'(slot)) begin
        slot_valid[slot] <= 1'b1;
      end else if (release_slot && head_slot == 1'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // Kept apart from the copies in the word register, which follow the same
  // steps
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || exit_pending) begin
      head_slot <= 1'b0;
      head_half <= 1'b0;
    end else if (load) begin
      head_slot <= head_slot ^ head_half;
      head_half <= !head_half;
    end
  end

endmodule
