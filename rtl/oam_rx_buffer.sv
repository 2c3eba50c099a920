// Sixteen-entry buffer of received OAM blocks, read out through the registers.
module oam_rx_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic [4:0]  in_path,
  output logic        in_ready,

  input  logic        pop,
  output logic [4:0]  held,
  output logic [65:0] head_block,   // zero while empty
  output logic [4:0]  head_path
);

  localparam int DEPTH = 16;

  logic [65:0] block_store [DEPTH];
  logic [4:0]  path_store  [DEPTH];
  logic [3:0]  write_ptr;
  logic [DEPTH-1:0] read_select;   // one-hot read pointer, one select per entry
  logic        push;
  logic        take;
  logic        filled;           // held is not zero, registered for the read mux

  assign in_ready = held != 5'(DEPTH);
  assign push     = in_valid && in_ready;
  assign take     = pop && filled;

  // STORE
  always_ff @(posedge clk) begin
    if (push) begin
      block_store[write_ptr] <= in_block;
      path_store[write_ptr]  <= in_path;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_select <= DEPTH'(1);
      held        <= '0;
      filled      <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      held <= held + 5'(push) - 5'(take);
      filled <= held + 5'(push) - 5'(take) != 5'd0;
    end
  end

  // HEAD
  always_comb begin
    head_block = '0;
    head_path  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e] && filled) begin
        head_block = head_block | block_store[e];
        head_path  = head_path | path_store[e];
      end
    end
  end

endmodule
