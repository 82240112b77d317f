// Max-log Gray 256-QAM demapper datapath
//
// A symbol enters the input register with the stored posteriors and LLRs of its
// eight bits, and its new LLRs and posteriors leave the output register eight
// cycles later. I and Q each take one multiplier for v = y * n, the odd multiples
// of v by adders, 16 level metrics with their a priori sums and a max tree that
// shares its pairs and quads between the four label bits. Every register loads on
// each edge of the gated clock and is only read while it holds a symbol, so none
// of them is reset.
module ldpc_demap_datapath (
  input  logic        clk,
  input  logic [7:0]  noise_scale,
  input  logic        prior_zero,
  input  logic [19:0] symbol,
  input  logic [63:0] posterior,
  input  logic [47:0] llr,
  input  logic        force_zero,
  output logic [47:0] llr_out,
  output logic [63:0] posterior_out
);

  function automatic logic signed [5:0] saturate6(input logic signed [14:0] value);
    if (value > 15'sd31) begin
      return 6'sd31;
    end
    if (value < -15'sd31) begin
      return -6'sd31;
    end
    return value[5:0];
  endfunction

  function automatic logic signed [7:0] saturate8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'sd127;
    end
    if (value < -10'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  // Max tree wiring
  // Pairs 0-7 join levels 2j and 2j+1 and serve label bits 0 to 2. Pairs 8-11
  // and 12-15 are the zero and one pairs of label bit 3. Quads 0-3 are levels
  // 4j to 4j+3, quads 4-7 the zero and one quads of bit 2, quads 8-11 those of
  // bit 3. Final entry 2k is the zero side of bit k and 2k+1 its one side. The
  // tables list their entries from the highest down to entry 0.
  localparam logic [63:0] PAIR_LEFT = {4'd13, 4'd9, 4'd5, 4'd1, 4'd12, 4'd8, 4'd4, 4'd0, 4'd14, 4'd12, 4'd10, 4'd8, 4'd6, 4'd4, 4'd2, 4'd0};
  localparam logic [63:0] PAIR_RIGHT = {4'd14, 4'd10, 4'd6, 4'd2, 4'd15, 4'd11, 4'd7, 4'd3, 4'd15, 4'd13, 4'd11, 4'd9, 4'd7, 4'd5, 4'd3, 4'd1};
  localparam logic [47:0] QUAD_LEFT = {4'd14, 4'd12, 4'd10, 4'd8, 4'd5, 4'd1, 4'd4, 4'd0, 4'd6, 4'd4, 4'd2, 4'd0};
  localparam logic [47:0] QUAD_RIGHT = {4'd15, 4'd13, 4'd11, 4'd9, 4'd6, 4'd2, 4'd7, 4'd3, 4'd7, 4'd5, 4'd3, 4'd1};
  localparam logic [31:0] FINAL_LEFT = {4'd10, 4'd8, 4'd6, 4'd4, 4'd1, 4'd0, 4'd2, 4'd0};
  localparam logic [31:0] FINAL_RIGHT = {4'd11, 4'd9, 4'd7, 4'd5, 4'd2, 4'd3, 4'd3, 4'd1};

  // Input register
  logic signed [9:0] sample [2];
  logic [63:0]       stored_posterior;
  logic [47:0]       stored_llr;
  logic              force_0;

  always_ff @(posedge clk) begin
    sample[0] <= symbol[9:0];
    sample[1] <= symbol[19:10];
    stored_posterior <= posterior;
    stored_llr <= llr;
    force_0 <= force_zero;
  end

  // Stage 1: v = y * n and the base of each bit
  logic signed [17:0] product_1 [2];
  logic signed [8:0]  base [1:7][8];
  logic               force_flag [1:6];

  always_ff @(posedge clk) begin
    for (int dim = 0; dim < 2; dim++) begin
      product_1[dim] <= sample[dim] * $signed({1'b0, noise_scale});
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (prior_zero) begin
        base[1][bit_index] <= 9'sd0;
      end
      else begin
        base[1][bit_index] <= 9'($signed(stored_posterior[8 * bit_index +: 8])) - 9'($signed(stored_llr[6 * bit_index +: 6]));
      end
    end
    force_flag[1] <= force_0;
  end

  // Base and forcing delay lines
  always_ff @(posedge clk) begin
    for (int stage = 2; stage <= 7; stage++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        base[stage][bit_index] <= base[stage - 1][bit_index];
      end
    end
    for (int stage = 2; stage <= 6; stage++) begin
      force_flag[stage] <= force_flag[stage - 1];
    end
  end

  // Level energies k^2 * n for k = 1, 3, ..., 15
  // The noise scale is constant for a whole demap phase, so these load with it
  // and keep their value while the symbols pass.
  logic [15:0] energy [8];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      energy[index] <= 16'(noise_scale) * 16'((2 * index + 1) * (2 * index + 1));
    end
  end

  // Stage 2: odd multiples of v and the a priori sums
  logic signed [21:0] multiple [2][8];
  logic signed [7:0]  prior_sum [2][16];
  logic signed [5:0]  prior_2 [8];
  logic signed [6:0]  prior_pair [2][2][4];

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      prior_2[bit_index] = saturate6(15'(base[1][bit_index]));
    end
    // Sums of bits 0 and 1 and of bits 2 and 3 of a dimension, indexed by
    // {include first bit, include second bit}
    for (int dim = 0; dim < 2; dim++) begin
      for (int half = 0; half < 2; half++) begin
        prior_pair[dim][half][0] = 7'sd0;
        prior_pair[dim][half][1] = 7'(prior_2[4 * dim + 2 * half + 1]);
        prior_pair[dim][half][2] = 7'(prior_2[4 * dim + 2 * half]);
        prior_pair[dim][half][3] = 7'(prior_2[4 * dim + 2 * half]) + 7'(prior_2[4 * dim + 2 * half + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int dim = 0; dim < 2; dim++) begin
      multiple[dim][0] <= 22'(product_1[dim]);
      multiple[dim][1] <= (22'(product_1[dim]) <<< 1) + 22'(product_1[dim]);
      multiple[dim][2] <= (22'(product_1[dim]) <<< 2) + 22'(product_1[dim]);
      multiple[dim][3] <= (22'(product_1[dim]) <<< 3) - 22'(product_1[dim]);
      multiple[dim][4] <= (22'(product_1[dim]) <<< 3) + 22'(product_1[dim]);
      multiple[dim][5] <= (22'(product_1[dim]) <<< 3) + (22'(product_1[dim]) <<< 1) + 22'(product_1[dim]);
      multiple[dim][6] <= (22'(product_1[dim]) <<< 3) + (22'(product_1[dim]) <<< 2) + 22'(product_1[dim]);
      multiple[dim][7] <= (22'(product_1[dim]) <<< 4) - 22'(product_1[dim]);
    end
    // Level m has label g = m ^ (m >> 1), and bit k of the dimension reads label
    // bit 3 - k. A bit's a priori joins the sum when its label bit is zero.
    for (int dim = 0; dim < 2; dim++) begin
      for (int level = 0; level < 16; level++) begin
        prior_sum[dim][level] <= 8'(prior_pair[dim][0][3 - ((level ^ (level >> 1)) >> 2)]) + 8'(prior_pair[dim][1][3 - ((level ^ (level >> 1)) & 3)]);
      end
    end
  end

  // Stage 3: level metrics
  // M(m) = ((a * v - 16 * a^2 * n) >>> 10) + P(m) is taken as one sum with P
  // moved above the shift, which gives the same floor.
  logic signed [22:0] metric_sum [2][16];
  logic signed [12:0] metric [2][16];

  always_comb begin
    for (int dim = 0; dim < 2; dim++) begin
      for (int level = 0; level < 16; level++) begin
        if (level >= 8) begin
          metric_sum[dim][level] = 23'(multiple[dim][level - 8]) - 23'({energy[level - 8], 4'd0}) + 23'($signed({prior_sum[dim][level], 10'd0}));
        end
        else begin
          metric_sum[dim][level] = -23'(multiple[dim][7 - level]) - 23'({energy[7 - level], 4'd0}) + 23'($signed({prior_sum[dim][level], 10'd0}));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int dim = 0; dim < 2; dim++) begin
      for (int level = 0; level < 16; level++) begin
        metric[dim][level] <= metric_sum[dim][level][22:10];
      end
    end
  end

  // Stages 4 to 6: max trees
  logic signed [12:0] pair_max [2][16];
  logic signed [12:0] quad_max [2][12];
  logic signed [12:0] final_max [2][8];

  always_ff @(posedge clk) begin
    for (int dim = 0; dim < 2; dim++) begin
      for (int index = 0; index < 16; index++) begin
        if (metric[dim][PAIR_LEFT[4 * index +: 4]] > metric[dim][PAIR_RIGHT[4 * index +: 4]]) begin
          pair_max[dim][index] <= metric[dim][PAIR_LEFT[4 * index +: 4]];
        end
        else begin
          pair_max[dim][index] <= metric[dim][PAIR_RIGHT[4 * index +: 4]];
        end
      end
      for (int index = 0; index < 12; index++) begin
        if (pair_max[dim][QUAD_LEFT[4 * index +: 4]] > pair_max[dim][QUAD_RIGHT[4 * index +: 4]]) begin
          quad_max[dim][index] <= pair_max[dim][QUAD_LEFT[4 * index +: 4]];
        end
        else begin
          quad_max[dim][index] <= pair_max[dim][QUAD_RIGHT[4 * index +: 4]];
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (quad_max[dim][FINAL_LEFT[4 * index +: 4]] > quad_max[dim][FINAL_RIGHT[4 * index +: 4]]) begin
          final_max[dim][index] <= quad_max[dim][FINAL_LEFT[4 * index +: 4]];
        end
        else begin
          final_max[dim][index] <= quad_max[dim][FINAL_RIGHT[4 * index +: 4]];
        end
      end
    end
  end

  // Stage 7: extrinsic LLRs
  logic signed [14:0] difference [8];
  logic signed [5:0]  extrinsic [8];

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      difference[bit_index] = 15'(final_max[bit_index / 4][2 * (bit_index % 4)]) - 15'(final_max[bit_index / 4][2 * (bit_index % 4) + 1]) - 15'(saturate6(15'(base[6][bit_index])));
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (force_flag[6]) begin
        extrinsic[bit_index] <= 6'sd31;
      end
      else begin
        extrinsic[bit_index] <= saturate6(difference[bit_index]);
      end
    end
  end

  // Stage 8: output register
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      llr_out[6 * bit_index +: 6] <= extrinsic[bit_index];
      posterior_out[8 * bit_index +: 8] <= saturate8(10'(base[7][bit_index]) + 10'(extrinsic[bit_index]));
    end
  end

endmodule
