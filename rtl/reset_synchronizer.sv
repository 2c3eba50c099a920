// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer #(
  parameter int LEAVES = 0   // leaf registers after the synchronizer, one per region
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic [(LEAVES > 0 ? LEAVES : 1)-1:0] rst_n_out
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

  // LEAVES
  // Each leaf is a third stage that drives the reset of its own region, so
  // that every region leaves reset in the same cycle and the synchronizer
  // drives only the leaves. They keep the asynchronous assertion, and are
  // kept apart so that synthesis does not merge them.
  if (LEAVES == 0) begin : g_direct
    assign rst_n_out = release_n | test_mode;
  end else begin : g_tree
    logic [LEAVES-1:0] leaf_n;

    for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
      (* keep *)
      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          leaf_n[l] <= 1'b0;
        end else begin
          leaf_n[l] <= release_n;
        end
      end
    end

    assign rst_n_out = leaf_n | {LEAVES{test_mode}};
  end

endmodule
