`timescale 1ps/1ps

// Four-state resets of the gate netlist: no control output may be unknown once its domain's reset has ended
module reset_x_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int HCLK_PERIOD = 2500;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CYCLES_AFTER_RESET = 400;
  localparam int READ_CYCLE = 40;
  localparam int SETTLE_CYCLES = 100;
  localparam int CORE_UNKNOWN_CYCLES = 200;
  localparam int FABRIC_UNKNOWN_CYCLES = 80;
  localparam int REPORTS_PER_OUTPUT = 3;

  // Register map and reset values
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NOISE_SCALE = 12'h004;
  localparam logic [11:0] REG_TERMINATION = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RELEASED = 12'h010;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4C445043;
  localparam logic [31:0] NOISE_SCALE_RESET = 32'h0000_0020;
  localparam logic [31:0] TERMINATION_RESET = 32'h0000_2001;

  // Ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic [9:0]  sym_i = '0;
  logic [9:0]  sym_q = '0;
  logic        dec_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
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

  // Functional mode
  pinnacle_ldpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_first     (sym_first),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_parity_ok (dec_parity_ok),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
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

  int clk_cycle = 0;
  int hclk_cycle = 0;

  always @(posedge clk) clk_cycle++;
  always @(posedge hclk) hclk_cycle++;

  // Case
  // fabric_first and core_first assert both resets from power-up and end
  // the named one first. core_alone and fabric_alone start as fabric_first,
  // drive the domain's inputs unknown so that its state is lost, and then
  // reset that domain alone while the other keeps running. With
  // +skip_lone_reset the lone reset is left out, which must fail.
  string reset_case;
  bit    skip_lone_reset;
  bit    lone_core;
  bit    lone_fabric;

  initial begin
    if (!$value$plusargs("case=%s", reset_case)) begin
      reset_case = "fabric_first";
    end
    skip_lone_reset = $test$plusargs("skip_lone_reset");
    lone_core = reset_case == "core_alone";
    lone_fabric = reset_case == "fabric_alone";
    if (reset_case != "fabric_first" && reset_case != "core_first" && !lone_core && !lone_fabric) begin
      $display("reset_x: FAIL %s: no such case", reset_case);
      $finish;
    end
  end

  // Outputs are checked while their domain is known
  bit core_known = 1'b0;
  bit fabric_known = 1'b0;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  string failures = "";

  task automatic add_failure(input string text);
    failures = {failures, " ", text, ","};
  endtask

  // Power-up resets at their minimum lengths. rst_n may rise at any time,
  // and hresetn rises after an hclk edge as AHB-Lite requires.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    if (reset_case == "fabric_first") begin
      wait (fabric_released);
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_known = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    if (reset_case == "core_first") begin
      wait (core_released);
      @(posedge hclk);
    end
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_released = 1'b1;
    fabric_known = 1'b1;
  end

  // Unknown outputs, checked in the middle of every cycle of their clock.
  // scan_out is left out: it shows the last flop of each chain, which may
  // be a datapath register that has no reset.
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
    if (core_known) begin
      check_output(0, sym_ready, clk_cycle, "clk");
      check_output(1, dec_valid, clk_cycle, "clk");
      check_output(2, dec_last, clk_cycle, "clk");
      check_output(3, dec_parity_ok, clk_cycle, "clk");
      core_checked++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_known) begin
      check_output(4, ahb_hreadyout, hclk_cycle, "hclk");
      check_output(5, ahb_hresp, hclk_cycle, "hclk");
      check_output(6, irq, hclk_cycle, "hclk");
      fabric_checked++;
    end
  end

  // AHB reads: each address phase starts at a falling hclk edge, and the
  // data phase that follows returns the word before the next rising edge
  bit ahb_busy = 1'b0;

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_hready = 1'b1;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    ahb_busy = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    $display("reset_x: %s read %h at hclk cycle %0d", name, data, hclk_cycle);
    if (data !== expected) begin
      add_failure($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  // Registers as after a power-up reset, once both domains have settled
  task automatic expect_reset_registers();
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_NOISE_SCALE, NOISE_SCALE_RESET, "NOISE_SCALE");
    expect_read(REG_TERMINATION, TERMINATION_RESET, "TERMINATION");
    expect_read(REG_STATUS, 32'd0, "STATUS");
    expect_read(REG_RELEASED, 32'd0, "RELEASED");
    expect_read(REG_PARITY_ERRORS, 32'd0, "PARITY_ERRORS");
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
  endtask

  // Unknown inputs, then the lone reset
  task automatic drive_symbol_link_unknown();
    sym_valid = 1'bx;
    sym_first = 1'bx;
    sym_i = 'x;
    sym_q = 'x;
    dec_ready = 1'bx;
  endtask

  task automatic drive_symbol_link_idle();
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_i = '0;
    sym_q = '0;
    dec_ready = 1'b1;
  endtask

  task automatic drive_ahb_unknown();
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
  endtask

  task automatic drive_ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  endtask

  // sym_ready and dec_valid must be low from the third clk edge of a core
  // reset until it ends
  bit link_low_check = 1'b0;
  int link_high_count = 0;

  always @(negedge clk) begin
    if (link_low_check && (sym_ready !== 1'b0 || dec_valid !== 1'b0)) begin
      if (link_high_count == 0) begin
        $display("reset_x: sym_ready %b dec_valid %b in core reset at clk cycle %0d", sym_ready, dec_valid, clk_cycle);
      end
      link_high_count++;
    end
  end

  task automatic lone_core_reset();
    @(negedge clk);
    core_known = 1'b0;
    drive_symbol_link_unknown();
    repeat (CORE_UNKNOWN_CYCLES) @(negedge clk);
    drive_symbol_link_idle();
    if (skip_lone_reset) begin
      repeat (CORE_RESET_CYCLES) @(negedge clk);
    end
    else begin
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      link_low_check = 1'b1;
      repeat (CORE_RESET_CYCLES - 3) @(posedge clk);
      link_low_check = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
    end
    core_known = 1'b1;
    $display("reset_x: lone core reset ended at clk cycle %0d", clk_cycle);
  endtask

  // STATUS shows the core reset once it has crossed into hclk
  initial begin
    wait (lone_core && !skip_lone_reset && rst_n === 1'b0 && core_released);
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    expect_read(REG_STATUS, 32'd1, "STATUS in core reset");
    expect_read(REG_RELEASED, 32'd0, "RELEASED in core reset");
  end

  task automatic lone_fabric_reset();
    @(negedge hclk);
    fabric_known = 1'b0;
    drive_ahb_unknown();
    repeat (FABRIC_UNKNOWN_CYCLES) @(negedge hclk);
    drive_ahb_idle();
    if (!skip_lone_reset) begin
      hresetn = 1'b0;
    end
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_known = 1'b1;
    $display("reset_x: lone fabric reset ended at hclk cycle %0d", hclk_cycle);

    // An access in the first cycle after the reset
    expect_read(REG_ID, ID_VALUE, "ID in the first cycle");
  endtask

  // Sequence and verdict
  initial begin
    string unknown_scan;
    wait (core_released && fabric_released);
    if (lone_core || lone_fabric) begin
      repeat (SETTLE_CYCLES) @(posedge clk);
      if (lone_core) begin
        lone_core_reset();
      end
      else begin
        lone_fabric_reset();
      end
    end
    fork
      repeat (CYCLES_AFTER_RESET) @(posedge clk);
      begin
        repeat (READ_CYCLE) @(posedge hclk);
        @(negedge hclk);
        expect_reset_registers();
      end
    join
    @(negedge clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        add_failure($sformatf("%s unknown in %0d cycles from cycle %0d", output_name(index), unknown_count[index],
          first_unknown[index]));
      end
    end
    if (link_high_count != 0) begin
      add_failure($sformatf("sym_ready or dec_valid not low in %0d cycles of the core reset", link_high_count));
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
      $display("reset_x: PASS %s: 4 clk outputs over %0d cycles and 3 hclk outputs over %0d cycles known, registers at reset values",
        reset_case, core_checked, fabric_checked);
    end
    else begin
      $display("reset_x: FAIL %s:%s", reset_case, failures.substr(0, failures.len() - 2));
    end
    $finish;
  end

endmodule
