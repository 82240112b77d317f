// Check record prefetch, unpacking and packing. Record words of the next layer are shifted into
// the prefetch buffer as they arrive, already in the form the lanes use for R_old (min1 and
// min2 reduced by the offset, parity folded into the signs). Final records are packed four to a
// word for the record memory write request.
module ldpc_record_unit (
  input  logic              clk,
  input  logic              prefetch_shift,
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

  // Prefetch buffer. Words enter at position 15 and move down one place a shift, so after 16
  // shifts word w sits at position w. No reset is needed, because a job shifts in all 16 words
  // before the lanes load them.
  logic [15:0][3:0][29:0] buffer;

  always_ff @(posedge clk) begin
    if (prefetch_shift) begin
      buffer[15] <= incoming;
    end
  end

  for (genvar w = 0; w < 15; w++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (prefetch_shift) begin
        buffer[w] <= buffer[w + 1];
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
