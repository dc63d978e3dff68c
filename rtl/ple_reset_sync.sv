// Reset synchronizer: asynchronous assert, release after two clock edges.
module ple_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // Scan shift must not clear the chain, so test mode holds the reset inactive
  assign clear_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_out_n = sync_q | test_mode;

endmodule
