// Framer map port: output register, holding register and the ready capture.
module map_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [4:0]   word_path,
  input  logic [527:0] word_blocks,
  output logic         word_accept,   // the offered word enters at this edge
  output logic         stalled,       // the framer held off the word offered last
  output logic [1:0]   stored,        // words held here

  output logic [527:0] map_data,
  output logic [4:0]   map_path,
  output logic         map_valid,
  input  logic         map_ready
);

  // The word offered in a cycle is known to have moved only one cycle
  // later, through the ready register. The output register keeps that word
  // and the holding register the next, and the select shows the holding
  // register once the offered word is seen to have moved. The select reaches
  // every output bit, so the ready and offer registers are kept in copies:
  // one for each group of data bits and one for the control.
  localparam int GROUPS = 5;
  localparam int GROUP_BITS = (528 + GROUPS - 1) / GROUPS;

  logic [GROUPS:0] ready_q;
  logic [GROUPS:0] offered_q;
  logic [GROUPS:0] taken_copy;
  logic            taken;

  logic         head_valid;
  logic [4:0]   head_path;
  logic [527:0] head_blocks;
  logic         next_valid;
  logic [4:0]   next_path;
  logic [527:0] next_blocks;

  for (genvar c = 0; c <= GROUPS; c++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[c]   <= 1'b0;
        offered_q[c] <= 1'b0;
      end else begin
        ready_q[c]   <= map_ready;
        offered_q[c] <= map_valid;
      end
    end

    assign taken_copy[c] = ready_q[c] && offered_q[c];
  end

  assign taken   = taken_copy[GROUPS];
  assign stored  = {1'b0, head_valid} + {1'b0, next_valid};
  assign stalled = !ready_q[GROUPS] && offered_q[GROUPS];

  assign map_valid = taken ? next_valid : head_valid;
  assign map_path  = taken ? next_path : head_path;

  always_comb begin
    for (int b = 0; b < 528; b++) begin
      map_data[b] = taken_copy[b / GROUP_BITS] ? next_blocks[b] : head_blocks[b];
    end
  end

  // Two-word queue, popped when the head is seen taken. An offered word
  // enters only while the queue has a place after the pop.
  logic push;
  logic load_head_from_next;
  logic load_head_from_word;
  logic load_next;

  assign word_accept = !(head_valid && next_valid && !taken);
  assign push        = word_valid && word_accept;

  always_comb begin
    load_head_from_next = taken && next_valid;
    load_head_from_word = push && (taken ? !next_valid : !head_valid);
    load_next           = push && (taken ? next_valid : head_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= taken ? (next_valid || push) : (head_valid || push);
      next_valid <= taken ? (next_valid && push) : (next_valid || (head_valid && push));
    end
  end

  always_ff @(posedge clk) begin
    if (load_head_from_next) begin
      head_path   <= next_path;
      head_blocks <= next_blocks;
    end else if (load_head_from_word) begin
      head_path   <= word_path;
      head_blocks <= word_blocks;
    end
    if (load_next) begin
      next_path   <= word_path;
      next_blocks <= word_blocks;
    end
  end

endmodule
