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
  input  logic [1:0]   lane,             // registered
  input  logic [3:0]   fifo_used,
  output logic         fifo_write,
  output logic [269:0] fifo_data         // {lane, CA, CR, C, start, entry}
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
  assign fifo_data  = {lane, entry_ca, entry_cr, entry_cal, entry_start, entry_data};

  // READY
  // Ready is set only when the FIFO can take the entry in the input register,
  // one more that may be taken while ready is still high, and the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen     <= 1'b0;
      tx_entry_ready <= 1'b0;
      waiting_start  <= 1'b1;
    end else begin
      ready_seen     <= tx_entry_ready;
      tx_entry_ready <= 5'(fifo_used) + 5'(taken) + 5'(tx_entry_ready) <= 5'd7;
      if (taken && entry_start) begin
        waiting_start <= 1'b0;
      end
    end
  end

endmodule
