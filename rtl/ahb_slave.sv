// AHB-Lite slave that hands each 32-bit transfer to the core register file.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,          // raw pin
  input  logic        test_mode,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        reg_request,      // toggles once per transfer
  output logic [11:2] reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,  // equals reg_request once the core has executed it
  input  logic [31:0] reg_read_data,
  input  logic        core_ready
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,       // no data phase, or the OKAY cycle of one
    START,      // data phase, waiting to raise the request
    WAIT,       // request raised
    CHECK,      // acknowledge seen, is the core still out of reset
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  state_t state_next;
  logic   reset_error;              // first ERROR cycle given in reset

  // RESET AND CROSSINGS
  logic rst_n;
  logic acknowledge_sync;
  logic ready_sync;

  reset_synchronizer u_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Neither takes hresetn, so that the slave still sees the core's side of a
  // request that was raised before its own reset.
  synchronizer u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reg_acknowledge),
    .q     (acknowledge_sync)
  );

  synchronizer u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // ADDRESS PHASE
  logic        transfer;
  logic        refused;
  logic [11:2] phase_address;
  logic        phase_write;

  assign transfer = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign refused  = hsize != 3'd2 || haddr[1:0] != 2'b00;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_address <= haddr[11:2];
      phase_write   <= hwrite;
    end
  end

  // REQUEST
  logic outstanding;
  logic launch;

  assign outstanding = reg_request != acknowledge_sync;
  assign launch      = state == START && ready_sync && !outstanding;

  // No reset: hresetn must never withdraw a raised request or change the
  // address and data under it. The request level returns to 0 only while the
  // core is seen in reset, which is also what clears it at power-up.
  always_ff @(posedge hclk) begin
    if (!ready_sync) begin
      reg_request <= 1'b0;
    end else if (launch) begin
      reg_request <= !reg_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      reg_address    <= phase_address;
      reg_write      <= phase_write;
      reg_write_data <= hwdata;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      START: begin
        if (!ready_sync) begin
          state_next = ERROR1;
        end else if (launch) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!ready_sync) begin
          state_next = ERROR1;
        end else if (!outstanding) begin
          state_next = CHECK;
        end
      end
      // The acknowledge and the ready level cross in separate synchronizers
      // and a core reset changes both on one edge, so one more cycle of
      // ready tells a reset-cleared acknowledge from a real one.
      CHECK: begin
        if (ready_sync) begin
          state_next = IDLE;
        end else begin
          state_next = ERROR1;
        end
      end
      ERROR1: state_next = ERROR2;
      default: begin
        if (transfer && refused) begin
          state_next = ERROR1;
        end else if (transfer) begin
          state_next = START;
        end else begin
          state_next = IDLE;
        end
      end
    endcase

    // second cycle of an ERROR given in reset
    if (reset_error) begin
      state_next = ERROR2;
    end

    // Transfers sampled while the slave is held in reset get ERROR too
    if (!rst_n) begin
      state_next = IDLE;
      if (transfer) begin
        state_next = ERROR1;
      end else if (reset_error || state == ERROR1) begin
        state_next = ERROR2;
      end
    end
  end

  // The state register resets to a constant and the ERROR cycles given in
  // reset are remembered apart, so that no state bit after hresetn depends
  // on its value before.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge hclk) begin
    reset_error <= !rst_n && transfer;
    hreadyout   <= state_next == IDLE || state_next == ERROR2;
    hresp       <= state_next == ERROR1 || state_next == ERROR2;
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (state == WAIT && !outstanding && !reg_write) begin
      hrdata <= reg_read_data;
    end
  end

endmodule
