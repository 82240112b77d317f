// Layered decoder of one row block. From decode_start it prefetches the check records of layer
// 0, then runs three layers: posterior words are read, rotated by their shift and fed to the
// check lanes, and the updated words come back from the lanes, are rotated back and written.
// Every action of the job sits at a fixed cycle after decode_start, so the control is a set of
// counters, one per pipeline stage, each running a fixed offset behind the job's decode cycle.
module ldpc_decoder
  import ldpc_tables_pkg::*;
#(
  // The step schedule, the posterior port slot table and the generated tables are built for
  // 32 lanes, so only LANES = 32 elaborates.
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         decode_start,
  input  logic [2:0]   decode_slot,
  input  logic [2:0]   decode_prev_slot,
  input  logic         decode_first,
  input  logic         decode_b1_hd,
  input  logic         decode_fresh,
  output logic         post_req_valid,
  output logic         post_req_we,
  output logic [5:0]   post_req_addr,
  output logic [511:0] post_req_wdata,
  input  logic [511:0] post_rdata,
  output logic         rec_req_valid,
  output logic         rec_req_we,
  output logic [7:0]   rec_req_addr,
  output logic [127:0] rec_req_wdata,
  input  logic [127:0] rec_rdata,
  output logic [3:0]   hd_col,
  input  logic [63:0]  hd_block,
  output logic         busy
);

  localparam int ROWS = 64 / LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int LAYER_CYCLES = 16 * ROWS;
  localparam int LAYER_BITS = $clog2(LAYER_CYCLES);
  localparam int ENTRY_BITS = $clog2(Q_ENTRIES);
  localparam int COUNT_BITS = 10;

  // Last posterior write issue, in decode cycles
  localparam int LAST_CYCLE = 4 * LAYER_CYCLES + 5;

  if (LANES != 32) begin : g_lanes_check
    $error("LANES must be 32: the step schedule, the posterior port slot table and the generated tables are built for 32 lanes");
  end

  // The generated orders are checked for the decoder's write delay
  if (D_WRITE != 2 * ROWS + 5) begin : g_delay_check
    $error("write delay of the tables differs from the decoder's");
  end

  // Stage times are two's complement, but the type is kept unsigned and every test reads the
  // sign bit itself. read_slang sign-extends a widened bit select of a signed typedef, so a
  // signed type here would make the synthesized logic differ from simulation.
  typedef logic [COUNT_BITS-1:0] count_t;

  // Stage counters. Each counter holds, in every cycle, its stage time for the next cycle,
  // which is the decode cycle minus the stage's offset. With R = ROWS, layer l starts at decode
  // cycle 16R x l, and decode cycle 0 is 33 cycles after decode_start. The layer cycles below
  // are those of slot j, write k, lane row m and record word w.
  localparam int STAGE_READ = 0;         // posterior read request at Rj - 1
  localparam int STAGE_SHIFT = 1;        // rotation at Rj + 2 to Rj + R + 1, R_old at Rj + 2 + m
  localparam int STAGE_RING = 2;         // stage A at Rj + 3 + m
  localparam int STAGE_MIN = 3;          // stage B at Rj + 4 + m
  localparam int STAGE_PREPARE = 4;      // R_new and Q read at 16R + 3 + Rk + m
  localparam int STAGE_WRITE = 5;        // posterior write request at 16R + 4 + R(k + 1)
  localparam int STAGE_FETCH_FIRST = 6;  // record read requests of layer 0 at decode cycle 2w - 32
  localparam int STAGE_DECODE = 7;       // decode cycle, record reads for layer l + 1 at 2w
  localparam int STAGE_STORE = 8;        // record write request at 16R + 5 + 2w
  localparam int STAGE_COLUMN = 9;       // hd_col at Rj + 1 to Rj + R, hd_block one cycle later
  localparam int STAGE_CAPTURE = 10;     // final record capture strobe, a cycle ahead of the lanes
  localparam int STAGES = 11;

  function automatic int stage_offset(input int stage);
    case (stage)
      STAGE_READ: return -1;
      STAGE_SHIFT: return 2;
      STAGE_RING: return 3;
      STAGE_MIN: return 4;
      STAGE_PREPARE: return LAYER_CYCLES + 3;
      STAGE_WRITE: return LAYER_CYCLES + 4 + ROWS;
      STAGE_FETCH_FIRST: return -32;
      STAGE_DECODE: return 0;
      STAGE_STORE: return LAYER_CYCLES + 5;
      STAGE_CAPTURE: return LAYER_CYCLES + 2;
      default: return 1;
    endcase
  endfunction

  // Table lookups
  function automatic logic [3:0] column_of(input logic [1:0] layer, input logic [3:0] slot);
    case (layer)
      2'd0: return SLOT_COL[0][slot];
      2'd1: return SLOT_COL[1][slot];
      default: return SLOT_COL[2][slot];
    endcase
  endfunction

  function automatic logic b1_of(input logic [1:0] layer, input logic [3:0] slot);
    case (layer)
      2'd0: return SLOT_B1[0][slot];
      2'd1: return SLOT_B1[1][slot];
      default: return SLOT_B1[2][slot];
    endcase
  endfunction

  function automatic logic [5:0] shift_of(input logic [1:0] layer, input logic [3:0] slot);
    case (layer)
      2'd0: return SLOT_SHIFT[0][slot];
      2'd1: return SLOT_SHIFT[1][slot];
      default: return SLOT_SHIFT[2][slot];
    endcase
  endfunction

  function automatic logic [3:0] write_slot_of(input logic [1:0] layer, input logic [3:0] write);
    case (layer)
      2'd0: return WRITE_SLOT[0][write];
      2'd1: return WRITE_SLOT[1][write];
      default: return WRITE_SLOT[2][write];
    endcase
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_of(input logic [1:0] layer,
                                                     input logic [3:0] slot);
    case (layer)
      2'd0: return Q_ENTRY[0][slot];
      2'd1: return Q_ENTRY[1][slot];
      default: return Q_ENTRY[2][slot];
    endcase
  endfunction

  function automatic logic in_layers(input count_t time_value);
    return !time_value[COUNT_BITS-1] && time_value < count_t'(3 * LAYER_CYCLES);
  endfunction

  // Job arguments
  logic       active;
  logic       live_next;
  logic       job_first;
  logic       job_b1_hd;
  logic       job_fresh;
  logic [5:0] b0_base;
  logic [5:0] b1_base;
  logic [7:0] record_base;
  logic [7:0] start_record_base;
  logic       fresh_now;
  logic [7:0] record_base_now;

  assign start_record_base = 8'({decode_slot, 5'b00000}) + 8'({decode_slot, 4'b0000});
  assign fresh_now = decode_start ? decode_fresh : job_fresh;
  assign record_base_now = decode_start ? start_record_base : record_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_first <= 1'b0;
      job_b1_hd <= 1'b0;
      job_fresh <= 1'b0;
      b0_base <= '0;
      b1_base <= '0;
      record_base <= '0;
    end else if (decode_start) begin
      job_first <= decode_first;
      job_b1_hd <= decode_b1_hd;
      job_fresh <= decode_fresh;
      b0_base <= 6'({decode_slot, 3'b000}) + 6'({decode_slot, 2'b00});
      b1_base <= 6'({decode_prev_slot, 3'b000}) + 6'({decode_prev_slot, 2'b00});
      record_base <= start_record_base;
    end
  end

  // Stage counters
  count_t stage_count [STAGES];
  count_t stage_time [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_count[s] <= '0;
      end else if (decode_start) begin
        stage_count[s] <= count_t'(-31 - stage_offset(s));
      end else if (active) begin
        stage_count[s] <= stage_count[s] + count_t'(1);
      end
    end

    assign stage_time[s] = decode_start ? count_t'(-32 - stage_offset(s)) : stage_count[s];
  end

  // The job stays active up to the issue cycle of its last posterior write
  assign live_next = decode_start | (active & (stage_time[STAGE_DECODE][COUNT_BITS-1] ||
                                              stage_time[STAGE_DECODE] <= count_t'(LAST_CYCLE)));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= live_next;
    end
  end

  assign busy = active;

  // Posterior read requests
  count_t                read_time;
  logic [1:0]            read_layer;
  logic [3:0]            read_slot;
  logic                  read_b1;
  logic                  read_next;
  logic                  read_valid;
  logic [5:0]            read_addr;

  assign read_time = stage_time[STAGE_READ];
  assign read_layer = read_time[LAYER_BITS +: 2];
  assign read_slot = read_time[LAYER_BITS-1:ROW_BITS];
  assign read_b1 = b1_of(read_layer, read_slot);
  assign read_next = live_next && in_layers(read_time) && read_time[ROW_BITS-1:0] == '0 &&
                     !(read_b1 && (job_first || job_b1_hd));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_addr <= '0;
    end else begin
      read_valid <= read_next;
      if (read_next) begin
        read_addr <= (read_b1 ? b1_base : b0_base) + 6'(column_of(read_layer, read_slot));
      end else begin
        read_addr <= '0;
      end
    end
  end

  // Rotation, released-position selection and old message control
  count_t                shift_time;
  logic [1:0]            shift_layer;
  logic [3:0]            shift_slot;
  logic                  shift_live;
  logic [5:0]            forward_shift;
  logic                  forward_hd;
  logic [3:0]            pre_slot;
  logic [15:0]           pre_slot_onehot;
  logic [ROW_BITS-1:0]   phase_next;
  logic                  old_load_next;

  assign shift_time = stage_time[STAGE_SHIFT];
  assign shift_layer = shift_time[LAYER_BITS +: 2];
  assign shift_slot = shift_time[LAYER_BITS-1:ROW_BITS];
  assign shift_live = live_next && in_layers(shift_time);
  assign phase_next = shift_time[ROW_BITS-1:0];
  assign old_load_next = shift_live && shift_time[LAYER_BITS-1:0] == '0;

  // The output stage registers hd_block, so the column goes out one cycle
  // ahead of the rotation that takes the block.
  logic [1:0] column_layer;
  logic [3:0] column_slot;

  assign column_layer = stage_time[STAGE_COLUMN][LAYER_BITS +: 2];
  assign column_slot = stage_time[STAGE_COLUMN][LAYER_BITS-1:ROW_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_shift <= '0;
      forward_hd <= 1'b0;
      hd_col <= '0;
      pre_slot <= '0;
      pre_slot_onehot <= '0;
    end else begin
      forward_shift <= shift_of(shift_layer, shift_slot);
      forward_hd <= shift_live && job_b1_hd && b1_of(shift_layer, shift_slot);
      hd_col <= column_of(column_layer, column_slot);
      pre_slot <= shift_slot;
      pre_slot_onehot <= 16'(1) << shift_slot;
    end
  end

  // Stage A: the ring of running minima restarts before slot 0 of each layer. The Q entry of
  // stage B goes out from here, a cycle early, and each lane registers it.
  count_t                ring_time;
  logic                  ring_init;
  logic [ENTRY_BITS-1:0] min_entry_next;

  assign ring_time = stage_time[STAGE_RING];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_init <= 1'b0;
      min_entry_next <= '0;
    end else begin
      ring_init <= live_next && in_layers(ring_time) &&
                   ring_time[LAYER_BITS-1:ROW_BITS] == 4'd0;
      min_entry_next <= entry_of(ring_time[LAYER_BITS +: 2], ring_time[LAYER_BITS-1:ROW_BITS]);
    end
  end

  // Stage B
  count_t                min_time;
  logic [1:0]            min_layer;
  logic [3:0]            min_slot_next;
  logic                  min_live;
  logic                  min_take;
  logic [3:0]            min_slot;

  assign min_time = stage_time[STAGE_MIN];
  assign min_layer = min_time[LAYER_BITS +: 2];
  assign min_slot_next = min_time[LAYER_BITS-1:ROW_BITS];
  assign min_live = live_next && in_layers(min_time);

  always_ff @(posedge clk) begin
    if (rst) begin
      min_take <= 1'b0;
      min_slot <= '0;
    end else begin
      min_take <= min_live && !(job_first && b1_of(min_layer, min_slot_next));
      min_slot <= min_slot_next;
    end
  end

  // Write preparation: R_new and the Q value of write k, and the final record capture at k = 0,
  // whose strobe goes out a cycle early for the lanes to register
  count_t                prepare_time;
  count_t                capture_time;
  logic [1:0]            prepare_layer;
  logic [3:0]            prepare_write;
  logic [3:0]            prepare_slot;
  logic                  wb_first_next;
  logic [3:0]            wb_slot;
  logic [15:0]           wb_slot_onehot;
  logic [ENTRY_BITS-1:0] wb_entry;

  assign prepare_time = stage_time[STAGE_PREPARE];
  assign capture_time = stage_time[STAGE_CAPTURE];
  assign prepare_layer = prepare_time[LAYER_BITS +: 2];
  assign prepare_write = prepare_time[LAYER_BITS-1:ROW_BITS];
  assign prepare_slot = write_slot_of(prepare_layer, prepare_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_first_next <= 1'b0;
      wb_slot <= '0;
      wb_slot_onehot <= '0;
      wb_entry <= '0;
    end else begin
      wb_first_next <= live_next && in_layers(capture_time) &&
                       capture_time[LAYER_BITS-1:ROW_BITS] == 4'd0;
      wb_slot <= prepare_slot;
      wb_slot_onehot <= 16'(1) << prepare_slot;
      wb_entry <= entry_of(prepare_layer, prepare_slot);
    end
  end

  // Posterior write requests
  count_t     write_time;
  logic [1:0] write_layer;
  logic [3:0] write_slot;
  logic       write_b1;
  logic       write_next;
  logic       write_valid;
  logic [5:0] write_addr;
  logic [5:0] back_shift;

  assign write_time = stage_time[STAGE_WRITE];
  assign write_layer = write_time[LAYER_BITS +: 2];
  assign write_slot = write_slot_of(write_layer, write_time[LAYER_BITS-1:ROW_BITS]);
  assign write_b1 = b1_of(write_layer, write_slot);
  assign write_next = live_next && in_layers(write_time) && write_time[ROW_BITS-1:0] == '0 &&
                      !(write_b1 && (job_first || job_b1_hd));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      back_shift <= '0;
    end else begin
      write_valid <= write_next;
      back_shift <= shift_of(write_layer, write_slot);
      if (write_next) begin
        write_addr <= (write_b1 ? b1_base : b0_base) + 6'(column_of(write_layer, write_slot));
      end else begin
        write_addr <= '0;
      end
    end
  end

  // Record read requests: layer 0 before the decode phase, layer L + 1 during layer L
  count_t     fetch_first_time;
  count_t     fetch_time;
  logic       fetch_first_next;
  logic       fetch_later_next;
  logic       fetch_next;
  logic [1:0] fetch_layer;
  logic [3:0] fetch_word;
  logic            fetch_token;
  logic [3:0]      fetch_token_word;
  logic [1:0]      fetch_delay;
  logic [1:0][3:0] fetch_delay_word;
  logic            record_read_valid;
  logic [7:0]      record_read_addr;

  assign fetch_first_time = stage_time[STAGE_FETCH_FIRST];
  assign fetch_time = stage_time[STAGE_DECODE];
  assign fetch_first_next = !fetch_first_time[COUNT_BITS-1] &&
                            fetch_first_time < count_t'(32) && !fetch_first_time[0];
  assign fetch_later_next = !fetch_time[COUNT_BITS-1] &&
                            fetch_time < count_t'(2 * LAYER_CYCLES) &&
                            (fetch_time[LAYER_BITS-1:0] >> 5) == '0 && !fetch_time[0];
  assign fetch_next = live_next && (fetch_first_next || fetch_later_next);
  assign fetch_layer = fetch_first_next ? 2'd0 : 2'd1 + 2'(fetch_time[LAYER_BITS]);
  assign fetch_word = fetch_first_next ? fetch_first_time[4:1] : fetch_time[4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_token <= 1'b0;
      fetch_token_word <= '0;
      fetch_delay <= '0;
      fetch_delay_word <= '0;
      record_read_valid <= 1'b0;
      record_read_addr <= '0;
    end else begin
      fetch_token <= fetch_next;
      fetch_token_word <= fetch_word;
      fetch_delay <= {fetch_delay[0], fetch_token};
      fetch_delay_word <= {fetch_delay_word[0], fetch_token_word};
      record_read_valid <= fetch_next && !fresh_now;
      if (fetch_next && !fresh_now) begin
        record_read_addr <= record_base_now + {2'b00, fetch_layer, fetch_word};
      end else begin
        record_read_addr <= '0;
      end
    end
  end

  // Record write requests
  count_t     store_time;
  logic       store_next;
  logic       record_write_valid;
  logic [7:0] record_write_addr;
  logic [3:0] record_write_word;

  assign store_time = stage_time[STAGE_STORE];
  assign store_next = live_next && in_layers(store_time) &&
                      (store_time[LAYER_BITS-1:0] >> 5) == '0 && !store_time[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write_valid <= 1'b0;
      record_write_addr <= '0;
      record_write_word <= '0;
    end else begin
      record_write_valid <= store_next;
      record_write_word <= store_time[4:1];
      if (store_next) begin
        record_write_addr <= record_base + {2'b00, store_time[LAYER_BITS +: 2], store_time[4:1]};
      end else begin
        record_write_addr <= '0;
      end
    end
  end

  // Clock gate enables, one cycle ahead
  logic shifter_enable;
  logic shifter_clk;
  logic lane_enable_next;
  logic qstore_enable_next;

  assign lane_enable_next = live_next && (in_layers(shift_time) || in_layers(write_time));
  assign qstore_enable_next = min_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      shifter_enable <= 1'b0;
    end else begin
      shifter_enable <= live_next && (in_layers(read_time) || in_layers(shift_time) ||
                                      in_layers(write_time));
    end
  end

  ldpc_clock_gate u_shifter_gate (
    .clk         (clk),
    .enable      (shifter_enable | rst),
    .test_enable (scan_en),
    .gclk        (shifter_clk)
  );

  // Forward rotation; released-position blocks read as +127 (decision 0) or -127 (decision 1)
  logic [63:0][7:0] forward_in;
  logic [63:0][7:0] forward_out;

  for (genvar v = 0; v < 64; v++) begin : g_select
    assign forward_in[v] = forward_hd ? {hd_block[v], {6{~hd_block[v]}}, 1'b1}
                                      : post_rdata[8 * v +: 8];
  end

  ldpc_shifter #(
    .INVERSE    (1'b0),
    .REGISTERED (1'b1)
  ) u_forward_shifter (
    .clk      (shifter_clk),
    .shift    (forward_shift),
    .data_in  (forward_in),
    .data_out (forward_out)
  );

  // Check lanes
  logic [63:0][29:0] old_record;
  logic [63:0][29:0] final_record;
  logic [63:0][7:0]  back_in;
  logic [LANES-1:0]  lane_enable;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [ROWS-1:0][7:0]  lane_post_in;
    logic [ROWS-1:0][29:0] lane_old_record;
    logic [ROWS-1:0][29:0] lane_final_record;
    logic [ROWS-1:0][7:0]  lane_post_out;

    for (genvar m = 0; m < ROWS; m++) begin : g_row
      assign lane_post_in[m] = forward_out[m * LANES + i];
      assign lane_old_record[m] = old_record[m * LANES + i];
      assign final_record[m * LANES + i] = lane_final_record[m];
      assign back_in[m * LANES + i] = lane_post_out[m];
    end

    ldpc_check_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .lane_enable_next   (lane_enable_next),
      .qstore_enable_next (qstore_enable_next),
      .phase_next         (phase_next),
      .old_load_next      (old_load_next),
      .post_in            (lane_post_in),
      .old_record_in      (lane_old_record),
      .pre_slot           (pre_slot),
      .pre_slot_onehot    (pre_slot_onehot),
      .ring_init          (ring_init),
      .min_take           (min_take),
      .min_slot           (min_slot),
      .min_entry_next     (min_entry_next),
      .wb_first_next      (wb_first_next),
      .wb_slot            (wb_slot),
      .wb_slot_onehot     (wb_slot_onehot),
      .wb_entry           (wb_entry),
      .final_record       (lane_final_record),
      .post_out           (lane_post_out),
      .logic_enable       (lane_enable[i])
    );
  end

  // Inverse rotation straight into the write request
  logic [63:0][7:0] back_out;

  ldpc_shifter #(
    .INVERSE    (1'b1),
    .REGISTERED (1'b0)
  ) u_back_shifter (
    .clk      (shifter_clk),
    .shift    (back_shift),
    .data_in  (back_in),
    .data_out (back_out)
  );

  // Record prefetch and packing
  logic [127:0] record_write_data;

  ldpc_record_unit u_record_unit (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .prefetch_valid (fetch_delay[1]),
    .prefetch_word  (fetch_delay_word[1]),
    .prefetch_zero  (job_fresh),
    .rec_rdata      (rec_rdata),
    .old_record     (old_record),
    .final_record   (final_record),
    .write_valid    (record_write_valid),
    .write_word     (record_write_word),
    .write_data     (record_write_data)
  );

  // Requests; reads and writes fall on cycles of opposite parity
  assign post_req_valid = read_valid | write_valid;
  assign post_req_we = write_valid;
  assign post_req_addr = read_addr | write_addr;
  assign post_req_wdata = write_valid ? back_out : '0;

  assign rec_req_valid = record_read_valid | record_write_valid;
  assign rec_req_we = record_write_valid;
  assign rec_req_addr = record_read_addr | record_write_addr;
  assign rec_req_wdata = record_write_data;

`ifndef SYNTHESIS
  // Writes into gated storage, derived again from the stage counters. A stage's count in this
  // cycle, less one, is its time in the previous cycle whenever the job is active.
  count_t                         expected_min_time;
  logic [ENTRY_BITS-1:0]          expected_min_entry;
  count_t                         expected_prepare_time;
  count_t                         expected_shift_time;
  count_t                         expected_first_time;
  count_t                         expected_fetch_time;
  logic                           expected_min_valid;
  logic                           expected_capture;
  logic                           expected_old_load;
  logic                           expected_first;
  logic                           expected_later;
  logic [ROWS-1:0]                expected_final;
  logic [15:0]                    expected_word;

  assign expected_min_time = stage_count[STAGE_MIN] - count_t'(1);
  assign expected_min_valid = active && in_layers(expected_min_time);
  assign expected_min_entry = entry_of(expected_min_time[LAYER_BITS +: 2],
                                      expected_min_time[LAYER_BITS-1:ROW_BITS]);

  // The lanes capture a cycle after the write stage's time, from their copy of the strobe
  assign expected_prepare_time = stage_count[STAGE_PREPARE] - count_t'(1);
  assign expected_capture = active && in_layers(expected_prepare_time) &&
                            expected_prepare_time[LAYER_BITS-1:ROW_BITS] == 4'd0;
  assign expected_final = expected_capture ?
      ROWS'(1) << expected_prepare_time[ROW_BITS-1:0] : '0;

  assign expected_shift_time = stage_count[STAGE_SHIFT] - count_t'(1);
  assign expected_old_load = active && in_layers(expected_shift_time) &&
                             expected_shift_time[LAYER_BITS-1:0] == '0;

  // Word data reach the wrapper's register four cycles after the read is decided
  assign expected_first_time = stage_count[STAGE_FETCH_FIRST] - count_t'(4);
  assign expected_fetch_time = stage_count[STAGE_DECODE] - count_t'(4);
  assign expected_first = !expected_first_time[COUNT_BITS-1] &&
                          expected_first_time < count_t'(32) && !expected_first_time[0];
  assign expected_later = !expected_fetch_time[COUNT_BITS-1] &&
                          expected_fetch_time < count_t'(2 * LAYER_CYCLES) &&
                          (expected_fetch_time[LAYER_BITS-1:0] >> 5) == '0 &&
                          !expected_fetch_time[0];
  assign expected_word = !active ? '0 :
                         expected_first ? 16'(1) << expected_first_time[4:1] :
                         expected_later ? 16'(1) << expected_fetch_time[4:1] : '0;

  logic shifter_gate_open;
  logic lanes_gate_open;

  assign shifter_gate_open = shifter_enable | rst | scan_en;
  assign lanes_gate_open = (&lane_enable) | rst | scan_en;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(post_req_valid && post_req_we) || (shifter_gate_open && lanes_gate_open))
        else $error("posterior write request while its clock gate is closed");
      assert (!(rec_req_valid && rec_req_we) || lanes_gate_open)
        else $error("record write request while the lane clock gate is closed");
      assert (u_record_unit.word_select == expected_word)
        else $error("prefetch record gates differ from the arriving words");
      assert (!(read_valid && write_valid))
        else $error("posterior read and write request in one cycle");
      assert (!(record_read_valid && record_write_valid))
        else $error("record read and write request in one cycle");
      assert (!(decode_start && active))
        else $error("decode_start while a decode job is running");
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    always @(posedge clk) begin
      if (!rst) begin
        // The Q entry gates are checked at the decode's inputs: reading all 32 decoded
        // enables of every lane made the bench take about 70% longer.
        assert (g_lane[i].u_lane.qstore_enable == expected_min_valid &&
                (!expected_min_valid ||
                 {g_lane[i].u_lane.b_row, g_lane[i].u_lane.min_entry} ==
                 {expected_min_time[ROW_BITS-1:0], expected_min_entry}))
          else $error("lane %0d: Q entry gates differ from the stage B writes", i);
        assert (g_lane[i].u_lane.final_enable == expected_final)
          else $error("lane %0d: final record gates differ from the captures", i);
        assert (g_lane[i].u_lane.old_enable == expected_old_load)
          else $error("lane %0d: old record gates differ from the loads", i);
      end
    end
  end
`endif

endmodule
