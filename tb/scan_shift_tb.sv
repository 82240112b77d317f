`timescale 1ps/1ps

// Scan shift through every chain of the gate netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10000;

  // Chains as traced in the database: +chains=FILE with lines of
  // "chain flops inverters polarity clock"
  int length [CHAINS];
  bit polarity [CHAINS];
  bit on_hclk [CHAINS];
  int cycles [CHAINS];
  bit table_loaded = 1'b0;

  // Ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        sym_ready;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_last;
  logic        dec_parity_ok;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  // Shift mode: scan_en and test_mode high, both resets off, links idle
  pinnacle_ldpc dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 10 ns, hclk offset by a quarter period since the two are
  // asynchronous
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // Chain table
  initial begin
    string file_name;
    int file;
    int chain;
    int flops;
    int inverters;
    int chain_polarity;
    string clock_name;
    int loaded;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: FAIL no +chains table");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot read %s", file_name);
      $finish;
    end
    loaded = 0;
    while ($fscanf(file, "%d %d %d %d %s\n", chain, flops, inverters, chain_polarity, clock_name) == 5) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || (clock_name != "clk" && clock_name != "hclk")) begin
        $display("scan_shift: FAIL bad chain table line for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      polarity[chain] = chain_polarity[0];
      on_hclk[chain] = clock_name == "hclk";
      // One length to flush, two to compare
      cycles[chain] = 3 * flops;
      loaded++;
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $display("scan_shift: FAIL chain table has %0d chains, expected %0d", loaded, CHAINS);
      $finish;
    end
    table_loaded = 1'b1;
  end

  // Per chain: bits applied and seen, mismatches, first failing cycle
  bit applied [CHAINS][$];
  bit observed [CHAINS][$];
  int mismatches [CHAINS];
  int first_failure [CHAINS];
  bit unknown_seen [CHAINS];
  bit polarity_seen [CHAINS];
  bit finished [CHAINS];

  // Own xorshift sequence for each chain
  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic chain_clock;
    assign chain_clock = on_hclk[chain] ? hclk : clk;

    // Sample scan_out and apply the next scan_in at each falling edge, so
    // the bit applied at cycle c is due at scan_out at cycle c + length.
    initial begin
      int unsigned state;
      int seed;
      bit expected;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      state = 32'h9E37_79B9 * (chain + 1) + seed;
      mismatches[chain] = 0;
      first_failure[chain] = -1;
      wait (table_loaded);
      for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
        @(negedge chain_clock);
        observed[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown_seen[chain] = 1'b1;
          end
          expected = applied[chain][cycle - length[chain]] ^ polarity[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            if (mismatches[chain] == 0) begin
              first_failure[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        state = next_random(state);
        applied[chain].push_back(state[16]);
        scan_in[chain] = state[16];
      end
      finished[chain] = 1'b1;
    end
  end

  // Shift distance and polarity that explain the second half of a failing
  // chain's output, if any
  function automatic string measured_length(int chain);
    int total;
    bit inverted;
    bit fits;
    total = observed[chain].size();
    for (int distance = 1; distance <= total / 2; distance++) begin
      for (int flip = 0; flip < 2; flip++) begin
        inverted = flip[0];
        fits = 1'b1;
        for (int cycle = total / 2; cycle < total && fits; cycle++) begin
          fits = observed[chain][cycle] === (applied[chain][cycle - distance] ^ inverted);
        end
        if (fits) begin
          return $sformatf("shifts by %0d with polarity %0d", distance, inverted);
        end
      end
    end
    return "no shift distance fits";
  endfunction

  initial begin
    int flops;
    int compared;
    string failures;
    string clock_name;
    string unknown;
    wait (table_loaded);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (finished[chain]);
    end
    flops = 0;
    compared = 0;
    failures = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      compared += cycles[chain] - length[chain];
      clock_name = "clk";
      if (on_hclk[chain]) begin
        clock_name = "hclk";
      end
      if (mismatches[chain] == 0 && !unknown_seen[chain]) begin
        $display("scan_shift: chain %0d on %s: length %0d, polarity %0d, %0d bits compared, PASS",
          chain, clock_name, length[chain], polarity[chain], cycles[chain] - length[chain]);
      end
      else begin
        unknown = "";
        if (unknown_seen[chain]) begin
          unknown = ", unknown values";
        end
        $display("scan_shift: chain %0d on %s: length %0d, polarity %0d, %0d of %0d bits wrong%s, first at cycle %0d, scan_out %s, FAIL",
          chain, clock_name, length[chain], polarity[chain], mismatches[chain],
          cycles[chain] - length[chain], unknown, first_failure[chain], measured_length(chain));
        if (failures != "") begin
          failures = {failures, ";"};
        end
        failures = {failures, $sformatf(" chain %0d at cycle %0d", chain, first_failure[chain])};
      end
    end
    if (failures == "") begin
      $display("scan_shift: PASS %0d chains, %0d flops, %0d bits compared", CHAINS, flops, compared);
    end
    else begin
      $display("scan_shift: FAIL%s", failures);
    end
    $finish;
  end

  // A stalled run fails rather than hangs
  initial begin
    #(64'd100_000 * PERIOD);
    $display("scan_shift: FAIL timed out");
    $finish;
  end

endmodule
