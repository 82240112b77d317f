// Output stage. After release_start we read the released position's 12
// posterior words, one every 8 cycles, and keep their signs as hard decisions.
// The decision store is a shift register of 12 blocks: each new block enters at
// the top while the previous position's block of the same column leaves at the
// bottom, where its B1 syndrome terms are taken. One rotator, used four times per
// word, adds the B0 and B1 terms to the three layer syndromes, and the nine
// information words go to a 16-word FIFO, the ninth once the syndrome is known.
module ldpc_output_stage
  import ldpc_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         release_start,
  input  logic [2:0]   release_slot,
  input  logic         release_first,
  output logic         post_req_valid,
  output logic [5:0]   post_req_addr,
  input  logic [511:0] post_rdata,
  input  logic [3:0]   hd_col,
  output logic [63:0]  hd_block,
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  output logic         dec_last,
  output logic         dec_parity_ok,
  input  logic         dec_ready,
  output logic         fifo_room,
  output logic         released,
  output logic         parity_fail
);

  localparam int BLOCKS = 12;
  localparam int INFO_BLOCKS = 9;
  localparam int MEMORY_WORDS = 15;
  localparam logic [6:0] JOB_LAST = 7'd97;

  // syndrome terms of each column block: per part (0 for B0, 1 for B1) the two
  // layers that hold it, as {valid, layer, shift}
  typedef logic [BLOCKS-1:0][1:0][1:0][8:0] term_table_t;

  function automatic term_table_t build_terms();
    term_table_t terms;
    logic [BLOCKS-1:0][1:0][1:0] count;
    terms = '0;
    count = '0;
    for (int l = 0; l < 3; l++) begin
      for (int j = 0; j < 16; j++) begin
        int c;
        int p;
        c = int'(SLOT_COL[l][j]);
        p = int'(SLOT_B1[l][j]);
        if (c < BLOCKS) begin
          if (count[c][p] < 2'd2) begin
            terms[c][p][count[c][p][0]] = {1'b1, 2'(l), SLOT_SHIFT[l][j]};
          end
          if (count[c][p] != 2'd3) begin
            count[c][p] = count[c][p] + 2'd1;
          end
        end
      end
    end
    return terms;
  endfunction

  localparam term_table_t TERMS = build_terms();

  // release job
  logic       job_active;
  logic [6:0] job_cycle;
  logic       job_first;
  logic [5:0] read_addr;
  logic [2:0] word_cycle;
  logic [3:0] job_block;
  logic       block_in_range;

  assign word_cycle = job_cycle[2:0];
  assign job_block = job_cycle[6:3];
  assign block_in_range = job_block < 4'(BLOCKS);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_cycle <= 7'd0;
      job_first <= 1'b0;
      read_addr <= 6'd0;
    end else if (release_start) begin
      job_active <= 1'b1;
      job_cycle <= 7'd0;
      job_first <= release_first;
      read_addr <= 6'(release_slot) * 6'd12;
    end else if (job_active) begin
      job_cycle <= job_cycle + 7'd1;
      if (job_cycle == JOB_LAST) begin
        job_active <= 1'b0;
      end
      if (post_req_valid) begin
        read_addr <= read_addr + 6'd1;
      end
    end
  end

  // request and arrival flags, registered one cycle ahead
  logic request;
  logic block_arrives;
  logic info_arrives;
  logic push_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      block_arrives <= 1'b0;
      info_arrives <= 1'b0;
      push_final <= 1'b0;
    end else begin
      request <= job_active & block_in_range & (word_cycle == 3'd2);
      block_arrives <= job_active & block_in_range & (word_cycle == 3'd5);
      info_arrives <= job_active & (job_block < 4'(INFO_BLOCKS - 1)) & (word_cycle == 3'd5);
      push_final <= job_active & (job_cycle == JOB_LAST - 7'd1);
    end
  end

  // posterior reads at t = 8c + 3, data in the wrapper register at 8c + 6
  assign post_req_valid = request;
  assign post_req_addr = request ? read_addr : 6'd0;

  logic [63:0] signs;

  always_comb begin
    for (int v = 0; v < 64; v++) begin
      signs[v] = post_rdata[8 * v + 7];
    end
  end

  // decision store; every block is written by a release before the decoder or a
  // B1 term reads it, because the first position after reset starts a chain
  logic [BLOCKS-1:0][63:0] store;

  always_ff @(posedge clk) begin
    if (block_arrives) begin
      for (int k = 0; k < BLOCKS - 1; k++) begin
        store[k] <= store[k + 1];
      end
      store[BLOCKS - 1] <= signs;
    end
  end

  // The decoder sends hd_col one cycle ahead, so hd_block is registered. The
  // store is complete from t = 95 and the first B1 block is taken at t = 98.
  always_ff @(posedge clk) begin
    if (rst) begin
      hd_block <= 64'd0;
    end else if (hd_col < 4'(BLOCKS)) begin
      hd_block <= store[hd_col];
    end else begin
      hd_block <= 64'd0;
    end
  end

  // term selection: B1 terms at t = 8c + 2 and 8c + 4 from the leaving block,
  // B0 terms at 8c + 6 and 8c + 7 from the arriving word
  logic       term_load;
  logic       term_part;
  logic       term_index;
  logic [8:0] term_entry;

  always_comb begin
    term_load = 1'b0;
    term_part = 1'b0;
    term_index = 1'b0;
    case (word_cycle)
      3'd1: begin
        term_load = 1'b1;
        term_part = 1'b1;
      end
      3'd3: begin
        term_load = 1'b1;
        term_part = 1'b1;
        term_index = 1'b1;
      end
      3'd5: begin
        term_load = 1'b1;
      end
      3'd6: begin
        term_load = 1'b1;
        term_index = 1'b1;
      end
      default: begin
        term_load = 1'b0;
      end
    endcase
  end

  assign term_entry = block_in_range ? TERMS[job_block][term_part][term_index] : 9'd0;

  logic       term_valid;
  logic       term_from_word;
  logic [1:0] term_layer;
  logic [5:0] term_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_from_word <= 1'b0;
      term_layer <= 2'd0;
      term_shift <= 6'd0;
    end else begin
      term_valid <= job_active & term_load & term_entry[8] & ~(term_part & job_first);
      term_from_word <= ~term_part;
      term_layer <= term_entry[7:6];
      term_shift <= term_entry[5:0];
    end
  end

  // rotation: check row r takes bit (r + s) mod 64 of the block
  logic [63:0] term_source;
  logic [63:0] rotated;

  assign term_source = term_from_word ? signs : store[0];

  always_comb begin
    rotated = term_source;
    for (int b = 0; b < 6; b++) begin
      if (term_shift[b]) begin
        rotated = (rotated >> (1 << b)) | (rotated << (64 - (1 << b)));
      end
    end
  end

  logic [63:0] term_bits;
  logic [2:0]  term_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_bits <= 64'd0;
      term_target <= 3'd0;
    end else begin
      term_bits <= rotated;
      for (int l = 0; l < 3; l++) begin
        term_target[l] <= term_valid & (term_layer == 2'(l));
      end
    end
  end

  // layer syndromes
  logic [2:0][63:0] syndrome;
  logic             syndrome_zero;

  always_ff @(posedge clk) begin
    if (rst | release_start) begin
      syndrome <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (term_target[l]) begin
          syndrome[l] <= syndrome[l] ^ term_bits;
        end
      end
    end
  end

  assign syndrome_zero = ~|syndrome;

  // pushes: words 0 to 7 as they arrive, word 8 from the store at t = 97
  logic        push;
  logic [65:0] push_word;

  assign push = info_arrives | push_final;
  assign push_word = push_final ? {syndrome_zero, 1'b1, store[INFO_BLOCKS - 1]} : {2'b00, signs};

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 1'b0;
      parity_fail <= 1'b0;
    end else begin
      released <= push_final;
      parity_fail <= push_final & ~syndrome_zero;
    end
  end

  // FIFO: 15 words of storage and the output register
  logic [65:0] memory [MEMORY_WORDS];  // written before read, tracked by memory_count
  logic [3:0]  memory_read;
  logic [3:0]  memory_write;
  logic [3:0]  memory_count;
  logic        out_valid;
  logic [63:0] out_data;  // shown only with out_valid
  logic        out_last;
  logic        out_parity_ok;

  logic        memory_filled;
  logic        load;
  logic        pop;
  logic        bypass;
  logic        store_push;
  logic [3:0]  memory_count_next;
  logic        out_valid_next;
  logic [65:0] next_word;

  function automatic logic [3:0] memory_next(input logic [3:0] index);
    memory_next = (index == 4'(MEMORY_WORDS - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // dec_ready arrives late in the cycle, so it only clears out_valid and the
  // next word is loaded one cycle after a transfer; the link then runs at one
  // word every two cycles, far above the nine words of a step
  assign memory_filled = memory_count != 4'd0;
  assign load = ~out_valid;
  assign pop = load & memory_filled;
  assign bypass = load & ~memory_filled & push;
  assign store_push = push & ~bypass;
  assign out_valid_next = out_valid ? ~dec_ready : (memory_filled | push);
  assign memory_count_next = memory_count + 4'(store_push) - 4'(pop);
  assign next_word = memory_filled ? memory[memory_read] : push_word;

  always_ff @(posedge clk) begin
    if (store_push) begin
      memory[memory_write] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_read <= 4'd0;
      memory_write <= 4'd0;
      memory_count <= 4'd0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_parity_ok <= 1'b0;
      fifo_room <= 1'b1;
    end else begin
      memory_count <= memory_count_next;
      out_valid <= out_valid_next;
      fifo_room <= out_valid_next ? (memory_count_next <= 4'd6) : (memory_count_next <= 4'd7);
      if (store_push) begin
        memory_write <= memory_next(memory_write);
      end
      if (pop) begin
        memory_read <= memory_next(memory_read);
      end
      if (load) begin
        out_last <= next_word[64];
        out_parity_ok <= next_word[65];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= next_word[63:0];
    end
  end

  assign dec_valid = out_valid & ~rst;
  assign dec_data = out_data;
  assign dec_last = out_last;
  assign dec_parity_ok = out_parity_ok;

`ifndef SYNTHESIS
  function automatic bit terms_complete();
    term_table_t terms;
    terms = build_terms();
    for (int c = 0; c < BLOCKS; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (!terms[c][p][0][8] || !terms[c][p][1][8] || terms[c][p][0][7:6] == terms[c][p][1][7:6]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  initial begin
    assert (terms_complete())
      else $error("output stage: every column block needs two B0 and two B1 slots in different layers");
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(release_start && job_active))
        else $error("output stage: release_start during a release");
      assert (!(store_push && memory_count == 4'(MEMORY_WORDS)))
        else $error("output stage: FIFO overflow");
    end
  end
`endif

endmodule
