// Demapper: one demap phase of one window position, started by demap_start
//
// We run a phase counter t from 0 at the cycle after demap_start up to the last
// posterior write at t = 109. It reads three symbols per symbol memory word, two
// symbols per LLR word and eight per posterior word, feeds the datapath one symbol
// a cycle from t = 4, and collects the results into LLR and posterior write words.
// Request valids are registered one cycle ahead, except the first posterior read,
// which goes out in the demap_start cycle itself. The datapath and its buffers run
// on a clock gated from the pipeline's valid bits.
module ldpc_demapper (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         demap_start,
  input  logic [2:0]   demap_slot,
  input  logic [2:0]   demap_sym_slot,
  input  logic [7:0]   demap_noise_scale,
  input  logic         demap_last,
  input  logic         demap_new,
  output logic         smem_rd_valid,
  output logic [7:0]   smem_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  smem_rdata,
  output logic         llr_req_valid,
  output logic         llr_req_we,
  output logic [7:0]   llr_req_addr,
  output logic [127:0] llr_req_wdata,
  input  logic [127:0] llr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         post_req_valid,
  output logic         post_req_we,
  output logic [5:0]   post_req_addr,
  output logic [511:0] post_req_wdata,
  input  logic [511:0] post_rdata,
  output logic         busy
);

  localparam int LAST_CYCLE = 109;

  // Job arguments
  logic [7:0] noise_scale;
  logic       last_position;
  logic       new_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      noise_scale <= 8'd0;
      last_position <= 1'b0;
      new_position <= 1'b0;
    end
    else if (demap_start) begin
      noise_scale <= demap_noise_scale;
      last_position <= demap_last;
      new_position <= demap_new;
    end
  end

  // Phase counter
  logic       running;
  logic [6:0] phase;
  logic [1:0] phase_mod3;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= 7'd0;
      phase_mod3 <= 2'd0;
    end
    else if (demap_start) begin
      running <= 1'b1;
      phase <= 7'd0;
      phase_mod3 <= 2'd0;
    end
    else if (running) begin
      running <= (phase != 7'(LAST_CYCLE));
      phase <= phase + 7'd1;
      phase_mod3 <= (phase_mod3 == 2'd2) ? 2'd0 : phase_mod3 + 2'd1;
    end
  end

  assign busy = demap_start || running;

  // Request and load schedule, decoded one cycle ahead
  // Each flag below is high in the cycle t named beside it, so a request flag
  // leads its issue cycle by one. The flags for t = 0 come from demap_start.
  logic symbol_read_next;
  logic llr_read_next;
  logic llr_write_next;
  logic post_read_next;
  logic post_write_late_next;
  logic post_write_early_next;
  logic post_load_next;
  logic symbol_load_next;

  always_comb begin
    // t = 3w, w = 0 to 31
    symbol_read_next = demap_start || (running && (phase_mod3 == 2'd2) && (phase <= 7'd92));
    // t = 2w, w = 0 to 47
    llr_read_next = demap_start || (running && phase[0] && (phase <= 7'd93));
    // t = 2w + 13, w = 0 to 47
    llr_write_next = running && !phase[0] && (phase >= 7'd12) && (phase <= 7'd106);
    // t = 8c - 1, c = 1 to 11 (c = 0 goes out with demap_start)
    post_read_next = running && (phase[2:0] == 3'd6) && (phase <= 7'd86);
    // t = 8c + 21, c = 0 to 2
    post_write_late_next = running && ((phase == 7'd20) || (phase == 7'd28) || (phase == 7'd36));
    // t = 8c + 20, c = 3 to 11
    post_write_early_next = running && (phase[2:0] == 3'd3) && (phase >= 7'd43) && (phase <= 7'd107);
    // posterior word c into the shift register at the end of t = 8c + 2
    post_load_next = running && (phase[2:0] == 3'd1) && (phase <= 7'd89);
    // symbol s into the input register at the end of t = s + 3
    symbol_load_next = running && (phase >= 7'd2) && (phase <= 7'd97);
  end

  logic       symbol_read;
  logic       llr_read;
  logic       llr_write;
  logic       post_read;
  logic       post_write_late;
  logic       post_write_early;
  logic       post_load;
  logic       symbol_load;
  logic [7:0] stage_valid;
  logic       gate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_read <= 1'b0;
      llr_read <= 1'b0;
      llr_write <= 1'b0;
      post_read <= 1'b0;
      post_write_late <= 1'b0;
      post_write_early <= 1'b0;
      post_load <= 1'b0;
      symbol_load <= 1'b0;
      stage_valid <= 8'd0;
    end
    else begin
      symbol_read <= symbol_read_next;
      llr_read <= llr_read_next;
      llr_write <= llr_write_next;
      post_read <= post_read_next;
      post_write_late <= post_write_late_next;
      post_write_early <= post_write_early_next;
      post_load <= post_load_next;
      symbol_load <= symbol_load_next;
      stage_valid <= {stage_valid[6:0], symbol_load};
    end
  end

  // Clock gate enable
  // The enable is registered, so it is set from the flags that will be high in
  // the next cycle. It covers every load of a gated register and every write
  // request, whose data come from gated registers.
  logic gate_enable_next;

  assign gate_enable_next = post_load_next || symbol_load_next || symbol_load || (|stage_valid[7:0]) || llr_write_next || post_write_late_next || post_write_early_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b1;
    end
    else begin
      gate_enable <= gate_enable_next;
    end
  end

  logic datapath_clk;

  ldpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Address counters
  logic [5:0] post_base;
  logic [7:0] llr_base;
  logic [7:0] symbol_address;
  logic [7:0] llr_read_address;
  logic [7:0] llr_write_address;
  logic [5:0] post_read_address;
  logic [5:0] post_write_address;

  assign post_base = {demap_slot, 3'd0} + {1'b0, demap_slot, 2'd0};
  assign llr_base = {demap_slot, 5'd0} + {1'b0, demap_slot, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_address <= 8'd0;
      llr_read_address <= 8'd0;
      llr_write_address <= 8'd0;
      post_read_address <= 6'd0;
      post_write_address <= 6'd0;
    end
    else if (demap_start) begin
      symbol_address <= {demap_sym_slot, 5'd0};
      llr_read_address <= llr_base;
      llr_write_address <= llr_base;
      post_read_address <= post_base + 6'd1;
      post_write_address <= post_base;
    end
    else begin
      if (symbol_read) begin
        symbol_address <= symbol_address + 8'd1;
      end
      if (llr_read) begin
        llr_read_address <= llr_read_address + 8'd1;
      end
      if (llr_write) begin
        llr_write_address <= llr_write_address + 8'd1;
      end
      if (post_read) begin
        post_read_address <= post_read_address + 6'd1;
      end
      if (post_write_late || post_write_early) begin
        post_write_address <= post_write_address + 6'd1;
      end
    end
  end

  // Posterior word shift register
  // Word c is taken at t = 8c + 2, the first cycle its data is in the wrapper,
  // because the output stage may read the memory right after us. It then moves
  // down one symbol a cycle, so part 0 always holds the entering symbol's bits.
  // The top part needs no load select: it is only read through the shift
  // that follows a load. The buffers on the gated clock have no reset, because
  // each is loaded before it is read.
  logic [63:0] post_shift [8];

  always_ff @(posedge datapath_clk) begin
    for (int part = 0; part < 7; part++) begin
      if (post_load) begin
        post_shift[part] <= post_rdata[64 * part +: 64];
      end
      else begin
        post_shift[part] <= post_shift[part + 1];
      end
    end
    post_shift[7] <= post_rdata[511:448];
  end

  // Datapath inputs
  // Symbol s enters at the end of t = s + 3, so its part of the symbol word is
  // t mod 3 and its half of the LLR word is t + 1 mod 2. The upper LLR half is
  // copied one cycle early to keep it from reads of other units.
  logic [47:0] llr_upper;
  logic [19:0] symbol_in;
  logic [47:0] llr_in;
  logic        force_in;

  always_ff @(posedge datapath_clk) begin
    llr_upper <= llr_rdata[95:48];
  end

  always_comb begin
    case (phase_mod3)
      2'd0: symbol_in = smem_rdata[19:0];
      2'd1: symbol_in = smem_rdata[39:20];
      default: symbol_in = smem_rdata[59:40];
    endcase
    llr_in = phase[0] ? llr_rdata[47:0] : llr_upper;
    // symbols 0 to 71 of a terminated chain's last position
    force_in = last_position && (phase <= 7'd74);
  end

  logic [47:0] llr_out;
  logic [63:0] posterior_out;

  ldpc_demap_datapath u_datapath (
    .clk           (datapath_clk),
    .noise_scale   (noise_scale),
    .prior_zero    (new_position),
    .symbol        (symbol_in),
    .posterior     (post_shift[0]),
    .llr           (llr_in),
    .force_zero    (force_in),
    .llr_out       (llr_out),
    .posterior_out (posterior_out)
  );

  // Write collection
  // Results shift into the collection every cycle, so at t = 8c + 20 it holds
  // block c. Blocks 0 to 2 are written one cycle later, when symbol 8c + 8 has
  // already pushed symbol 8c out into the spill register.
  logic [511:0] collection;
  logic [63:0]  post_spill;
  logic [47:0]  llr_spill;

  always_ff @(posedge datapath_clk) begin
    collection <= {posterior_out, collection[511:64]};
    post_spill <= collection[63:0];
    llr_spill <= llr_out;
  end

  // Requests
  always_comb begin
    smem_rd_valid = symbol_read;
    smem_rd_addr = symbol_read ? symbol_address : 8'd0;

    llr_req_valid = llr_read || llr_write;
    llr_req_we = llr_write;
    llr_req_addr = (llr_read ? llr_read_address : 8'd0) | (llr_write ? llr_write_address : 8'd0);
    llr_req_wdata = llr_write ? {32'd0, llr_out, llr_spill} : 128'd0;

    post_req_valid = demap_start || post_read || post_write_late || post_write_early;
    post_req_we = post_write_late || post_write_early;
    post_req_addr = (demap_start ? post_base : 6'd0) | (post_read ? post_read_address : 6'd0) | (post_req_we ? post_write_address : 6'd0);
    post_req_wdata = (post_write_early ? collection : 512'd0) | (post_write_late ? {collection[447:0], post_spill} : 512'd0);
  end

`ifndef SYNTHESIS
  // Command and gate checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(demap_start && running))
        else $error("demapper: demap_start while a job runs");
      assert (!demap_start || (demap_slot < 3'd5))
        else $error("demapper: window slot %0d out of range", demap_slot);
      assert (!(llr_req_valid && llr_req_we) || gate_enable)
        else $error("demapper: LLR write request while the clock gate is closed");
      assert (!(post_req_valid && post_req_we) || gate_enable)
        else $error("demapper: posterior write request while the clock gate is closed");
    end
  end

  // Demap feedback bound
  // From the read issue of the symbol word that holds symbol 8c + 7 to the
  // write issue of block c, at most 16 cycles.
  int unsigned check_cycle;
  int unsigned block_read_issue [12];
  logic [11:0] block_read_seen;
  int unsigned write_block;

  always_ff @(posedge clk) begin
    check_cycle <= rst ? 0 : check_cycle + 1;
    if (rst || demap_start) begin
      block_read_seen <= 12'd0;
      write_block <= 0;
    end
    else begin
      if (smem_rd_valid) begin
        for (int block = 0; block < 12; block++) begin
          if (smem_rd_addr[4:0] == 5'((8 * block + 7) / 3)) begin
            block_read_issue[block] <= check_cycle + 1;
            block_read_seen[block] <= 1'b1;
          end
        end
      end
      if (post_req_valid && post_req_we) begin
        assert (block_read_seen[write_block] && (check_cycle + 1 - block_read_issue[write_block] <= 16))
          else $error("demapper: block %0d written %0d cycles after its last symbol read", write_block, check_cycle + 1 - block_read_issue[write_block]);
        write_block <= write_block + 1;
      end
    end
  end
`endif

endmodule
