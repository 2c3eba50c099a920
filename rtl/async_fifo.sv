// Eight-entry asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 264
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic [3:0]       write_used,   // entries held, as the write side sees it
  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic [3:0]       read_used     // entries held, as the read side sees it
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  // WRITE SIDE
  logic       write_accept;
  logic [3:0] write_pointer_next;

  assign full               = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_used         = write_pointer - to_binary(read_gray_synced);
  assign write_accept       = write && !full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // A write during reset lands in the entry at the reset pointer, which is
  // overwritten by the first write after release before it can be read.
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_pointer[2:0]] <= write_data;
    end
  end

  synchronizer #(.WIDTH(4)) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // READ SIDE
  logic [3:0]       read_pointer_next;
  logic [DEPTH-1:0] read_select;         // one-hot copy of read_pointer[2:0]

  assign empty             = read_gray == write_gray_synced;
  assign read_used         = to_binary(write_gray_synced) - read_pointer;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_select  <= DEPTH'(1);
    end else if (read && !empty) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
      read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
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

  synchronizer #(.WIDTH(4)) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
