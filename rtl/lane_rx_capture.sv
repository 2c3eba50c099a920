// Receive capture registers at the lane pins and block classification.
module lane_rx_capture
  import bursa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,            // receive FIFO write side
  input  logic [263:0] rx_data,
  input  logic         fifo_full,
  output logic [283:0] fifo_data,        // {err, oam, idle, overhead ok, overhead match, blocks}
  output logic         overflow_toggle
);

  // The capture registers take no reset. They sample the pins in every cycle,
  // reset included, and the FIFO write side writes nothing until two cycles
  // after its reset ends.
  logic [263:0] capture;

  always_ff @(posedge clk) begin
    capture <= rx_data;
  end

  // CLASSIFICATION
  // Done here rather than after the FIFO because this clock has time to spare
  // and the core_clk read cycle does not.
  logic [65:0]  block [4];
  logic [263:0] replaced;
  logic [3:0]   overhead_match;
  logic [3:0]   overhead_ok;               // lane number not yet compared
  logic [3:0]   idle;
  logic [3:0]   oam;
  logic [3:0]   errored;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      block[i]               = capture[66*i +: 66];
      errored[i]             = is_bad_sync(block[i]);
      replaced[66*i +: 66]   = errored[i] ? ERROR_BLOCK : block[i];
      overhead_match[i]      = is_overhead(block[i]);
      overhead_ok[i]         = overhead_check_ok(block[i]);
      idle[i]                = is_idle(block[i]);
      oam[i]                 = is_oam(block[i]);
    end
  end

  assign fifo_data = {errored, oam, idle, overhead_ok, overhead_match, replaced};

  // Overflow report, crossed to core_clk as a toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (fifo_full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

endmodule
