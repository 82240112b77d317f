// Core reset synchronizer with scan bypass
module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synchronized;

  // Both edges of rst_n are synchronous, so every core flop can reset
  // synchronously and the ports behind it change only on a clk edge.
  ldpc_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synchronized)
  );

  assign rst = test_mode ? !rst_n : !rst_n_synchronized;

endmodule
