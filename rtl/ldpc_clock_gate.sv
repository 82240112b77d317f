// Integrated clock gate, with the cell chosen for the registers it drives
module ldpc_clock_gate #(
  // Registers on gclk, or on each copy that the tree stage makes of a larger gate
  parameter int REGISTERS = 32
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // An ICGx1 (LVT) and an ICGx5 (SLVT) reach 8 and 32 registers in about the same time at SS.
  if (REGISTERS <= 8) begin : g_small
    ICGx1_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else begin : g_large
    ICGx5_ASAP7_75t_SL u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end

endmodule
