// Eight-entry asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH   = 264,
  parameter int POINTER = 5              // pointer bits, at least 5
) (
  // WRITE SIDE
  input  logic               write_clk,
  input  logic               write_rst_n,
  input  logic               write,
  input  logic [WIDTH-1:0]   write_data,
  output logic               full,
  output logic [POINTER-1:0] write_used,   // signed, entries held as the write side sees them
  // READ SIDE
  input  logic               read_clk,
  input  logic               read_rst_n,
  input  logic               read,         // advances the read pointer, also when empty
  output logic [WIDTH-1:0]   read_data,
  output logic               empty,
  output logic [POINTER-1:0] read_used     // signed, negative while the read side is ahead
);

  localparam int DEPTH = 8;

  function automatic logic [POINTER-1:0] to_gray(input logic [POINTER-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER-1:0] to_binary(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] value;
    value[POINTER-1] = gray[POINTER-1];
    for (int i = POINTER - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] write_gray_synced;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] read_gray_synced;

  // WRITE SIDE
  // Counts and flags are registered from the next write pointer, so they are
  // exact for own writes and one cycle late for reads, which errs towards full.
  logic               write_accept;
  logic [POINTER-1:0] write_pointer_next;
  logic [POINTER-1:0] write_used_next;

  assign write_accept       = write && !full;
  assign write_pointer_next = write_pointer + POINTER'(write_accept);
  assign write_used_next    = write_pointer_next - to_binary(read_gray_synced);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_used    <= '0;
      full          <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      write_used    <= write_used_next;
      full          <= $signed(write_used_next) >= $signed(POINTER'(DEPTH));
    end
  end

  // A write during reset, or one that lands behind a read pointer that has
  // run ahead, goes to an entry that is overwritten before it can be read.
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_pointer[2:0]] <= write_data;
    end
  end

  synchronizer #(.WIDTH(POINTER)) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // READ SIDE
  logic [POINTER-1:0] read_pointer_next;
  logic [POINTER-1:0] read_used_next;
  logic [DEPTH-1:0]   read_select;       // one-hot copy of read_pointer[2:0]

  assign read_pointer_next = read_pointer + POINTER'(read);
  assign read_used_next    = to_binary(write_gray_synced) - read_pointer_next;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= DEPTH'(1);
      read_used    <= '0;
      empty        <= 1'b1;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      read_used    <= read_used_next;
      empty        <= $signed(read_used_next) <= $signed(POINTER'(0));
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // The read select fans out to every data bit, so it is kept one-hot to
  // leave no decode in the read cycle.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (memory[i] & {WIDTH{read_select[i]}});
    end
  end

  synchronizer #(.WIDTH(POINTER)) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
