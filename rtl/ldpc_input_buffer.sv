// Symbol input buffer. Accepted symbols are packed three to a 64-bit word and
// written to the symbol slot held for the arriving position, one word register
// deep, whenever the demapper leaves the symbol memory free. A position whose 32
// words are all written joins a queue that the scheduler takes from, and its slot
// comes back with slot_free once the position has been released. We also track
// chains here: the configuration is taken at sym_first, and symbols outside a
// chain are accepted and dropped.
module ldpc_input_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        sym_valid,
  input  logic        sym_first,
  input  logic [9:0]  sym_i,
  input  logic [9:0]  sym_q,
  output logic        sym_ready,
  input  logic [7:0]  cfg_noise_scale,
  input  logic        cfg_term_enable,
  input  logic [7:0]  cfg_chain_length,
  output logic        smem_wr_valid,
  output logic [7:0]  smem_wr_addr,
  output logic [63:0] smem_wr_data,
  input  logic        smem_wr_grant,
  output logic        pos_ready,
  output logic [2:0]  pos_sym_slot,
  output logic        pos_first,
  output logic        pos_last,
  output logic [7:0]  pos_noise_scale,
  input  logic        pos_take,
  input  logic        slot_free,
  input  logic [2:0]  slot_free_id
);

  localparam int QUEUE_DEPTH = 8;

  // chain state
  logic       chain_active;
  logic       chain_first_position;
  logic [7:0] position_index;
  logic [7:0] chain_last_index;
  logic       chain_term;
  logic [7:0] chain_noise;
  logic [1:0] lane;
  logic [4:0] word;
  logic       position_is_last;

  // packing registers, loaded before every use within a word
  logic [19:0] lane0_symbol;
  logic [19:0] lane1_symbol;

  // slot held for the arriving position
  logic       hold_valid;
  logic [2:0] hold_slot;
  logic [7:0] free_slots;

  // word register
  logic        write_valid;
  logic [7:0]  write_addr;
  logic        write_completes;
  logic        write_first;
  logic        write_last;
  logic [7:0]  write_noise;
  logic [59:0] write_data;  // loaded with write_valid, read only while it is set

  // queue of complete positions
  typedef struct packed {
    logic [2:0] slot;
    logic       first;
    logic       last;
    logic [7:0] noise;
  } position_t;

  position_t  queue [QUEUE_DEPTH];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_nonempty;

  logic ready;

  // link events
  logic        accept;
  logic        chain_begin;
  logic        take_symbol;
  logic        word_done;
  logic        position_done;
  logic        write_taken;
  logic        queue_push;
  logic [19:0] symbol;

  assign accept = sym_valid & ready;
  assign symbol = {sym_q, sym_i};
  assign chain_begin = accept & sym_first;
  assign take_symbol = accept & ~sym_first & chain_active;
  assign word_done = take_symbol & (lane == 2'd2);
  assign position_done = word_done & (word == 5'd31);
  assign position_is_last = chain_term & (position_index == chain_last_index);

  assign write_taken = write_valid & smem_wr_grant;
  assign queue_push = write_taken & write_completes;

  // next state of the slot hold and the word register
  logic [1:0] lane_next;
  logic       write_valid_next;
  logic       hold_valid_next;
  logic       allocate;
  logic [2:0] allocate_slot;

  always_comb begin
    allocate_slot = 3'd0;
    for (int s = QUEUE_DEPTH - 1; s >= 0; s--) begin
      if (free_slots[s]) begin
        allocate_slot = 3'(s);
      end
    end
  end

  assign allocate = (~hold_valid | position_done) & (|free_slots);
  assign hold_valid_next = (hold_valid & ~position_done) | allocate;
  assign write_valid_next = word_done | (write_valid & ~smem_wr_grant);

  always_comb begin
    lane_next = lane;
    if (chain_begin) begin
      lane_next = 2'd1;
    end else if (position_done & position_is_last) begin
      lane_next = 2'd0;
    end else if (take_symbol) begin
      lane_next = (lane == 2'd2) ? 2'd0 : lane + 2'd1;
    end
  end

  // sym_ready comes from a flop, so a full word register stalls the third symbol
  // of the next word one cycle early rather than looking at this cycle's grant
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= hold_valid_next & ~((lane_next == 2'd2) & write_valid_next);
    end
  end

  assign sym_ready = ready & ~rst;

  // chain tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_active <= 1'b0;
      chain_first_position <= 1'b0;
      position_index <= 8'd0;
      chain_last_index <= 8'd0;
      chain_term <= 1'b0;
      chain_noise <= 8'd0;
      lane <= 2'd0;
      word <= 5'd0;
    end else begin
      lane <= lane_next;
      if (chain_begin) begin
        chain_active <= 1'b1;
        chain_first_position <= 1'b1;
        position_index <= 8'd0;
        chain_last_index <= cfg_chain_length - 8'd1;
        chain_term <= cfg_term_enable;
        chain_noise <= cfg_noise_scale;
        word <= 5'd0;
      end else if (word_done) begin
        word <= word + 5'd1;
        if (position_done) begin
          chain_first_position <= 1'b0;
          position_index <= position_index + 8'd1;
          if (position_is_last) begin
            chain_active <= 1'b0;
          end
        end
      end
    end
  end

  // packing
  always_ff @(posedge clk) begin
    if (chain_begin | (take_symbol & (lane == 2'd0))) begin
      lane0_symbol <= symbol;
    end
    if (take_symbol & (lane == 2'd1)) begin
      lane1_symbol <= symbol;
    end
  end

  // word register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_addr <= 8'd0;
      write_completes <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
      write_noise <= 8'd0;
    end else begin
      write_valid <= write_valid_next;
      if (word_done) begin
        write_addr <= {hold_slot, word};
        write_completes <= position_done;
        write_first <= chain_first_position;
        write_last <= position_is_last;
        write_noise <= chain_noise;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_data <= {symbol, lane1_symbol, lane0_symbol};
    end
  end

  assign smem_wr_valid = write_valid;
  assign smem_wr_addr = write_valid ? write_addr : 8'd0;
  assign smem_wr_data = write_valid ? {4'd0, write_data} : 64'd0;

  // symbol slots
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_slot <= 3'd0;
      free_slots <= '1;
    end else begin
      hold_valid <= hold_valid_next;
      if (allocate) begin
        hold_slot <= allocate_slot;
      end
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (slot_free & (slot_free_id == 3'(s))) begin
          free_slots[s] <= 1'b1;
        end else if (allocate & (allocate_slot == 3'(s))) begin
          free_slots[s] <= 1'b0;
        end
      end
    end
  end

  // queue of complete positions; a position joins it only once the request of
  // its last word has been granted, so the scheduler never sees it early
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      queue_nonempty <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pos_take) begin
        queue_read <= queue_read + 3'd1;
      end
      if (queue_push & ~pos_take) begin
        queue_count <= queue_count + 4'd1;
        queue_nonempty <= 1'b1;
      end else if (pos_take & ~queue_push) begin
        queue_count <= queue_count - 4'd1;
        queue_nonempty <= (queue_count != 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue[e] <= '0;
      end
    end else if (queue_push) begin
      queue[queue_write] <= {write_addr[7:5], write_first, write_last, write_noise};
    end
  end

  position_t queue_head;

  assign queue_head = queue[queue_read];
  assign pos_ready = queue_nonempty;
  assign pos_sym_slot = queue_head.slot;
  assign pos_first = queue_head.first;
  assign pos_last = queue_head.last;
  assign pos_noise_scale = queue_head.noise;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && write_valid && !smem_wr_grant))
        else $error("input buffer: word register overrun");
      assert (!(accept && !hold_valid))
        else $error("input buffer: symbol accepted without a held slot");
      assert (!(pos_take && !queue_nonempty))
        else $error("input buffer: pos_take with an empty queue");
      assert (!(slot_free && free_slots[slot_free_id]))
        else $error("input buffer: slot_free of a free slot");
    end
  end
`endif

endmodule
