// Eight-entry buffer of OAM blocks written through the registers for transmit.
module oam_tx_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,           // ignored while full
  input  logic [65:0] push_block,
  input  logic [4:0]  push_path,
  output logic [3:0]  held,

  output logic        out_valid,
  output logic [65:0] out_block,
  output logic [4:0]  out_path,
  input  logic        out_pop
);

  localparam int DEPTH = 8;

  logic [65:0] block_store [DEPTH];
  logic [4:0]  path_store  [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic        put;
  logic        take;

  assign put  = push && held != 4'(DEPTH);
  assign take = out_pop && out_valid;

  // STORE
  always_ff @(posedge clk) begin
    if (put) begin
      block_store[write_ptr] <= push_block;
      path_store[write_ptr]  <= push_path;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      held      <= '0;
    end else begin
      if (put) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 3'd1;
      end
      held <= held + 4'(put) - 4'(take);
    end
  end

  // HEAD
  assign out_valid = held != 4'd0;
  assign out_block = block_store[read_ptr];
  assign out_path  = path_store[read_ptr];

endmodule
