`timescale 1ps/10fs

// Unit test of the sequential cell models used by the netlist simulations
module cell_tb;

  logic clk = 1'b0;
  logic d;
  logic se;
  logic si;
  logic ena;
  logic scan_qn;
  logic plain_qn;
  logic gclk;
  logic launch_d;
  logic launch_qn;
  logic capture_qn;
  logic deep_clk;
  logic [8:0] branch;
  int errors = 0;
  bit four_state;
  bit delayed;

  SDFHx1_ASAP7_75t_L u_scan_flop (
    .CLK (clk),
    .D   (d),
    .SE  (se),
    .SI  (si),
    .QN  (scan_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK (clk),
    .D   (d),
    .QN  (plain_qn)
  );

  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (ena),
    .SE   (se),
    .GCLK (gclk)
  );

  // A flop behind eight buffers and a clock gate takes the value that a flop
  // on the root clock had before the same edge
  assign branch[0] = clk;

  for (genvar stage = 0; stage < 8; stage++) begin : g_branch
    BUFx2_ASAP7_75t_L u_buffer (
      .A (branch[stage]),
      .Y (branch[stage + 1])
    );
  end

  ICGx2_ASAP7_75t_L u_deep_gate (
    .CLK  (branch[8]),
    .ENA  (1'b1),
    .SE   (1'b0),
    .GCLK (deep_clk)
  );

  DFFHQNx1_ASAP7_75t_L u_launch (
    .CLK (clk),
    .D   (launch_d),
    .QN  (launch_qn)
  );

  DFFHQNx1_ASAP7_75t_L u_capture (
    .CLK (deep_clk),
    .D   (launch_qn),
    .QN  (capture_qn)
  );

  task automatic expect_bit(string what, logic actual, logic expected);
    if (actual !== expected) begin
      $display("cell_tb: %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  // One clock edge: inputs set at mid-period, outputs checked just before
  // and just after the 1 ps output delay
  task automatic edge_check(logic d_value, logic se_value, logic si_value);
    logic scan_before;
    logic plain_before;
    logic launch_before;
    d = d_value;
    se = se_value;
    si = si_value;
    launch_d = !launch_d;
    #500;
    scan_before = scan_qn;
    plain_before = plain_qn;
    launch_before = launch_qn;
    clk = 1'b1;
    #0.5;
    if (delayed) begin
      expect_bit("SDFH QN inside the output delay", scan_qn, scan_before);
      expect_bit("DFFHQN QN inside the output delay", plain_qn, plain_before);
    end
    #1;
    expect_bit("flop behind the deep clock branch", capture_qn, !launch_before);
    expect_bit($sformatf("SDFH QN for D %b SE %b SI %b", d_value, se_value, si_value), scan_qn, !(se_value ? si_value : d_value));
    expect_bit($sformatf("DFFHQN QN for D %b", d_value), plain_qn, !d_value);
    #498.5;
    clk = 1'b0;
  endtask

  initial begin
    four_state = $test$plusargs("four_state");
    delayed = $test$plusargs("delayed");
    ena = 1'b0;
    launch_d = 1'b0;

    // Settle the deep branch flops before their check
    #500;
    clk = 1'b1;
    #500;
    clk = 1'b0;

    // Scan flop select and inversion
    for (int pattern = 0; pattern < 16; pattern++) begin
      edge_check(pattern[0], pattern[1], pattern[2]);
    end

    // Clock gate closed, then opened by ENA and by SE
    d = 1'b0;
    se = 1'b0;
    ena = 1'b0;
    #500;
    clk = 1'b1;
    #1;
    expect_bit("GCLK with ENA 0 SE 0", gclk, 1'b0);
    #499;
    clk = 1'b0;
    ena = 1'b1;
    #500;
    clk = 1'b1;
    #1;
    expect_bit("GCLK with ENA 1", gclk, 1'b1);

    // An enable that falls while the clock is high must not cut the pulse
    ena = 1'b0;
    #1;
    expect_bit("GCLK after ENA falls during the high phase", gclk, 1'b1);
    #498;
    clk = 1'b0;
    #1;
    expect_bit("GCLK after the clock falls", gclk, 1'b0);
    #499;
    clk = 1'b1;
    #1;
    expect_bit("GCLK after ENA fell", gclk, 1'b0);

    // An enable that rises while the clock is high must wait for the next pulse
    ena = 1'b1;
    #1;
    expect_bit("GCLK after ENA rises during the high phase", gclk, 1'b0);
    #498;
    clk = 1'b0;
    ena = 1'b0;
    se = 1'b1;
    #500;
    clk = 1'b1;
    #1;
    expect_bit("GCLK with SE 1", gclk, 1'b1);
    #499;
    clk = 1'b0;

    // Unknown D must not leak through a selected scan input, and the reverse
    if (four_state) begin
      d = 1'bx;
      se = 1'b1;
      si = 1'b0;
      #500;
      clk = 1'b1;
      #2;
      expect_bit("SDFH QN with D unknown and SE 1", scan_qn, 1'b1);
      #498;
      clk = 1'b0;
      d = 1'b1;
      se = 1'b0;
      si = 1'bx;
      #500;
      clk = 1'b1;
      #2;
      expect_bit("SDFH QN with SI unknown and SE 0", scan_qn, 1'b0);
      #498;
      clk = 1'b0;
    end

    if (errors == 0) begin
      $display("cell_tb: PASS");
    end
    else begin
      $display("cell_tb: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
