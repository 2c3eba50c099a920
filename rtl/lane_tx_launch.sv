// Transmit FIFO read control and launch registers at the lane pins.
module lane_tx_launch
  import bursa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_empty,
  input  logic [3:0]   fifo_used,
  output logic         advance,
  input  logic [263:0] word,
  output logic [263:0] tx_data,
  output logic         underrun_toggle
);

  localparam int START_WORDS = 4;

  logic running;

  assign advance = running && !fifo_empty;

  // READ CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      underrun_toggle <= 1'b0;
    end else if (!running) begin
      running <= fifo_used >= 4'(START_WORDS);
    end else if (fifo_empty) begin
      running         <= 1'b0;
      underrun_toggle <= ~underrun_toggle;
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
