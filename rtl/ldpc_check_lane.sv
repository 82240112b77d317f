// Offset min-sum check lane. Lane i holds the ROWS = 64 / LANES check rows i, i + LANES and so
// on, which take turns cycle by cycle through a shared stage A (Q = P - R_old) and stage B
// (running minimum and Q store write). The running minimum of each row circulates in a ring of
// ROWS registers, so every update is one cycle of logic with no mux in its loop. After a row's
// last slot its final record is held while the write-back adds R_new to the stored Q values,
// one row a cycle, into a chain that presents all rows of a word together. The Q entries and
// the record sets have a clock gate each and no enable, so they are clocked only when written.
module ldpc_check_lane
  import ldpc_tables_pkg::*;
#(
  // The step schedule, the posterior port slot table and the generated tables are built for
  // 32 lanes, so only LANES = 32 elaborates.
  parameter int LANES = 32
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               lane_enable_next,
  input  logic                               qstore_enable_next,
  input  logic [$clog2(64 / LANES)-1:0]      phase_next,
  input  logic                               old_load_next,
  input  logic [64 / LANES-1:0][7:0]         post_in,
  input  logic [64 / LANES-1:0][29:0]        old_record_in,
  input  logic [3:0]                         pre_slot,
  input  logic [15:0]                        pre_slot_onehot,
  input  logic                               ring_init,
  input  logic                               min_take,
  input  logic [3:0]                         min_slot,
  input  logic [$clog2(Q_ENTRIES)-1:0]       min_entry_next,
  input  logic                               wb_first_next,
  input  logic [3:0]                         wb_slot,
  input  logic [15:0]                        wb_slot_onehot,
  input  logic [$clog2(Q_ENTRIES)-1:0]       wb_entry,
  output logic [64 / LANES-1:0][29:0]        final_record,
  output logic [64 / LANES-1:0][7:0]         post_out,
  output logic                               logic_enable
);

  localparam int ROWS = 64 / LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int ENTRY_BITS = $clog2(Q_ENTRIES);

  if (LANES != 32) begin : g_lanes_check
    $error("LANES must be 32: the step schedule, the posterior port slot table and the generated tables are built for 32 lanes");
  end

  // Records use the memory layout (min1 in bits 4 to 0, min2 in 9 to 5, idx in 13 to 10 and
  // sign j in bit 14 + j). The ring and the final records keep the sign parity in bit 30. Old
  // records arrive with min1 and min2 already reduced by the offset and the parity folded into
  // the signs.
  localparam logic [30:0] RING_START = {1'b0, 16'h0000, 4'd0, 5'd31, 5'd31};

  // Saturation from the top bits of the sum, so that no comparator follows the adder
  function automatic logic [7:0] saturate8(input logic [8:0] value);
    if (!value[8] && value[7]) begin
      return 8'h7f;
    end
    if (value[8] && (!value[7] || value[6:0] == 7'd0)) begin
      return 8'h81;
    end
    return value[7:0];
  endfunction

  // Lane gate
  logic qstore_enable;
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      logic_enable <= 1'b0;
      qstore_enable <= 1'b0;
    end else begin
      logic_enable <= lane_enable_next;
      qstore_enable <= qstore_enable_next;
    end
  end

  ldpc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (logic_enable | rst),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Row of each stage
  logic [ROW_BITS-1:0] pre_row;
  logic [ROW_BITS-1:0] a_row;
  logic [ROW_BITS-1:0] b_row;
  logic                old_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_row <= '0;
      a_row <= '0;
      b_row <= '0;
      old_load <= 1'b0;
    end else begin
      pre_row <= phase_next;
      a_row <= phase_next - ROW_BITS'(1);
      b_row <= phase_next - ROW_BITS'(2);
      old_load <= old_load_next;
    end
  end

  // Entry and capture strobe, copied here so that no broadcast net feeds an entry gate
  logic [ENTRY_BITS-1:0] min_entry;
  logic                  wb_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      min_entry <= '0;
      wb_first <= 1'b0;
    end else begin
      min_entry <= min_entry_next;
      wb_first <= wb_first_next;
    end
  end

  // The datapath registers below have no reset: each is loaded before it is used in a layer.

  // Old records
  logic [ROWS-1:0][29:0] old_record;
  logic                  old_enable;

  assign old_enable = logic_enable & old_load;

  for (genvar m = 0; m < ROWS; m++) begin : g_old
    logic old_clk;

    ldpc_clock_gate #(
      .REGISTERS (30)
    ) u_gate (
      .clk         (clk),
      .enable      (old_enable),
      .test_enable (scan_en),
      .gclk        (old_clk)
    );

    always_ff @(posedge old_clk) begin
      old_record[m] <= old_record_in[m];
    end
  end

  // Old message, formed a cycle ahead of stage A so that stage A is only the subtraction. Row 0
  // takes slot 0 from the incoming record in the cycle in which the old records are loaded.
  logic [29:0]        pre_record;
  logic [4:0]         pre_magnitude;
  logic               pre_negative;
  logic signed [5:0]  r_old;

  assign pre_record = old_load ? old_record_in[0] : old_record[pre_row];
  assign pre_magnitude = (pre_record[13:10] == pre_slot) ? pre_record[9:5] : pre_record[4:0];
  assign pre_negative = |(pre_record[29:14] & pre_slot_onehot);

  always_ff @(posedge lane_clk) begin
    if (pre_negative) begin
      r_old <= -$signed({1'b0, pre_magnitude});
    end else begin
      r_old <= $signed({1'b0, pre_magnitude});
    end
  end

  // Stage A. Both differences are formed so that the magnitude for the minimum needs no
  // negation after the adder.
  logic signed [7:0] a_posterior;
  logic signed [8:0] a_difference;
  logic signed [8:0] a_reverse;
  logic [8:0]        a_absolute;
  logic [7:0]        q_value;
  logic [4:0]        q_magnitude;
  logic              q_negative;

  assign a_posterior = post_in[a_row];
  assign a_difference = 9'(a_posterior) - 9'(r_old);
  assign a_reverse = 9'(r_old) - 9'(a_posterior);
  assign a_absolute = a_difference[8] ? a_reverse : a_difference;

  always_ff @(posedge lane_clk) begin
    q_value <= saturate8(a_difference);
    q_magnitude <= (|a_absolute[8:5]) ? 5'd31 : a_absolute[4:0];
    q_negative <= a_difference[8];
  end

  // Stage B, running minimum
  logic [ROWS-1:0][30:0] ring;
  logic [30:0]           ring_next;
  logic                  below_min1;
  logic                  below_min2;
  logic                  sign_in;

  assign below_min1 = min_take & (q_magnitude < ring[0][4:0]);
  assign below_min2 = min_take & (q_magnitude < ring[0][9:5]);
  assign sign_in = min_take & q_negative;

  always_comb begin
    ring_next = ring[0];
    ring_next[30] = ring[0][30] ^ sign_in;
    ring_next[29:14] = {sign_in, ring[0][29:15]};
    if (below_min1) begin
      ring_next[4:0] = q_magnitude;
      ring_next[9:5] = ring[0][4:0];
      ring_next[13:10] = min_slot;
    end else if (below_min2) begin
      ring_next[9:5] = q_magnitude;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (ring_init) begin
      ring[0] <= RING_START;
    end else begin
      ring[0] <= ring[1];
    end
    ring[ROWS - 1] <= ring_next;
  end

  for (genvar k = 1; k < ROWS - 1; k++) begin : g_ring
    always_ff @(posedge lane_clk) begin
      ring[k] <= ring[k + 1];
    end
  end

  // Q store, one gate an entry. qstore_enable is high exactly in the cycles of stage B.
  logic [ROWS-1:0][Q_ENTRIES-1:0][7:0] q_store;
  logic [ROWS-1:0][Q_ENTRIES-1:0]      q_entry_enable;

  for (genvar m = 0; m < ROWS; m++) begin : g_q_row
    for (genvar e = 0; e < Q_ENTRIES; e++) begin : g_q_entry
      logic entry_clk;

      assign q_entry_enable[m][e] = qstore_enable && b_row == ROW_BITS'(m) &&
                                    min_entry == ENTRY_BITS'(e);

      ldpc_clock_gate #(
        .REGISTERS (8)
      ) u_gate (
        .clk         (clk),
        .enable      (q_entry_enable[m][e]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        q_store[m][e] <= q_value;
      end
    end
  end

  // Final records. ring[1] holds a row's final state in the cycle after its last update.
  logic [ROWS-1:0][30:0] final_state;
  logic [ROWS-1:0]       final_enable;

  for (genvar m = 0; m < ROWS; m++) begin : g_final
    logic final_clk;

    assign final_enable[m] = logic_enable && wb_first && a_row == ROW_BITS'(m);

    ldpc_clock_gate #(
      .REGISTERS (31)
    ) u_gate (
      .clk         (clk),
      .enable      (final_enable[m]),
      .test_enable (scan_en),
      .gclk        (final_clk)
    );

    always_ff @(posedge final_clk) begin
      final_state[m] <= ring[1];
    end

    assign final_record[m] = final_state[m][29:0];
  end

  // New message and Q value of the next write, a cycle ahead of the add. The Q entry may be read
  // early because the next layer overwrites it only in the following cycle. The first write of
  // a row takes its record from the ring in the cycle in which the final record is captured.
  logic [30:0]       wb_record;
  logic [4:0]        wb_minimum;
  logic [4:0]        r_new_magnitude;
  logic              r_new_negative;
  logic signed [7:0] q_write;
  logic [Q_ENTRIES-1:0][7:0] q_row;

  assign q_row = q_store[a_row];
  assign wb_record = wb_first ? ring[1] : final_state[a_row];
  assign wb_minimum = (wb_record[13:10] == wb_slot) ? wb_record[9:5] : wb_record[4:0];

  always_ff @(posedge lane_clk) begin
    r_new_magnitude <= (wb_minimum == 5'd0) ? 5'd0 : wb_minimum - 5'd1;
    r_new_negative <= (|(wb_record[29:14] & wb_slot_onehot)) ^ wb_record[30];
    q_write <= q_row[wb_entry];
  end

  // Write-back, P = sat8(Q + R_new)
  logic signed [8:0]    wb_sum;
  logic [ROWS-1:0][7:0] p_chain;

  always_comb begin
    if (r_new_negative) begin
      wb_sum = 9'(q_write) - 9'(r_new_magnitude);
    end else begin
      wb_sum = 9'(q_write) + 9'(r_new_magnitude);
    end
  end

  always_ff @(posedge lane_clk) begin
    p_chain[ROWS - 1] <= saturate8(wb_sum);
  end

  for (genvar k = 0; k < ROWS - 1; k++) begin : g_chain
    always_ff @(posedge lane_clk) begin
      p_chain[k] <= p_chain[k + 1];
    end
  end

  assign post_out = p_chain;

endmodule
