`timescale 1ns/1ps

// Top-level testbench of pinnacle_ldpc, checked against the reference model's vectors
module pinnacle_ldpc_tb;

  // Register map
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

  // Vector storage
  localparam int SYMBOLS_MAX = 1 << 17;
  localparam int WORDS_MAX = 1 << 15;
  localparam int CHAINS_MAX = 1 << 12;

  // Link behaviour
  localparam int GAPS_NONE = 0;
  localparam int GAPS_LINE = 1;
  localparam int GAPS_RANDOM = 2;
  localparam int GAPS_PACED = 3;
  localparam int STALLS_NONE = 0;
  localparam int STALLS_LONG = 1;
  localparam int STALLS_RANDOM = 2;
  localparam int STALLS_PACED = 3;
  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_RANDOM = 1;

  // Specification figures used by the checks
  localparam int CONFIG_SETTLE_CYCLES = 100;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int STEP_CYCLES = 1920;
  localparam int WORDS_PER_POSITION = 9;
  localparam int SYMBOLS_PER_POSITION = 96;
  localparam int SYMBOL_SLOTS = 8;
  localparam int FULL_CYCLES = 1000;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        sym_valid;
  logic        sym_ready;
  logic        sym_first;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic        dec_valid;
  logic        dec_ready;
  logic [63:0] dec_data;
  logic        dec_last;
  logic        dec_parity_ok;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  string case_override;
  string gaps_name;
  string stalls_name;
  int    seed;
  real   period_ns;

  // Failures and watchdog
  int   error_count = 0;
  int   watchdog_cycle = 0;
  int   progress_cycle = 0;
  logic progress_watch = 1'b0;
  int   progress_limit = 40000;

  // Clocks
  int     clk_period_ps;
  int     clk_low_ps;
  int     clk_high_ps;
  int     hclk_period_ps;
  int     hclk_high_ps;
  int     hclk_low_ps;
  int     hclk_offset_ps;
  int     clk_cycle = 0;
  logic   edge_checks_on = 1'b0;

  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  // The fabric clock runs a few ps slow of 2.5 ns, so its edges sweep every phase of clk.
  task automatic run_hclk();
    hclk = 1'b0;
    #(real'(hclk_offset_ps) / 1000.0);
    forever begin
      hclk = 1'b1;
      #(real'(hclk_high_ps) / 1000.0);
      hclk = 1'b0;
      #(real'(hclk_low_ps) / 1000.0);
    end
  endtask

  // Within half a picosecond of a rising edge of a clock with the given first edge and period
  function automatic logic near_rise(input int first_ps, input int period_ps);
    real since;
    real edges;
    // assigned alone, because Verilator truncates $realtime inside a longer expression
    since = $realtime;
    since = since * 1000.0 - real'(first_ps);
    edges = $floor(since / real'(period_ps) + 0.5);
    return since - edges * real'(period_ps) < 0.5 && edges * real'(period_ps) - since < 0.5;
  endfunction

  function automatic logic at_clk_rise();
    return clk == 1'b1 && near_rise(clk_low_ps, clk_period_ps);
  endfunction

  function automatic logic at_hclk_rise();
    return hclk == 1'b1 && near_rise(hclk_offset_ps, hclk_period_ps);
  endfunction

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Random numbers
  logic [31:0] prng_state;

  function automatic logic [31:0] random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Vectors
  logic [23:0] sym_memory [SYMBOLS_MAX];
  logic [31:0] cfg_memory [CHAINS_MAX];
  logic [67:0] dec_memory [WORDS_MAX];
  int          sym_count;
  int          cfg_count;
  int          dec_count;
  int          position_count;
  string       loaded_case;

  function automatic logic [31:0] cfg_noise_scale(input logic [31:0] word);
    return {24'd0, word[7:0]};
  endfunction

  function automatic logic [31:0] cfg_termination(input logic [31:0] word);
    return {16'd0, word[23:8]};
  endfunction

  task automatic load_case(input string name);
    string prefix;
    int    firsts;
    prefix = {case_dir, "/", name};
    for (int n = 0; n < SYMBOLS_MAX; n++) begin
      sym_memory[n] = '1;
    end
    for (int n = 0; n < CHAINS_MAX; n++) begin
      cfg_memory[n] = '1;
    end
    for (int n = 0; n < WORDS_MAX; n++) begin
      dec_memory[n] = '1;
    end
    $readmemh({prefix, "_sym.hex"}, sym_memory);
    $readmemh({prefix, "_cfg.hex"}, cfg_memory);
    $readmemh({prefix, "_dec.hex"}, dec_memory);
    sym_count = 0;
    while (sym_count < SYMBOLS_MAX && sym_memory[sym_count] != '1) begin
      sym_count = sym_count + 1;
    end
    cfg_count = 0;
    while (cfg_count < CHAINS_MAX && cfg_memory[cfg_count] != '1) begin
      cfg_count = cfg_count + 1;
    end
    dec_count = 0;
    position_count = 0;
    while (dec_count < WORDS_MAX && dec_memory[dec_count] != '1) begin
      if (dec_memory[dec_count][64]) begin
        position_count = position_count + 1;
      end
      dec_count = dec_count + 1;
    end
    firsts = 0;
    for (int n = 0; n < sym_count; n++) begin
      if (sym_memory[n][23:21] != 3'd0) begin
        fail($sformatf("case %s: symbol line %0d has bits above the 21-bit format", name, n));
      end
      if (sym_memory[n][20]) begin
        firsts = firsts + 1;
      end
    end
    if (sym_count == 0 || dec_count == 0 || cfg_count == 0) begin
      fail($sformatf("case %s in %s is missing or empty (%0d symbols, %0d chains, %0d words)",
                     name, case_dir, sym_count, cfg_count, dec_count));
      finish_bench();
    end
    if (firsts != cfg_count) begin
      fail($sformatf("case %s: %0d sym_first symbols but %0d configuration lines", name, firsts, cfg_count));
    end
    if (dec_count != position_count * WORDS_PER_POSITION) begin
      fail($sformatf("case %s: %0d words do not make whole positions", name, dec_count));
    end
    loaded_case = name;
    $display("case %s: %0d symbols, %0d chains, %0d words, %0d positions", name, sym_count, cfg_count, dec_count,
             position_count);
  endtask

  // Core reset as the synchronizer sees it
  logic reset_sync_first = 1'b1;
  logic reset_sync_second = 1'b1;
  logic core_in_reset;
  int   core_release_cycle;

  always @(posedge clk) begin
    reset_sync_first <= rst_n;
    reset_sync_second <= reset_sync_first;
  end

  assign core_in_reset = !reset_sync_second;

  // From power-up the core's flops hold anything until rst_n has reached the
  // synchronizer's second stage, so the links count only from then on.
  logic core_reset_seen = 1'b0;
  always @(posedge clk) begin
    if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  // No transfer while the core is in reset, on either link
  always @(negedge clk) begin
    if (core_in_reset && sym_ready) begin
      fail("sym_ready is high while the core is in reset");
    end
    if (core_in_reset && dec_valid) begin
      fail("dec_valid is high while the core is in reset");
    end
  end

  // Core link outputs move only at clk edges
  always @(sym_ready or dec_valid or dec_data or dec_last or dec_parity_ok) begin
    if (edge_checks_on && !at_clk_rise()) begin
      fail($sformatf("a symbol or decoded link output changed away from a rising clk edge (sym_ready %b dec_valid %b)",
                     sym_ready, dec_valid));
    end
  end

  // Fabric outputs move only at hclk edges
  always @(irq or ahb_hreadyout or ahb_hresp) begin
    if (edge_checks_on && !at_hclk_rise()) begin
      fail($sformatf("irq, ahb_hreadyout or ahb_hresp changed away from a rising hclk edge (irq %b)", irq));
    end
  end

  // Rising irq edges, for tests that must see each one between their reads
  int  irq_rises = 0;
  real irq_rise_ns = 0.0;

  always @(posedge irq) begin
    irq_rise_ns = $realtime;
    irq_rises = irq_rises + 1;
  end

  always @(negedge hclk) begin
    if (edge_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b, expected always 1 and OKAY", ahb_hreadyout, ahb_hresp));
    end
  end

  // Symbol source
  logic        source_on = 1'b0;
  int          source_mode;
  int          source_gaps;
  int          source_epoch;
  int          source_index;
  int          source_chain;
  int          source_preamble;
  int          source_gap_left;
  int          line_gap_max;
  logic        source_holding = 1'b0;
  logic        source_taken = 1'b0;
  logic        random_first_at_start;
  logic        random_firsts;
  int          random_limit;
  int          random_in_position;
  int          sym_transfers;

  // The case source holds before this symbol index, -1 for none. The hold comes ahead of a sym_first's
  // configuration request, so no register write is left half done.
  int          source_limit = -1;

  // Paced arrival: the last symbol of position p is held until a step plus paced_delay(p) cycles after the last
  // symbol of position p-1, so that a window waiting for its entering position starts that many cycles late.
  int          paced_in_position;
  int          paced_position;
  int          paced_release_cycle;
  int          paced_fixed;

  // +step_wait=N holds every delay at N
  function automatic int paced_delay(input int position);
    if (paced_fixed >= 0) begin
      return paced_fixed;
    end
    return (position - 1 + 11 * (seed - 1)) % 24;
  endfunction

  // Configuration before each chain
  logic        config_window;
  logic        config_block;
  logic        config_request = 1'b0;
  int          config_request_chain;
  int          config_request_epoch;
  int          config_staged_chain;
  int          config_staged_epoch;
  int          config_settle_cycle;

  function automatic int pick_gap();
    if (source_gaps == GAPS_LINE) begin
      return random_range(0, line_gap_max);
    end
    if (source_gaps == GAPS_RANDOM) begin
      return (random_word() % 4 == 0) ? random_range(1, 6) : 0;
    end
    return 0;
  endfunction

  task automatic drive_symbol_idle();
    logic [31:0] junk;
    junk = random_word();
    sym_valid = 1'b0;
    sym_first = junk[20];
    sym_q = junk[19:10];
    sym_i = junk[9:0];
  endtask

  task automatic offer_symbol(input logic [20:0] word);
    sym_valid = 1'b1;
    sym_first = word[20];
    sym_q = word[19:10];
    sym_i = word[9:0];
    source_holding = 1'b1;
  endtask

  task automatic source_start(input int mode, input int gaps, input int preamble);
    source_epoch = source_epoch + 1;
    source_mode = mode;
    source_gaps = gaps;
    source_index = 0;
    source_chain = 0;
    source_preamble = preamble;
    source_gap_left = 0;
    source_holding = 1'b0;
    source_taken = 1'b0;
    source_limit = -1;
    random_in_position = 0;
    paced_in_position = 0;
    paced_position = 0;
    paced_release_cycle = 0;
    config_window = 1'b0;
    drive_symbol_idle();
    source_on = 1'b1;
  endtask

  task automatic source_stop();
    source_on = 1'b0;
    source_holding = 1'b0;
    source_taken = 1'b0;
    config_window = 1'b0;
    drive_symbol_idle();
  endtask

  task automatic source_try_offer();
    logic [20:0] word;
    logic        first;
    if (source_preamble > 0) begin
      word = random_word();
      word[20] = 1'b0;
      offer_symbol(word);
    end
    else if (source_mode == SOURCE_CASE) begin
      if (source_index < sym_count && (source_limit < 0 || source_index < source_limit)) begin
        word = sym_memory[source_index][20:0];
        if (!word[20]) begin
          if (source_gaps != GAPS_PACED || paced_in_position != 95 || clk_cycle + 1 >= paced_release_cycle) begin
            offer_symbol(word);
          end
        end
        else if (config_staged_chain == source_chain && config_staged_epoch == source_epoch) begin
          if (clk_cycle >= config_settle_cycle) begin
            offer_symbol(word);
          end
        end
        else if (!config_window && !config_block && !config_request) begin
          config_window = 1'b1;
          config_request_chain = source_chain;
          config_request_epoch = source_epoch;
          config_request = 1'b1;
        end
      end
    end
    else if (random_limit < 0 || source_index < random_limit) begin
      first = 1'b0;
      if (source_index == 0 && random_first_at_start) begin
        first = 1'b1;
      end
      else if (random_firsts) begin
        first = (random_in_position == 0 && random_word() % 6 == 0) || random_word() % 1500 == 0;
      end
      word = random_word();
      word[20] = first;
      offer_symbol(word);
    end
  endtask

  always @(negedge clk) begin
    if (source_taken) begin
      source_taken = 1'b0;
      source_holding = 1'b0;
      sym_transfers = sym_transfers + 1;
      progress_cycle = clk_cycle;
      if (source_preamble > 0) begin
        source_preamble = source_preamble - 1;
      end
      else begin
        if (source_mode == SOURCE_CASE && sym_first) begin
          source_chain = source_chain + 1;
          config_window = 1'b0;
        end
        paced_in_position = sym_first ? 1 : paced_in_position + 1;
        if (paced_in_position == 96) begin
          paced_in_position = 0;
          paced_position = paced_position + 1;
          paced_release_cycle = clk_cycle + STEP_CYCLES + paced_delay(paced_position);
        end
        if (source_mode == SOURCE_RANDOM) begin
          random_in_position = sym_first ? 1 : (random_in_position + 1) % 96;
        end
        source_index = source_index + 1;
      end
      source_gap_left = pick_gap();
    end
    if (!source_holding) begin
      drive_symbol_idle();
      if (source_on && source_gap_left > 0) begin
        source_gap_left = source_gap_left - 1;
      end
      else if (source_on) begin
        source_try_offer();
      end
    end
    source_taken = sym_valid && sym_ready;
  end

  // Configuration writes, one chain at a time
  initial begin : configuration_writer
    logic [31:0] word;
    int          chain;
    int          epoch;
    forever begin
      wait (config_request);
      chain = config_request_chain;
      epoch = config_request_epoch;
      word = cfg_memory[chain];
      ahb_write(REG_NOISE_SCALE, cfg_noise_scale(word));
      ahb_write(REG_TERMINATION, cfg_termination(word));
      if (epoch == source_epoch) begin
        config_staged_chain = chain;
        config_staged_epoch = epoch;
        config_settle_cycle = clk_cycle + CONFIG_SETTLE_CYCLES;
        if (config_settle_cycle < core_release_cycle + CONFIG_SETTLE_CYCLES) begin
          config_settle_cycle = core_release_cycle + CONFIG_SETTLE_CYCLES;
        end
      end
      config_request = 1'b0;
    end
  end

  // Keeps configuration traffic of a test away from a chain start
  task automatic config_claim();
    wait (!config_window && !config_request);
    config_block = 1'b1;
  endtask

  task automatic config_release();
    config_block = 1'b0;
  endtask

  // A core reset may cut into an open window: the restart drops it, so only the writer has to be idle.
  task automatic config_claim_writer();
    wait (!config_request);
    config_block = 1'b1;
  endtask

  // Decoded output sink
  logic        sink_check = 1'b0;
  int          sink_stalls;
  int          sink_force = -1;
  int          sink_limit = -1;
  int          sink_index;
  int          stretch_left;
  logic        stretch_level;
  logic        held_valid = 1'b0;
  logic [65:0] held_word;
  int          words_in_position;
  int          dec_transfers;
  int          epoch_releases;
  int          epoch_parity_errors;
  int          case_parity_errors;
  int          irq_parity_errors;
  int          first_release_cycle;
  int          last_release_cycle;
  int          release_count;
  real         first_release_ns;
  real         last_release_ns;

  // Paced stalls: after each release dec_ready stays low for a step less the nine words' drain plus a swept
  // number of cycles, so the next position's words fill the FIFO and the window waits that many cycles for room.
  int          stall_until_cycle;

  function automatic int paced_stall(input int position);
    return STEP_CYCLES - WORDS_PER_POSITION + (position * 7 + 11 * (seed - 1)) % 48;
  endfunction

  function automatic logic pick_ready();
    if (sink_limit >= 0 && sink_index >= sink_limit) begin
      return 1'b0;
    end
    if (sink_force >= 0) begin
      return sink_force[0];
    end
    if (sink_stalls == STALLS_LONG) begin
      if (stretch_left == 0) begin
        stretch_level = !stretch_level;
        stretch_left = stretch_level ? random_range(1, 2500) : random_range(200, 5000);
      end
      stretch_left = stretch_left - 1;
      return stretch_level;
    end
    if (sink_stalls == STALLS_RANDOM) begin
      return random_word() % 4 != 0;
    end
    if (sink_stalls == STALLS_PACED) begin
      return clk_cycle >= stall_until_cycle;
    end
    return 1'b1;
  endfunction

  task automatic sink_start(input logic check, input int stalls);
    sink_check = check;
    sink_stalls = stalls;
    sink_index = 0;
    release_count = 0;
    case_parity_errors = 0;
    stall_until_cycle = 0;
  endtask

  // Counts since the last core reset, which the status registers keep
  task automatic epoch_start();
    words_in_position = 0;
    epoch_releases = 0;
    epoch_parity_errors = 0;
  endtask

  always @(negedge clk) begin
    logic [65:0] word;
    dec_ready = pick_ready();
    word = {dec_parity_ok, dec_last, dec_data};
    if (!core_reset_seen) begin
      held_valid = 1'b0;
    end
    else begin
      if (held_valid && !core_in_reset && (!dec_valid || word != held_word)) begin
        fail($sformatf("decoded word changed while dec_ready was low: %017h became %017h (dec_valid %b)",
                       held_word, word, dec_valid));
      end
      if (dec_valid && dec_ready) begin
        dec_transfers = dec_transfers + 1;
        progress_cycle = clk_cycle;
        if (sink_check) begin
          if (sink_index >= dec_count) begin
            fail($sformatf("word %017h beyond the %0d expected words of case %s", word, dec_count, loaded_case));
          end
          else if (word != dec_memory[sink_index][65:0]) begin
            fail($sformatf("case %s word %0d (position %0d, column block %0d): expected %017h, got %017h",
                           loaded_case, sink_index, sink_index / WORDS_PER_POSITION,
                           sink_index % WORDS_PER_POSITION, dec_memory[sink_index][65:0], word));
          end
          sink_index = sink_index + 1;
        end
        if (dec_parity_ok && !dec_last) begin
          fail("dec_parity_ok is high on a word that is not the last of its position");
        end
        if (dec_last != (words_in_position == WORDS_PER_POSITION - 1)) begin
          fail($sformatf("dec_last is %b on word %0d of a position", dec_last, words_in_position));
        end
        words_in_position = dec_last ? 0 : words_in_position + 1;
        if (dec_last) begin
          epoch_releases = epoch_releases + 1;
          if (!dec_parity_ok) begin
            epoch_parity_errors = epoch_parity_errors + 1;
            case_parity_errors = case_parity_errors + 1;
            irq_parity_errors = irq_parity_errors + 1;
          end
          if (release_count == 0) begin
            first_release_cycle = clk_cycle;
            first_release_ns = $realtime;
          end
          last_release_cycle = clk_cycle;
          last_release_ns = $realtime;
          release_count = release_count + 1;
          stall_until_cycle = clk_cycle + paced_stall(release_count);
        end
      end
      held_valid = dec_valid && !dec_ready;
      held_word = word;
    end
  end

  // Verdict
  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("too many failures, stopping");
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    $display("summary: test %s, seed %0d, %0d clk cycles, %0d symbols and %0d words transferred, %0d failures",
             test_name, seed, clk_cycle, sym_transfers, dec_transfers, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL with %0d failures", error_count);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycle > 0 && clk_cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: no completion by clk cycle %0d (symbol %0d of %0d, word %0d of %0d)",
                     watchdog_cycle, source_index, sym_count, sink_index, dec_count));
      finish_bench();
    end
    if (progress_watch && clk_cycle - progress_cycle > progress_limit) begin
      fail($sformatf("watchdog: no transfer on either link for %0d cycles (symbol %0d of %0d, word %0d of %0d)",
                     progress_limit, source_index, sym_count, sink_index, dec_count));
      finish_bench();
    end
  end

  task automatic arm_watchdog(input int cycles);
    watchdog_cycle = clk_cycle + cycles;
    progress_cycle = clk_cycle;
  endtask

  // AHB-Lite master
  logic ahb_lock = 1'b0;
  logic bus_junk = 1'b0;

  task automatic ahb_acquire();
    wait (!ahb_lock);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_drive_idle();
    logic [31:0] junk;
    junk = random_word();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = junk[13:2];
    ahb_hwrite = junk[0];
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
  endtask

  // Idle cycles of a junk bus carry address phases that must not be taken: another slave's, IDLE or BUSY, or
  // with ahb_hready low.
  task automatic ahb_drive_junk();
    logic [31:0] junk;
    junk = random_word();
    ahb_haddr = {7'd0, junk[4:2], 2'b00};
    ahb_hwrite = junk[5];
    ahb_hsize = junk[8:6];
    ahb_hwdata = random_word();
    case (junk[10:9])
      2'd0: begin
        ahb_hsel = 1'b0;
        ahb_htrans = {1'b1, junk[11]};
        ahb_hready = 1'b1;
      end
      2'd1: begin
        ahb_hsel = 1'b1;
        ahb_htrans = {1'b0, junk[11]};
        ahb_hready = 1'b1;
      end
      2'd2: begin
        ahb_hsel = 1'b1;
        ahb_htrans = {1'b1, junk[11]};
        ahb_hready = 1'b0;
      end
      default: begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hready = 1'b1;
      end
    endcase
  endtask

  always @(negedge hclk) begin
    if (!ahb_lock) begin
      if (bus_junk) begin
        ahb_drive_junk();
      end
      else begin
        ahb_drive_idle();
      end
    end
  end

  // One address phase and its data phase. The caller holds the bus; with now set, the address phase is driven at
  // once instead of at the next falling hclk edge.
  task automatic ahb_cycle(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size, input logic [1:0] trans, input logic select, input logic ready,
                           input bit now, output logic [31:0] rdata);
    if (!now) begin
      @(negedge hclk);
    end
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hready = ready;
    @(negedge hclk);
    ahb_hwdata = write ? wdata : random_word();
    ahb_drive_idle();
    rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_acquire();
    ahb_cycle(1'b1, address, data, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, unused);
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_acquire();
    ahb_cycle(1'b0, address, random_word(), 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, data);
    ahb_release();
  endtask

  // Write followed at once by a read, the read's address phase in the write's data phase
  task automatic ahb_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [31:0] rdata);
    ahb_acquire();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = write_address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
    @(negedge hclk);
    ahb_hwdata = data;
    ahb_htrans = 2'b11;
    ahb_haddr = read_address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hwdata = random_word();
    ahb_drive_idle();
    rdata = ahb_hrdata;
    @(posedge hclk);
    ahb_release();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_ID, ID_VALUE, what);
    expect_register(REG_NOISE_SCALE, NOISE_SCALE_RESET, what);
    expect_register(REG_TERMINATION, TERMINATION_RESET, what);
    expect_register(REG_IRQ_STATUS, 32'd0, what);
    expect_register(REG_IRQ_ENABLE, 32'd0, what);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq is %b", what, irq));
    end
  endtask

  // Polls STATUS until the given bits read the given value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    logic [31:0] status;
    for (int n = 0; n < reads; n++) begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still 0x%08h after %0d reads, expected bits 0x%08h to read 0x%08h", what, status,
                   reads, mask, value));
  endtask

  task automatic fabric_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_drive_idle();
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Core reset at its minimum length, falling at the given fraction of the clk cycle after a rising edge
  task automatic core_reset_pulse(input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    #(real'(CORE_RESET_CYCLES) * period_ns);
    rst_n = 1'b1;
    core_release_cycle = clk_cycle;
  endtask

  // Status counters against what the sink saw since the last core reset
  task automatic check_counters(input string what, input logic check_irq);
    logic [31:0] value;
    repeat (200) @(negedge clk);
    expect_register(REG_RELEASED, epoch_releases, {what, ", RELEASED"});
    expect_register(REG_PARITY_ERRORS, epoch_parity_errors, {what, ", PARITY_ERRORS"});
    if (check_irq) begin
      ahb_read(REG_IRQ_STATUS, value);
      if (value !== {31'd0, irq_parity_errors != 0}) begin
        fail($sformatf("%s: IRQ_STATUS 0x%08h after %0d parity failures", what, value, irq_parity_errors));
      end
    end
  endtask

  // A whole case, with the given link behaviour
  task automatic run_case(input string name, input int gaps, input int stalls);
    int budget;
    load_case(name);
    if (gaps == GAPS_PACED) begin
      $display("each position's last symbol held to a step and %0d, %0d, %0d ... cycles after the one before",
               paced_delay(1), paced_delay(2), paced_delay(3));
    end
    budget = (position_count + cfg_count * 6 + 12) * STEP_CYCLES;
    budget = budget * ((gaps == GAPS_NONE && stalls == STALLS_NONE) ? 2 : 4);
    arm_watchdog(budget + 50000);
    progress_watch = 1'b1;
    sink_start(1'b1, stalls);
    source_start(SOURCE_CASE, gaps, 0);
    wait_case_done();
  endtask

  task automatic wait_case_done();
    wait (source_index >= sym_count && sink_index >= dec_count);
    progress_watch = 1'b0;
    repeat (2 * STEP_CYCLES) @(negedge clk);
    source_stop();
    $display("case %s done at clk cycle %0d: %0d positions, %0d with parity failures", loaded_case, clk_cycle,
             release_count, case_parity_errors);
  endtask

  // Register writes at random places of a chain, which must not touch a chain already started
  logic config_junk_on;
  logic config_junk_done;

  task automatic config_junk_writer(input int spacing);
    config_junk_done = 1'b0;
    while (config_junk_on) begin
      repeat (random_range(spacing / 2, spacing * 3 / 2)) @(negedge clk);
      if (!config_junk_on) begin
        break;
      end
      config_claim();
      ahb_write(REG_NOISE_SCALE, random_word());
      ahb_write(REG_TERMINATION, random_word());
      config_release();
    end
    config_junk_done = 1'b1;
  endtask

  // Tests
  task automatic test_plain(input string name, input int gaps, input int stalls, input logic junk);
    if (junk) begin
      bus_junk = 1'b1;
      config_junk_on = 1'b1;
      fork
        config_junk_writer(3000);
      join_none
    end
    run_case(name, gaps, stalls);
    config_junk_on = 1'b0;
    wait (!junk || config_junk_done);
    check_counters({"case ", name}, 1'b1);
  endtask

  // The symbol memory fills behind a stalled window
  int sym_ready_low_cycles = 0;

  always @(posedge clk) begin
    sym_ready_low_cycles <= sym_ready ? 0 : sym_ready_low_cycles + 1;
  end

  // The sink takes one position at a time and otherwise holds dec_ready low. Each release leaves nine words in the
  // FIFO, more than the seven at which a step may start, so the window stops and the symbol memory fills. At that
  // point every one of its slots holds a complete position that is not released yet, so the link has accepted
  // exactly SYMBOL_SLOTS positions more than have been released.
  task automatic test_backpressure(input string name);
    int expected;
    int waited;
    load_case(name);
    arm_watchdog((position_count + cfg_count * 6 + 12) * STEP_CYCLES * 4 + 50000);
    progress_watch = 1'b1;
    sink_limit = 0;
    sink_start(1'b1, STALLS_RANDOM);
    source_start(SOURCE_CASE, GAPS_LINE, 0);
    for (int taken = 0; taken < position_count; taken++) begin
      wait (dec_valid);
      waited = 0;
      while (waited < FULL_CYCLES || (sym_ready_low_cycles < FULL_CYCLES && source_index < sym_count)) begin
        @(negedge clk);
        waited = waited + 1;
      end
      expected = (taken + 1 + SYMBOL_SLOTS) * SYMBOLS_PER_POSITION;
      if (expected > sym_count) begin
        expected = sym_count;
      end
      if (source_index != expected) begin
        fail($sformatf("stalled output with %0d positions taken and one waiting: %0d symbols accepted, expected %0d",
                       taken, source_index, expected));
      end
      sink_limit = (taken + 1) * WORDS_PER_POSITION;
      wait (sink_index >= sink_limit);
    end
    sink_limit = -1;
    $display("symbol memory filled %0d times behind a stalled output", position_count);
    wait_case_done();
    check_counters({"case ", name}, 1'b1);
  endtask

  // We hold the second chain back until the first has flushed out of the window, and let the sink take every word
  // but the nine of the first chain's last position. Those nine leave the FIFO no room for a step, so with the window
  // empty and every slot free the link accepts exactly SYMBOL_SLOTS positions of the second chain and none of them
  // is taken. They wait a while before the sink is released, so that a fault in any waiting position's slot, flags
  // or noise scale shows up as a wrong word.
  task automatic test_waiting_positions(input string name);
    int          second_first;
    int          held_words;
    int          expected;
    logic [31:0] value;

    // second chain's sym_first
    load_case(name);
    second_first = -1;
    for (int n = 1; n < sym_count && second_first < 0; n++) begin
      if (sym_memory[n][20]) begin
        second_first = n;
      end
    end
    if (second_first < SYMBOLS_PER_POSITION) begin
      fail($sformatf("case %s has no second chain after a whole position", name));
      return;
    end
    held_words = (second_first / SYMBOLS_PER_POSITION - 1) * WORDS_PER_POSITION;

    arm_watchdog((position_count + cfg_count * 6 + 12) * STEP_CYCLES * 2 + 50000);
    progress_watch = 1'b1;
    sink_limit = held_words;
    sink_start(1'b1, STALLS_NONE);
    source_start(SOURCE_CASE, GAPS_NONE, 0);
    source_limit = second_first;

    // first chain flushed, its last position in the FIFO
    // The sink counts a word at the falling edge before the rising edge that takes it, so we look at dec_valid
    // only from the next falling edge on.
    wait (sink_index >= held_words);
    @(negedge clk);
    wait (dec_valid);
    repeat (FULL_CYCLES) @(negedge clk);
    if (sink_index != held_words || !dec_valid) begin
      fail($sformatf("last position of the first chain not held in the FIFO: word %0d taken, dec_valid %b",
                     sink_index, dec_valid));
    end
    if (!sym_ready) begin
      fail("sym_ready is low with the window flushed and every slot free");
    end
    ahb_read(REG_STATUS, value);
    if (value[1]) begin
      fail($sformatf("STATUS reads 0x%08h after the first chain flushed, expected the core idle", value));
    end
    expect_register(REG_RELEASED, epoch_releases + 1, "first chain flushed into a held FIFO");

    // second chain fills every slot
    source_limit = -1;
    wait (sym_ready_low_cycles >= FULL_CYCLES || source_index >= sym_count);
    if (source_index >= sym_count) begin
      repeat (FULL_CYCLES) @(negedge clk);
    end
    expected = second_first + SYMBOL_SLOTS * SYMBOLS_PER_POSITION;
    if (expected > sym_count) begin
      expected = sym_count;
    end
    if (source_index != expected) begin
      fail($sformatf("behind an empty window and a full FIFO: %0d symbols accepted, expected %0d", source_index,
                     expected));
    end
    if (sym_ready) begin
      fail("sym_ready is high with every slot holding a waiting position");
    end
    if (sink_index != held_words || !dec_valid) begin
      fail($sformatf("a step started with the FIFO full: word %0d taken, dec_valid %b", sink_index, dec_valid));
    end
    ahb_read(REG_STATUS, value);
    if (!value[1]) begin
      fail($sformatf("STATUS reads 0x%08h with complete positions waiting, expected the core busy", value));
    end
    expect_register(REG_RELEASED, epoch_releases + 1, "positions waiting behind a full FIFO");
    $display("%0d positions waited behind an empty window and a full FIFO", (source_index - second_first)
             / SYMBOLS_PER_POSITION);

    // sink released
    sink_limit = -1;
    wait_case_done();
    check_counters({"case ", name, " after waiting positions"}, 1'b1);
  endtask

  task automatic test_workload(input string name);
    real mbps;
    run_case(name, GAPS_NONE, STALLS_NONE);
    if (release_count < 2) begin
      fail($sformatf("throughput needs two releases, saw %0d", release_count));
    end
    else begin
      mbps = 576.0 * real'(release_count - 1) * 1000.0
             / (real'(last_release_cycle - first_release_cycle) * period_ns);
      $display("%0d releases from clk cycle %0d to %0d", release_count, first_release_cycle, last_release_cycle);
      $display("FIGURE throughput_mbps %0.3f", mbps);
      $display("FIGURE workload_first_release_ns %0.3f", first_release_ns);
      $display("FIGURE workload_last_release_ns %0.3f", last_release_ns);
    end
    check_counters({"case ", name}, 1'b1);
  endtask

  task automatic test_ahb(input string name);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] unmapped [10];
    logic [11:0] read_only [4];
    int          releases_before;
    int          failures_before;
    int          releases_earlier;
    logic        busy_seen;

    // reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_NOISE_SCALE, NOISE_SCALE_RESET, "reset value");
    expect_register(REG_TERMINATION, TERMINATION_RESET, "reset value");
    wait_status(32'hFFFF_FFFF, 32'd0, 40, "idle after power-up");
    expect_register(REG_RELEASED, 32'd0, "reset value");
    expect_register(REG_PARITY_ERRORS, 32'd0, "reset value");
    expect_register(REG_IRQ_STATUS, 32'd0, "reset value");
    expect_register(REG_IRQ_ENABLE, 32'd0, "reset value");

    // read and write, unused bits read 0
    ahb_write(REG_NOISE_SCALE, 32'hFFFF_FFFF);
    expect_register(REG_NOISE_SCALE, 32'h0000_00FF, "all ones written");
    ahb_write(REG_TERMINATION, 32'hFFFF_FFFF);
    expect_register(REG_TERMINATION, 32'h0000_FF01, "all ones written");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_0001, "all ones written");
    ahb_write(REG_NOISE_SCALE, 32'd0);
    expect_register(REG_NOISE_SCALE, 32'd0, "zero written");
    ahb_write(REG_TERMINATION, 32'd0);
    expect_register(REG_TERMINATION, 32'd0, "zero written");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    expect_register(REG_IRQ_ENABLE, 32'd0, "zero written");
    for (int n = 0; n < 4; n++) begin
      value = random_word();
      ahb_write(REG_NOISE_SCALE, value);
      expect_register(REG_NOISE_SCALE, value & 32'h0000_00FF, "random value written");
      value = random_word();
      ahb_write(REG_TERMINATION, value);
      expect_register(REG_TERMINATION, value & 32'h0000_FF01, "random value written");
    end

    // a write is read back by the access right behind it, and its copy to the core ends
    value = random_word();
    ahb_write_read(REG_NOISE_SCALE, value, REG_NOISE_SCALE, expected);
    if (expected !== (value & 32'hFF)) begin
      fail($sformatf("NOISE_SCALE read right after a write of 0x%08h returns 0x%08h", value, expected));
    end
    ahb_write_read(REG_TERMINATION, 32'h0000_1E01, REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("STATUS right after a TERMINATION write reads 0x%08h, expected the copy outstanding", value));
    end
    wait_status(32'h0000_0004, 32'd0, 20, "configuration copy");

    // any size acts on the whole word
    ahb_acquire();
    ahb_cycle(1'b1, REG_NOISE_SCALE, 32'h1234_5678, 3'd0, 2'b10, 1'b1, 1'b1, 1'b0, value);
    ahb_cycle(1'b1, REG_TERMINATION, 32'hABCD_5A01, 3'd1, 2'b10, 1'b1, 1'b1, 1'b0, value);
    ahb_release();
    expect_register(REG_NOISE_SCALE, 32'h0000_0078, "byte write");
    expect_register(REG_TERMINATION, 32'h0000_5A01, "halfword write");

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_RELEASED, REG_PARITY_ERRORS};
    foreach (read_only[n]) begin
      ahb_write(read_only[n], 32'hFFFF_FFFF);
    end
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "after writes to read-only registers");
    wait_status(32'hFFFF_FFFF, 32'd0, 20, "after writes to read-only registers");
    expect_register(REG_RELEASED, 32'd0, "after writes to read-only registers");
    expect_register(REG_PARITY_ERRORS, 32'd0, "after writes to read-only registers");
    expect_register(REG_IRQ_STATUS, 32'd0, "W1C with nothing pending");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h104, 12'h408, 12'h81C, 12'hC14, 12'hFF8, 12'hFFC};
    foreach (unmapped[n]) begin
      ahb_write(unmapped[n], 32'hFFFF_FFFF);
      expect_register(unmapped[n], 32'd0, "unmapped address");
    end
    expect_register(REG_NOISE_SCALE, 32'h0000_0078, "after writes to unmapped addresses");
    expect_register(REG_TERMINATION, 32'h0000_5A01, "after writes to unmapped addresses");
    expect_register(REG_IRQ_ENABLE, 32'd0, "after writes to unmapped addresses");

    // address phases that are not taken
    ahb_acquire();
    ahb_cycle(1'b1, REG_NOISE_SCALE, 32'h11, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, value);
    ahb_cycle(1'b1, REG_NOISE_SCALE, 32'h22, 3'd2, 2'b00, 1'b1, 1'b1, 1'b0, value);
    ahb_cycle(1'b1, REG_NOISE_SCALE, 32'h33, 3'd2, 2'b01, 1'b1, 1'b1, 1'b0, value);
    ahb_cycle(1'b1, REG_NOISE_SCALE, 32'h44, 3'd2, 2'b10, 1'b1, 1'b0, 1'b0, value);
    ahb_cycle(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, 2'b10, 1'b0, 1'b1, 1'b0, value);
    ahb_cycle(1'b1, REG_TERMINATION, 32'h0000_0300, 3'd2, 2'b11, 1'b1, 1'b1, 1'b0, value);
    ahb_release();
    expect_register(REG_NOISE_SCALE, 32'h0000_0078, "address phases not taken");
    expect_register(REG_IRQ_ENABLE, 32'd0, "address phases not taken");
    expect_register(REG_TERMINATION, 32'h0000_0300, "SEQ transfer");

    // fabric reset, then a write and a read in the first cycles after it
    ahb_write(REG_IRQ_ENABLE, 32'd1);
    ahb_acquire();
    fabric_reset_pulse();
    ahb_cycle(1'b1, REG_NOISE_SCALE, 32'h0000_00A5, 3'd2, 2'b10, 1'b1, 1'b1, 1'b1, value);
    ahb_cycle(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, value);
    ahb_release();
    if (value !== 32'd0) begin
      fail($sformatf("IRQ_ENABLE reads 0x%08h right after a fabric reset", value));
    end
    expect_register(REG_NOISE_SCALE, 32'h0000_00A5, "write in the first cycle after a fabric reset");
    expect_register(REG_TERMINATION, TERMINATION_RESET, "after a fabric reset");
    expect_register(REG_ID, ID_VALUE, "after a fabric reset");
    wait_status(32'hFFFF_FFFF, 32'd0, 20, "after a fabric reset");

    // traffic with register writes inside the chains and status reads
    bus_junk = 1'b1;
    config_junk_on = 1'b1;
    fork
      config_junk_writer(2500);
    join_none
    load_case(name);
    arm_watchdog((position_count + cfg_count * 6 + 12) * STEP_CYCLES * 2 + 50000);
    progress_watch = 1'b1;
    sink_start(1'b1, STALLS_RANDOM);
    source_start(SOURCE_CASE, GAPS_RANDOM, 0);
    busy_seen = 1'b0;
    releases_before = 0;
    while (!(source_index >= sym_count && sink_index >= dec_count)) begin
      repeat (random_range(300, 900)) @(negedge clk);
      releases_earlier = releases_before;
      releases_before = epoch_releases;
      ahb_read(REG_STATUS, value);
      if (value[1]) begin
        busy_seen = 1'b1;
      end
      if (value[0] || value[31:3] != 0) begin
        fail($sformatf("STATUS reads 0x%08h during traffic", value));
      end
      ahb_read(REG_RELEASED, value);
      if (value < releases_earlier || value > epoch_releases + 2) begin
        fail($sformatf("RELEASED reads %0d while the sink has seen %0d releases", value, epoch_releases));
      end
    end
    if (!busy_seen) begin
      fail("STATUS never showed the core busy during traffic");
    end
    wait_case_done();
    config_junk_on = 1'b0;
    wait (config_junk_done);
    check_counters({"case ", name}, 1'b1);
    wait_status(32'h0000_0007, 32'd0, 20, "idle after a terminated chain");

    // a chain of random symbols fails its checks and raises the interrupt
    releases_before = epoch_releases;
    failures_before = epoch_parity_errors;
    ahb_write(REG_IRQ_ENABLE, 32'd1);
    ahb_write(REG_NOISE_SCALE, 32'h40);
    ahb_write(REG_TERMINATION, 32'h0000_0301);
    repeat (CONFIG_SETTLE_CYCLES) @(negedge clk);
    arm_watchdog(20 * STEP_CYCLES);
    progress_watch = 1'b1;
    sink_check = 1'b0;
    random_first_at_start = 1'b1;
    random_firsts = 1'b0;
    random_limit = 3 * 96;
    source_start(SOURCE_RANDOM, GAPS_NONE, 0);
    wait (epoch_releases == releases_before + 3);
    progress_watch = 1'b0;
    repeat (2 * STEP_CYCLES) @(negedge clk);
    source_stop();
    if (epoch_releases != releases_before + 3) begin
      fail($sformatf("a terminated chain of 3 random positions released %0d positions",
                     epoch_releases - releases_before));
    end
    if (epoch_parity_errors == failures_before) begin
      fail("a chain of random symbols passed every parity check");
    end
    check_counters("random chain", 1'b1);
    if (irq !== 1'b1) begin
      fail("irq is low with IRQ_STATUS and IRQ_ENABLE set");
    end
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFE);
    expect_register(REG_IRQ_STATUS, 32'd1, "W1C of other bits");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) begin
      fail("irq is high with IRQ_ENABLE clear");
    end
    expect_register(REG_IRQ_STATUS, 32'd1, "interrupt disabled");
    ahb_write(REG_IRQ_ENABLE, 32'd1);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1) begin
      fail("irq stays low when IRQ_ENABLE is set again");
    end
    ahb_write(REG_IRQ_STATUS, 32'd1);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) begin
      fail("irq stays high after the W1C write");
    end
    expect_register(REG_IRQ_STATUS, 32'd0, "after W1C");
    expect_register(REG_IRQ_ENABLE, 32'd1, "after W1C");
  endtask

  // Core reset alone in mid-traffic, at several phases of the clk cycle
  task automatic core_reset_in_traffic(input real phase, input int gaps);
    logic [31:0] value;
    logic [31:0] noise_scale;
    config_claim_writer();
    fork
      core_reset_pulse(phase);
      begin
        wait (rst_n === 1'b0);
        sink_force = -1;
        #(9.0 * period_ns);
        expect_register(REG_RELEASED, 32'd0, "core in reset");
        expect_register(REG_STATUS, 32'd1, "core in reset");
        expect_register(REG_PARITY_ERRORS, 32'd0, "core in reset");
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        source_start(SOURCE_CASE, gaps, random_range(1, 3));
        sink_start(1'b1, STALLS_RANDOM);
        epoch_start();
      end
    join
    if (clk_cycle - core_release_cycle > 3) begin
      fail("status reads in the core reset did not finish before its end");
    end

    // first access after the reset ends, its address phase at the first rising hclk edge
    noise_scale = cfg_noise_scale(cfg_memory[0]);
    ahb_acquire();
    if (hclk) begin
      @(negedge hclk);
    end
    ahb_cycle(1'b1, REG_NOISE_SCALE, noise_scale, 3'd2, 2'b10, 1'b1, 1'b1, 1'b1, value);
    ahb_release();
    expect_register(REG_NOISE_SCALE, noise_scale, "first access after the core reset");
    wait_status(32'h0000_0001, 32'd0, 20, "core reset released");
    config_release();
  endtask

  task automatic test_core_reset(input string name);
    real phases [6];
    int  target;
    phases = '{0.07, 0.23, 0.41, 0.59, 0.77, 0.93};
    load_case(name);
    foreach (phases[n]) begin
      phases[n] = phases[n] + real'(random_range(-30, 30)) / 1000.0;
    end
    arm_watchdog((position_count + 12) * STEP_CYCLES * 10 + 100000);
    progress_watch = 1'b1;
    progress_limit = 30000;
    sink_start(1'b1, STALLS_RANDOM);
    source_start(SOURCE_CASE, GAPS_RANDOM, 0);
    foreach (phases[n]) begin
      if (n % 2 == 0 || dec_count <= WORDS_PER_POSITION) begin
        // symbols arriving
        repeat (random_range(150, 1500)) @(negedge clk);
      end
      else begin
        // decoded words waiting in a stalled FIFO
        target = random_range(1, dec_count - WORDS_PER_POSITION);
        wait (sink_index >= target);
        sink_force = 0;
        @(negedge clk);
        wait (dec_valid);
        repeat (random_range(20, 300)) @(negedge clk);
      end
      $display("core reset at phase %0.3f of the clk cycle, clk cycle %0d, symbol %0d, word %0d", phases[n],
               clk_cycle, source_index, sink_index);
      core_reset_in_traffic(phases[n], GAPS_RANDOM);
    end
    wait_case_done();
    check_counters({"case ", name, " after core resets"}, 1'b1);
  endtask

  // Fabric reset alone, swept over the cycles of a configuration transfer
  task automatic test_fabric_reset(input string name);
    int          spacing;
    logic [31:0] value;
    logic [31:0] written;
    load_case(name);
    bus_junk = 1'b1;
    arm_watchdog((position_count + cfg_count * 6 + 12) * STEP_CYCLES * 2 + 50000);
    progress_watch = 1'b1;
    sink_start(1'b1, STALLS_NONE);
    source_start(SOURCE_CASE, GAPS_NONE, 0);
    spacing = (position_count * STEP_CYCLES) / 16;
    for (int offset = 0; offset < 12; offset++) begin
      repeat (random_range(spacing / 2, spacing)) @(negedge clk);
      config_claim();
      ahb_acquire();
      written = random_word();
      ahb_cycle(1'b1, REG_NOISE_SCALE, written, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, value);
      ahb_cycle(1'b1, REG_TERMINATION, random_word(), 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, value);
      repeat (offset) @(negedge hclk);
      fabric_reset_pulse();
      written = random_word();
      ahb_cycle(1'b1, REG_NOISE_SCALE, written, 3'd2, 2'b10, 1'b1, 1'b1, 1'b1, value);
      ahb_cycle(1'b0, REG_TERMINATION, 32'd0, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, value);
      if (value !== TERMINATION_RESET) begin
        fail($sformatf("TERMINATION reads 0x%08h after a fabric reset", value));
      end
      ahb_release();
      expect_register(REG_NOISE_SCALE, written & 32'hFF, "first access after a fabric reset");
      expect_register(REG_ID, ID_VALUE, "after a fabric reset");
      expect_register(REG_IRQ_ENABLE, 32'd0, "after a fabric reset");
      wait_status(32'h0000_0004, 32'd0, 20, "copy after a fabric reset");
      config_release();
      $display("fabric reset %0d hclk cycles after a configuration write, clk cycle %0d, word %0d", offset,
               clk_cycle, sink_index);
    end
    wait_case_done();
    check_counters({"case ", name, " after fabric resets"}, 1'b0);
  endtask

  // Random activity, then both resets together, then a case from power-up state
  logic random_writer_on;
  logic random_writer_done;

  task automatic random_register_writer();
    logic [31:0] value;
    logic [31:0] pick;
    random_writer_done = 1'b0;
    while (random_writer_on) begin
      repeat (random_range(20, 300)) @(negedge hclk);
      pick = random_word();
      case (pick % 6)
        0: ahb_write(REG_NOISE_SCALE, random_word());
        1: ahb_write(REG_TERMINATION, {16'd0, 5'd0, pick[10:8], 7'd0, pick[3]});
        2: ahb_write(REG_IRQ_ENABLE, random_word());
        3: ahb_write(REG_IRQ_STATUS, random_word());
        4: ahb_read({7'd0, pick[10:8], 2'b00}, value);
        default: ahb_write({pick[11:9], 9'h020}, random_word());
      endcase
    end
    random_writer_done = 1'b1;
  endtask

  task automatic test_both_resets(input string name);
    real         phase;
    real         offset_ns;
    logic [31:0] value;
    bus_junk = 1'b1;
    ahb_write(REG_TERMINATION, 32'h0000_0301);
    ahb_write(REG_IRQ_ENABLE, 32'd1);
    repeat (CONFIG_SETTLE_CYCLES) @(negedge clk);
    arm_watchdog(200000);
    sink_start(1'b0, STALLS_RANDOM);
    random_first_at_start = 1'b1;
    random_firsts = 1'b1;
    random_limit = -1;
    source_start(SOURCE_RANDOM, GAPS_RANDOM, 0);
    random_writer_on = 1'b1;
    fork
      random_register_writer();
    join_none
    repeat (random_range(10000, 25000)) @(negedge clk);
    random_writer_on = 1'b0;
    wait (random_writer_done);
    $display("random start: %0d symbols and %0d words transferred, %0d positions released", sym_transfers,
             dec_transfers, epoch_releases);

    // resets at their minimum lengths, hresetn falling between 20 ns before and 30 ns after rst_n
    phase = real'(random_range(30, 970)) / 1000.0;
    offset_ns = real'(random_range(-20, 30));
    $display("both resets: rst_n at phase %0.3f, hresetn %0.1f ns from rst_n", phase, offset_ns);
    load_case(name);
    config_block = 1'b1;
    ahb_acquire();
    fork
      begin
        if (offset_ns < 0.0) begin
          #(-offset_ns);
        end
        core_reset_pulse(phase);
        source_start(SOURCE_CASE, GAPS_NONE, random_range(1, 3));
        sink_start(1'b1, STALLS_NONE);
        epoch_start();
        irq_parity_errors = 0;
      end
      begin
        if (offset_ns > 0.0) begin
          #(offset_ns);
        end
        fabric_reset_pulse();
        ahb_cycle(1'b0, REG_TERMINATION, 32'd0, 3'd2, 2'b10, 1'b1, 1'b1, 1'b1, value);
        if (value !== TERMINATION_RESET) begin
          fail($sformatf("first access after both resets: TERMINATION reads 0x%08h", value));
        end
      end
    join
    ahb_release();
    expect_reset_values("after both resets");
    wait_status(32'hFFFF_FFFF, 32'd0, 40, "after both resets");
    expect_register(REG_RELEASED, 32'd0, "after both resets");
    expect_register(REG_PARITY_ERRORS, 32'd0, "after both resets");
    config_block = 1'b0;
    arm_watchdog((position_count + cfg_count * 6 + 12) * STEP_CYCLES * 2 + 50000);
    progress_watch = 1'b1;
    wait_case_done();
    check_counters({"case ", name, " after both resets"}, 1'b1);
  endtask

  // Waits for the rising clk edge that follows a rising hclk edge by the given time
  task automatic align_clocks(input int hclk_lead_ps);
    real since;
    forever begin
      @(posedge clk);
      since = $realtime;
      since = since * 1000.0 - real'(hclk_offset_ps);
      since = since - $floor(since / real'(hclk_period_ps)) * real'(hclk_period_ps) - real'(hclk_lead_ps);
      if (since >= -4.0 && since < 4.0) begin
        break;
      end
    end
  endtask

  // W1C writes to IRQ_STATUS back to back until irq is seen, so that the write in its data phase then clears the
  // report at the hclk edge after the one that set it
  task automatic clear_irq_on_report(input int limit, output logic seen, output real clear_ns);
    ahb_acquire();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_IRQ_STATUS;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
    for (int n = 0; n < limit; n++) begin
      @(negedge hclk);
      ahb_hwdata = 32'd1;
      if (irq) begin
        break;
      end
    end
    seen = irq;
    ahb_drive_idle();
    @(posedge hclk);
    clear_ns = $realtime;
    ahb_release();
  endtask

  // One failed position: its report, a core reset before the next status copy, and a W1C between them. Traffic
  // starts a fixed time after a core reset at a fixed relation of the clocks, which puts the failures of trials
  // with the same delay at the same place in the status rounds.
  task automatic irq_core_reset_trial(input real offset_ns, input int delay, output real report_after_ns);
    int          failures_before;
    int          rises_cleared;
    real         now_ns;
    real         word_ns;
    real         report_ns;
    real         clear_ns;
    real         again_ns;
    logic        reset_done;
    logic        report_seen;
    logic        set_again;
    logic [31:0] value;

    // same start every time
    ahb_write(REG_IRQ_STATUS, 32'd1);
    expect_register(REG_IRQ_STATUS, 32'd0, "before a failed position");
    align_clocks(1000);
    core_reset_pulse(0.3);
    epoch_start();
    repeat (42 + delay) @(negedge clk);

    // random positions, every one of which fails its check
    failures_before = irq_parity_errors;
    arm_watchdog(12 * STEP_CYCLES);
    progress_watch = 1'b1;
    sink_start(1'b0, STALLS_NONE);
    random_first_at_start = 1'b1;
    random_firsts = 1'b0;
    random_limit = -1;
    source_start(SOURCE_RANDOM, GAPS_NONE, 0);

    // The sink counts the ninth word at the falling edge before the rising edge that takes it.
    wait (irq_parity_errors != failures_before);
    progress_watch = 1'b0;
    now_ns = $realtime;
    word_ns = now_ns + real'(clk_low_ps) / 1000.0;
    if (irq !== 1'b0) begin
      fail("irq is high before a failed position's report");
    end

    // core reset, and the report cleared as soon as it is seen
    reset_done = 1'b0;
    report_seen = 1'b0;
    set_again = 1'b0;
    report_ns = word_ns;
    clear_ns = word_ns;
    fork
      begin
        now_ns = $realtime;
        #(word_ns + offset_ns - now_ns);
        rst_n = 1'b0;
        source_stop();
        #(real'(CORE_RESET_CYCLES) * period_ns);
        rst_n = 1'b1;
        core_release_cycle = clk_cycle;
        reset_done = 1'b1;
      end
      begin
        clear_irq_on_report(16, report_seen, clear_ns);
        if (report_seen) begin
          report_ns = irq_rise_ns;
          rises_cleared = irq_rises;

          // clear through the reset and the status rounds after it
          while (!reset_done || clk_cycle < core_release_cycle + 100) begin
            ahb_read(REG_IRQ_STATUS, value);
            if (value[0] !== 1'b0 || irq_rises != rises_cleared) begin
              again_ns = $realtime;
              if (irq_rises != rises_cleared) begin
                again_ns = irq_rise_ns;
              end
              fail($sformatf("IRQ_STATUS[0] set again at %0.3f ns (ninth word +%0.1f ns) with no other failure",
                             again_ns, again_ns - word_ns));
              set_again = 1'b1;
              break;
            end
          end
        end
      end
    join
    report_after_ns = report_ns - word_ns;
    $display("failed position's ninth word at %0.3f ns: rst_n low at +%0.1f ns, report at +%0.1f ns, W1C at +%0.1f ns",
             word_ns, offset_ns, report_after_ns, clear_ns - word_ns);
    if (!report_seen) begin
      fail($sformatf("trial not reached: no report of the failure whose ninth word left at %0.3f ns", word_ns));
      report_after_ns = offset_ns + 5.2;
    end

    // after the reset
    wait_status(32'h0000_0001, 32'd0, 20, "core reset released");
    if (!set_again) begin
      expect_register(REG_IRQ_STATUS, 32'd0, "after the core reset");
    end
    if (irq_parity_errors != failures_before + 1) begin
      fail($sformatf("%0d positions failed in one trial, expected one", irq_parity_errors - failures_before));
    end
  endtask

  // The trials cover a failure carried by either direction of the status request, because a core reset pulls back
  // only a rising one. Each pair puts rst_n 13.2 ns after the ninth word and then 5.2 ns before the report seen
  // there. The second pair starts its traffic later by the first report's time less 5 ns, which moves its failure on
  // by one status round.
  task automatic test_irq_core_reset();
    real report_after_ns;
    int  delay;
    ahb_write(REG_IRQ_ENABLE, 32'd1);
    delay = 0;
    for (int round = 0; round < 2; round++) begin
      irq_core_reset_trial(13.2, delay, report_after_ns);
      irq_core_reset_trial(report_after_ns - 5.2, delay, report_after_ns);
      delay = int'(report_after_ns - 5.0);
    end
  endtask

  function automatic int mode_of(input string name, input int fallback);
    if (name == "none") return 0;
    if (name == "line" || name == "long") return 1;
    if (name == "random") return 2;
    if (name == "paced") return 3;
    return fallback;
  endfunction

  // Power-up, both resets held at the start
  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (40) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        core_release_cycle = clk_cycle;
      end
    join
    repeat (10) @(negedge clk);
  endtask

  initial begin : main
    string chosen;
    int    gaps;
    int    stalls;

    // run settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "clean";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_override)) case_override = "";
    if (!$value$plusargs("gaps=%s", gaps_name)) gaps_name = "";
    if (!$value$plusargs("stalls=%s", stalls_name)) stalls_name = "";
    if (!$value$plusargs("step_wait=%d", paced_fixed)) paced_fixed = -1;
    prng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0F1B);
    if (prng_state == 0) prng_state = 32'h1234_5678;
    void'(random_word());

    // clocks
    clk_period_ps = int'(period_ns * 1000.0);
    clk_low_ps = clk_period_ps / 2;
    clk_high_ps = clk_period_ps - clk_low_ps;
    hclk_period_ps = 2501 + 2 * (seed % 4);
    // at 2.456 ns the relation of the two clocks repeats every 307 clk cycles
    if (test_name == "core_reset" || test_name == "irq_core_reset") begin
      hclk_period_ps = 2456;
    end
    hclk_high_ps = hclk_period_ps / 2;
    hclk_low_ps = hclk_period_ps - hclk_high_ps;
    hclk_offset_ps = 2 * random_range(0, 1249) + 1;
    line_gap_max = 39 + (seed % 3);
    $display("test %s, seed %0d: clk %0d ps, hclk %0d ps from %0d ps", test_name, seed, clk_period_ps,
             hclk_period_ps, hclk_offset_ps);

    // bench state
    clk_cycle = 0;
    edge_checks_on = 1'b0;
    error_count = 0;
    watchdog_cycle = 0;
    progress_cycle = 0;
    progress_watch = 1'b0;
    progress_limit = 40000;
    reset_sync_first = 1'b1;
    reset_sync_second = 1'b1;
    core_release_cycle = 0;
    sym_count = 0;
    cfg_count = 0;
    dec_count = 0;
    position_count = 0;
    loaded_case = "";
    source_on = 1'b0;
    source_mode = SOURCE_CASE;
    source_gaps = GAPS_NONE;
    source_epoch = 0;
    source_index = 0;
    source_chain = 0;
    source_preamble = 0;
    source_gap_left = 0;
    source_holding = 1'b0;
    source_taken = 1'b0;
    source_limit = -1;
    paced_in_position = 0;
    paced_position = 0;
    paced_release_cycle = 0;
    random_first_at_start = 1'b0;
    random_firsts = 1'b0;
    random_limit = -1;
    random_in_position = 0;
    sym_transfers = 0;
    config_window = 1'b0;
    config_block = 1'b0;
    config_request = 1'b0;
    config_request_chain = 0;
    config_request_epoch = 0;
    config_staged_chain = -1;
    config_staged_epoch = -1;
    config_settle_cycle = 0;
    sink_check = 1'b0;
    sink_stalls = STALLS_NONE;
    sink_force = -1;
    sink_limit = -1;
    sink_index = 0;
    stretch_left = 0;
    stretch_level = 1'b0;
    stall_until_cycle = 0;
    held_valid = 1'b0;
    held_word = '0;
    words_in_position = 0;
    dec_transfers = 0;
    epoch_releases = 0;
    epoch_parity_errors = 0;
    case_parity_errors = 0;
    irq_parity_errors = 0;
    irq_rises = 0;
    irq_rise_ns = 0.0;
    first_release_cycle = 0;
    last_release_cycle = 0;
    release_count = 0;
    first_release_ns = 0.0;
    last_release_ns = 0.0;
    ahb_lock = 1'b0;
    bus_junk = 1'b0;
    config_junk_on = 1'b0;
    config_junk_done = 1'b1;
    random_writer_on = 1'b0;
    random_writer_done = 1'b1;

    // ports
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_i = '0;
    sym_q = '0;
    dec_ready = 1'b0;
    ahb_hwdata = '0;
    ahb_drive_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = random_word();

    fork
      run_clk();
      run_hclk();
    join_none
    power_up();
    edge_checks_on = 1'b1;

    case (test_name)
      "workload": chosen = "workload";
      "clean": chosen = "clean";
      "noisy": chosen = "noisy";
      "backpressure": chosen = "noisy";
      "boundary": chosen = "boundary";
      "ahb": chosen = "noisy";
      "core_reset": chosen = "reset";
      "fabric_reset": chosen = "clean";
      "both_resets": chosen = "clean";
      "step_wait": chosen = "workload";
      default: chosen = "clean";
    endcase
    if (case_override != "") chosen = case_override;

    case (test_name)
      "workload": test_workload(chosen);
      "clean", "noisy", "boundary": begin
        gaps = mode_of(gaps_name, GAPS_NONE);
        stalls = mode_of(stalls_name, STALLS_NONE);
        test_plain(chosen, gaps, stalls, gaps != GAPS_NONE || stalls != STALLS_NONE);
      end
      "backpressure": begin
        test_backpressure(chosen);
        test_plain(chosen, GAPS_LINE, STALLS_LONG, 1'b0);
        test_waiting_positions(chosen);
      end
      "step_wait": begin
        test_plain(chosen, GAPS_PACED, STALLS_NONE, 1'b0);
        test_plain("clean", GAPS_NONE, STALLS_PACED, 1'b0);
      end
      "ahb": test_ahb(chosen);
      "core_reset": begin
        test_core_reset(chosen);
        test_irq_core_reset();
      end
      "fabric_reset": test_fabric_reset(chosen);
      "both_resets": test_both_resets(chosen);
      "irq_core_reset": test_irq_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
