// Transmit calendar switch handshake over the overhead C, CR and CA bits.
module calendar_control (
  input  logic clk,
  input  logic rst_n,

  input  logic tx_switch_request,   // one-cycle pulse, CONTROL bit 1 written
  input  logic rx_accept,

  input  logic oh_strobe,           // received period start, with the three below
  input  logic rx_cal,
  input  logic rx_cr,
  input  logic rx_ca,

  input  logic period_begin,        // the first word of a transmit period is built
  output logic period_cal,          // calendar of a period begun now

  output logic tx_cal,              // C, CR and CA of the latest period begun
  output logic cr_sent,
  output logic ca_sent,
  output logic tx_switch_pending,
  output logic alarm_unexpected_switch
);

  logic ca_low;        // CA = 0 received since our last switch
  logic ca_seen;       // CA = 1 received while the request was up
  logic ca_given;      // CA = 1 sent since the received C last changed
  logic rx_cal_last;
  logic switching;
  logic pending_after;
  logic ca_low_after;
  logic ca_seen_after;
  logic ca_next;

  // PERIOD BEGIN
  // The request completes at a period boundary, and the next request sends
  // CR only after CA = 0 has come back, so that the acknowledge of the
  // previous switch is never taken for the new one.
  assign period_cal    = tx_cal ^ (tx_switch_pending && ca_seen);
  assign switching     = period_begin && tx_switch_pending && ca_seen;
  assign pending_after = tx_switch_pending && !switching;
  assign ca_low_after  = ca_low && !switching;
  assign ca_seen_after = ca_seen && !switching;
  assign ca_next       = rx_cr && rx_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_cal            <= 1'b0;
      cr_sent           <= 1'b0;
      ca_sent           <= 1'b0;
      tx_switch_pending <= 1'b0;
      ca_low            <= 1'b1;
      ca_seen           <= 1'b0;
      ca_given          <= 1'b0;
      rx_cal_last       <= 1'b0;
      alarm_unexpected_switch <= 1'b0;
    end else begin
      if (period_begin) begin
        tx_cal  <= period_cal;
        cr_sent <= pending_after && ca_low_after;
        ca_sent <= ca_next;
      end

      tx_switch_pending <= pending_after || tx_switch_request;

      // Received overhead
      if (oh_strobe && !rx_ca) begin
        ca_low <= 1'b1;
      end else begin
        ca_low <= ca_low_after;
      end

      if (oh_strobe && rx_ca && pending_after && ca_low_after) begin
        ca_seen <= 1'b1;
      end else begin
        ca_seen <= ca_seen_after;
      end

      alarm_unexpected_switch <= 1'b0;
      if (oh_strobe && rx_cal != rx_cal_last) begin
        alarm_unexpected_switch <= !(ca_given || (period_begin && ca_next));
        ca_given                <= 1'b0;
        rx_cal_last             <= rx_cal;
      end else if (period_begin && ca_next) begin
        ca_given <= 1'b1;
      end
    end
  end

endmodule
