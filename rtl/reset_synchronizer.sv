// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_n;
  logic stage;
  logic release_n;

  // Held inactive in shift mode so the scan chain controls every flop
  assign reset_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage     <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_n <= stage;
    end
  end

  assign rst_n_out = release_n | test_mode;

endmodule
