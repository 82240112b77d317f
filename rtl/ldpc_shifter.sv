// Cyclic rotation of a 64 x 8-bit posterior word, six mux levels
module ldpc_shifter #(
  // 0: out[r] = in[(r + shift) mod 64], 1: out[(r + shift) mod 64] = in[r]
  parameter bit INVERSE = 1'b0,
  // 1: output register on clk
  parameter bit REGISTERED = 1'b0
) (
  input  logic             clk,
  input  logic [5:0]       shift,
  input  logic [63:0][7:0] data_in,
  output logic [63:0][7:0] data_out
);

  logic [6:0][63:0][7:0] level;

  assign level[0] = data_in;

  // One level per shift bit
  for (genvar b = 0; b < 6; b++) begin : g_level
    for (genvar r = 0; r < 64; r++) begin : g_byte
      localparam int SOURCE = INVERSE ? (r - (1 << b) + 64) % 64 : (r + (1 << b)) % 64;
      assign level[b + 1][r] = shift[b] ? level[b][SOURCE] : level[b][r];
    end
  end

  if (REGISTERED) begin : g_register
    // Datapath register without reset: its contents are used only in cycles after a load.
    always_ff @(posedge clk) begin
      data_out <= level[6];
    end
  end else begin : g_direct
    assign data_out = level[6];
  end

endmodule
