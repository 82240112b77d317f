`timescale 1ps/1ps

// Four-state power-up and reset of the gate netlist: no control output may be
// unknown once the resets have been released
module reset_x_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int HCLK_PERIOD = 2500;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CYCLES_AFTER_RESET = 400;
  localparam int READ_CYCLE = 40;
  localparam logic [31:0] ID_VALUE = 32'h4C445043;
  localparam int REPORTS_PER_OUTPUT = 3;

  // Ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        sym_ready;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_last;
  logic        dec_parity_ok;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  // Functional mode, links and AHB idle
  pinnacle_ldpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_valid     (1'b0),
    .sym_ready     (sym_ready),
    .sym_first     (1'b0),
    .sym_i         (10'd0),
    .sym_q         (10'd0),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b1),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_parity_ok (dec_parity_ok),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // The clocks are asynchronous: hclk starts 300 ps late
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #300;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Cycle counts from power-up, taken at each rising edge
  int clk_cycle = 0;
  int hclk_cycle = 0;

  always @(posedge clk) clk_cycle++;
  always @(posedge hclk) hclk_cycle++;

  // Resets at their minimum lengths. rst_n may rise at any time, and
  // hresetn rises after an hclk edge as AHB-Lite requires.
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  bit never_release;

  initial begin
    never_release = $test$plusargs("never_release");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (!never_release) begin
      rst_n = 1'b1;
    end
    core_released = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    if (!never_release) begin
      hresetn = 1'b1;
    end
    fabric_released = 1'b1;
  end

  // Unknown outputs, checked in the middle of every cycle of their clock
  // after their reset has been released. scan_out is left out: it shows
  // the last flop of each chain, which may be a datapath register that has
  // no reset.
  localparam int OUTPUTS = 7;
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];

  function automatic string output_name(int index);
    case (index)
      0: return "sym_ready";
      1: return "dec_valid";
      2: return "dec_last";
      3: return "dec_parity_ok";
      4: return "ahb_hreadyout";
      5: return "ahb_hresp";
      default: return "irq";
    endcase
  endfunction

  function automatic void check_output(int index, logic value, int cycle, string clock_name);
    if (!$isunknown(value)) begin
      return;
    end
    if (unknown_count[index] == 0) begin
      first_unknown[index] = cycle;
    end
    if (unknown_count[index] < REPORTS_PER_OUTPUT) begin
      $display("reset_x: %s is %b at %s cycle %0d", output_name(index), value, clock_name, cycle);
    end
    unknown_count[index]++;
  endfunction

  // The outputs that start unknown show that the run begins from an unknown state
  initial begin
    logic [OUTPUTS-1:0] values;
    string unknown;
    @(negedge clk);
    values = {irq, ahb_hresp, ahb_hreadyout, dec_parity_ok, dec_last, dec_valid, sym_ready};
    unknown = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        unknown = {unknown, " ", output_name(index)};
      end
    end
    if (unknown == "") begin
      unknown = " none";
    end
    $display("reset_x: unknown in the first clk cycle:%s", unknown);
  end

  int core_checked = 0;
  int fabric_checked = 0;

  always @(negedge clk) begin
    if (core_released) begin
      check_output(0, sym_ready, clk_cycle, "clk");
      check_output(1, dec_valid, clk_cycle, "clk");
      check_output(2, dec_last, clk_cycle, "clk");
      check_output(3, dec_parity_ok, clk_cycle, "clk");
      core_checked++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_released) begin
      check_output(4, ahb_hreadyout, hclk_cycle, "hclk");
      check_output(5, ahb_hresp, hclk_cycle, "hclk");
      check_output(6, irq, hclk_cycle, "hclk");
      fabric_checked++;
    end
  end

  // One read of ID once both resets are over: address phase, then the data
  // phase, in which the read data is due before the next edge
  logic [31:0] id_read;
  bit id_done = 1'b0;

  initial begin
    wait (core_released && fabric_released);
    repeat (READ_CYCLE) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(negedge hclk);
    id_read = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    $display("reset_x: ID read %h at hclk cycle %0d", id_read, hclk_cycle);
    id_done = 1'b1;
  end

  // Verdict
  initial begin
    string failures;
    string unknown_scan;
    wait (core_released);
    repeat (CYCLES_AFTER_RESET) @(posedge clk);
    wait (id_done);
    @(negedge clk);
    failures = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failures = {failures, $sformatf(" %s unknown in %0d cycles from cycle %0d,", output_name(index),
          unknown_count[index], first_unknown[index])};
      end
    end
    if (id_read !== ID_VALUE) begin
      failures = {failures, $sformatf(" ID read %h, expected %h,", id_read, ID_VALUE)};
    end
    unknown_scan = "";
    for (int chain = 0; chain < 16; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        unknown_scan = {unknown_scan, $sformatf(" %0d", chain)};
      end
    end
    if (unknown_scan == "") begin
      unknown_scan = " none";
    end
    $display("reset_x: scan_out unknown at the end (not checked) on chains:%s", unknown_scan);
    if (failures == "") begin
      $display("reset_x: PASS 4 clk outputs over %0d cycles and 3 hclk outputs over %0d cycles known after reset, ID %h",
        core_checked, fabric_checked, id_read);
    end
    else begin
      $display("reset_x: FAIL%s", failures.substr(0, failures.len() - 2));
    end
    $finish;
  end

endmodule
