// Transmit start control, underrun report and launch registers at the lane pins.
module lane_tx_launch
  import bursa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  fifo_used,        // signed, as the read side sees it
  output logic         advance,
  input  logic         gap,
  input  logic [263:0] word,
  output logic [263:0] tx_data,
  output logic         underrun_toggle
);

  localparam int START_ENTRIES = 4;

  // START
  // After reset the line starts once four entries are held, the first of
  // them a period start. It then sends a word every cycle until the next
  // reset.
  logic running;

  assign advance = running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if ($signed(fifo_used) >= $signed(12'(START_ENTRIES))) begin
      running <= 1'b1;
    end
  end

  // UNDERRUN
  // One report for each run of entry positions sent as error blocks
  logic in_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_gap          <= 1'b0;
      underrun_toggle <= 1'b0;
    end else if (advance) begin
      in_gap <= gap;
      if (gap && !in_gap) begin
        underrun_toggle <= ~underrun_toggle;
      end
    end
  end

  // LAUNCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= advance ? word : {4{ERROR_BLOCK}};
    end
  end

endmodule
