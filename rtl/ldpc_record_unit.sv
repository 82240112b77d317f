// Check record prefetch, unpacking and packing. Each record word of the next layer is written
// in place into its own word of the prefetch buffer as it arrives, already in the form the lanes
// use for R_old (min1 and min2 reduced by the offset, parity folded into the signs). Final
// records are packed four to a word for the record memory write request.
module ldpc_record_unit (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              prefetch_valid,
  input  logic [3:0]        prefetch_word,
  input  logic              prefetch_zero,
  input  logic [127:0]      rec_rdata,
  output logic [63:0][29:0] old_record,
  input  logic [63:0][29:0] final_record,
  input  logic              write_valid,
  input  logic [3:0]        write_word,
  output logic [127:0]      write_data
);

  // Unpacking
  logic [3:0][29:0] incoming;

  for (genvar i = 0; i < 4; i++) begin : g_unpack
    logic [29:0] record;
    logic        parity;

    assign record = rec_rdata[30 * i +: 30];
    assign parity = ^record[29:14];

    always_comb begin
      incoming[i][4:0] = (record[4:0] == 5'd0) ? 5'd0 : record[4:0] - 5'd1;
      incoming[i][9:5] = (record[9:5] == 5'd0) ? 5'd0 : record[9:5] - 5'd1;
      incoming[i][13:10] = record[13:10];
      incoming[i][29:14] = record[29:14] ^ {16{parity}};
      if (prefetch_zero) begin
        incoming[i] = '0;
      end
    end
  end

  // Word select, high in the cycle in which the word's data are in the wrapper's register
  logic [15:0] word_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_select <= '0;
    end else if (prefetch_valid) begin
      word_select <= 16'(1) << prefetch_word;
    end else begin
      word_select <= '0;
    end
  end

  // Prefetch buffer, one gate a record. No reset is needed, because a job writes all 16 words
  // before the lanes load them.
  logic [15:0][3:0][29:0] buffer;

  for (genvar w = 0; w < 16; w++) begin : g_word
    for (genvar i = 0; i < 4; i++) begin : g_record
      logic record_clk;

      ldpc_clock_gate #(
        .REGISTERS (30)
      ) u_gate (
        .clk         (clk),
        .enable      (word_select[w]),
        .test_enable (scan_en),
        .gclk        (record_clk)
      );

      always_ff @(posedge record_clk) begin
        buffer[w][i] <= incoming[i];
      end
    end
  end

  assign old_record = buffer;

  // Packing
  logic [15:0][119:0] final_word;

  assign final_word = final_record;

  always_comb begin
    write_data = '0;
    if (write_valid) begin
      write_data[119:0] = final_word[write_word];
    end
  end

endmodule
