// Transmit entry input registers and the write side of the transmit FIFO.
module lane_tx_accept (
  input  logic         clk,
  input  logic         rst_n,            // transmit FIFO write side
  input  logic         tx_entry_valid,
  output logic         tx_entry_ready,
  input  logic [263:0] tx_entry_data,
  input  logic         tx_entry_start,
  input  logic         tx_entry_cal,
  input  logic         tx_entry_cr,
  input  logic         tx_entry_ca,
  input  logic [9:0]   interval,         // registered
  input  logic [1:0]   lane,             // registered
  input  logic [11:0]  fifo_used,        // signed, below 0 while the read side is ahead
  output logic         fifo_write,
  output logic [279:0] fifo_data         // {interval, lane, CA, CR, C, start, entry}
);

  // INPUT REGISTERS
  logic         offered;
  logic [263:0] entry_data;
  logic         entry_start;
  logic         entry_cal;
  logic         entry_cr;
  logic         entry_ca;
  logic         ready_seen;              // ready as the top saw it with this entry
  logic         taken;
  logic         waiting_start;

  always_ff @(posedge clk) begin
    offered     <= tx_entry_valid;
    entry_data  <= tx_entry_data;
    entry_start <= tx_entry_start;
    entry_cal   <= tx_entry_cal;
    entry_cr    <= tx_entry_cr;
    entry_ca    <= tx_entry_ca;
  end

  assign taken      = offered && ready_seen;
  assign fifo_write = taken && (entry_start || !waiting_start);
  assign fifo_data  = {interval, lane, entry_ca, entry_cr, entry_cal, entry_start, entry_data};

  // READY
  // An entry moves at an edge where valid and ready are both 1. Ready is set
  // only when the FIFO has room for the entry in the input register, the one
  // that may move at this edge and the one that may move at the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen     <= 1'b0;
      tx_entry_ready <= 1'b0;
      waiting_start  <= 1'b1;
    end else begin
      ready_seen     <= tx_entry_ready;
      tx_entry_ready <= $signed(fifo_used) <= $signed(12'd7 - 12'(taken) - 12'(tx_entry_ready));
      if (taken && entry_start) begin
        waiting_start <= 1'b0;
      end
    end
  end

endmodule
