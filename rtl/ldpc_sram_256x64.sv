// Symbol memory: fakeram_256x64 with registered pins
module ldpc_sram_256x64 (
  input  logic        clk,
  input  logic        req_valid,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  // Macro pins
  // The input registers follow the request every cycle, and the units hold
  // their requests low while in reset, so none of them needs a reset.
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] macro_rdata;

  always_ff @(posedge clk) begin
    ce <= req_valid;
    we <= req_we;
    addr <= req_addr;
    wdata <= req_wdata;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Read data register
  // No reset on rdata: nothing uses it before the first read fills it.
  logic read_issued;

  always_ff @(posedge clk) begin
    read_issued <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule
