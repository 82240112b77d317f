// Posterior memory: two fakeram7_64x256 side by side with registered pins
module ldpc_sram_64x512 (
  input  logic         clk,
  input  logic         req_valid,
  input  logic         req_we,
  input  logic [5:0]   req_addr,
  input  logic [511:0] req_wdata,
  output logic [511:0] rdata
);

  // Macro pins, one set per half
  // The halves sit on opposite edges of the block, so each gets its own
  // pin registers. They follow the request every cycle, and the units hold
  // their requests low while in reset, so none of them needs a reset.
  logic         ce_lo;
  logic         we_lo;
  logic [5:0]   addr_lo;
  logic [255:0] wdata_lo;
  logic [255:0] macro_rdata_lo;
  logic         ce_hi;
  logic         we_hi;
  logic [5:0]   addr_hi;
  logic [255:0] wdata_hi;
  logic [255:0] macro_rdata_hi;

  always_ff @(posedge clk) begin
    ce_lo <= req_valid;
    we_lo <= req_we;
    addr_lo <= req_addr;
    wdata_lo <= req_wdata[255:0];
    ce_hi <= req_valid;
    we_hi <= req_we;
    addr_hi <= req_addr;
    wdata_hi <= req_wdata[511:256];
  end

  fakeram7_64x256 u_macro_lo (
    .clk     (clk),
    .ce_in   (ce_lo),
    .we_in   (we_lo),
    .addr_in (addr_lo),
    .wd_in   (wdata_lo),
    .rd_out  (macro_rdata_lo)
  );

  fakeram7_64x256 u_macro_hi (
    .clk     (clk),
    .ce_in   (ce_hi),
    .we_in   (we_hi),
    .addr_in (addr_hi),
    .wd_in   (wdata_hi),
    .rd_out  (macro_rdata_hi)
  );

  // Read data registers
  // No reset on rdata: nothing uses it before the first read fills it.
  logic read_issued_lo;
  logic read_issued_hi;

  always_ff @(posedge clk) begin
    read_issued_lo <= ce_lo && !we_lo;
    read_issued_hi <= ce_hi && !we_hi;
  end

  always_ff @(posedge clk) begin
    if (read_issued_lo) begin
      rdata[255:0] <= macro_rdata_lo;
    end
    if (read_issued_hi) begin
      rdata[511:256] <= macro_rdata_hi;
    end
  end

endmodule
