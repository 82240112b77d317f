// Pinnacle-LDPC decoder block.
// The top joins the units, the four memories and the register file, and
// combines the memory requests of the units by an OR. The units keep every
// request at zero while its valid is low, and the schedule gives each memory
// at most one owner a cycle, which the assertions below check.
module pinnacle_ldpc #(
  // The step schedule, the posterior port slot table and the generated tables are built for
  // 32 lanes, so only LANES = 32 elaborates.
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_first,
  input  logic [9:0]  sym_i,
  input  logic [9:0]  sym_q,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic        dec_last,
  output logic        dec_parity_ok,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  if (LANES != 32) begin : g_lanes_check
    $error("LANES must be 32: the step schedule, the posterior port slot table and the generated tables are built for 32 lanes");
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Core reset
  logic rst;

  ldpc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Registers
  logic [7:0] cfg_noise_scale;
  logic       cfg_term_enable;
  logic [7:0] cfg_chain_length;
  logic       released;
  logic       parity_fail;
  logic       scheduler_busy;
  logic       demapper_busy;
  logic       decoder_busy;
  logic       core_busy;

  ldpc_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .clk              (clk),
    .rst              (rst),
    .cfg_noise_scale  (cfg_noise_scale),
    .cfg_term_enable  (cfg_term_enable),
    .cfg_chain_length (cfg_chain_length),
    .released         (released),
    .parity_fail      (parity_fail),
    .busy             (core_busy)
  );

  // Input buffer
  logic        input_sym_ready;
  logic        smem_wr_valid;
  logic [7:0]  smem_wr_addr;
  logic [63:0] smem_wr_data;
  logic        smem_wr_grant;
  logic        pos_ready;
  logic [2:0]  pos_sym_slot;
  logic        pos_first;
  logic        pos_last;
  logic [7:0]  pos_noise_scale;
  logic        pos_take;
  logic        slot_free;
  logic [2:0]  slot_free_id;

  ldpc_input_buffer u_input_buffer (
    .clk              (clk),
    .rst              (rst),
    .sym_valid        (sym_valid),
    .sym_first        (sym_first),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_ready        (input_sym_ready),
    .cfg_noise_scale  (cfg_noise_scale),
    .cfg_term_enable  (cfg_term_enable),
    .cfg_chain_length (cfg_chain_length),
    .smem_wr_valid    (smem_wr_valid),
    .smem_wr_addr     (smem_wr_addr),
    .smem_wr_data     (smem_wr_data),
    .smem_wr_grant    (smem_wr_grant),
    .pos_ready        (pos_ready),
    .pos_sym_slot     (pos_sym_slot),
    .pos_first        (pos_first),
    .pos_last         (pos_last),
    .pos_noise_scale  (pos_noise_scale),
    .pos_take         (pos_take),
    .slot_free        (slot_free),
    .slot_free_id     (slot_free_id)
  );

  // A position counts as busy from the moment it is complete
  assign core_busy = scheduler_busy || demapper_busy || decoder_busy || pos_ready;

  // The ports drop from the synchronized reset itself, so that no transfer
  // completes in the cycle in which the units behind them are reset.
  assign sym_ready = input_sym_ready && !rst;

  // Scheduler
  logic       fifo_room;
  logic       demap_start;
  logic [2:0] demap_slot;
  logic [2:0] demap_sym_slot;
  logic [7:0] demap_noise_scale;
  logic       demap_last;
  logic       demap_new;
  logic       decode_start;
  logic [2:0] decode_slot;
  logic [2:0] decode_prev_slot;
  logic       decode_first;
  logic       decode_b1_hd;
  logic       decode_fresh;
  logic       release_start;
  logic [2:0] release_slot;
  logic       release_first;

  ldpc_scheduler u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .pos_ready         (pos_ready),
    .pos_sym_slot      (pos_sym_slot),
    .pos_first         (pos_first),
    .pos_last          (pos_last),
    .pos_noise_scale   (pos_noise_scale),
    .pos_take          (pos_take),
    .slot_free         (slot_free),
    .slot_free_id      (slot_free_id),
    .fifo_room         (fifo_room),
    .demap_start       (demap_start),
    .demap_slot        (demap_slot),
    .demap_sym_slot    (demap_sym_slot),
    .demap_noise_scale (demap_noise_scale),
    .demap_last        (demap_last),
    .demap_new         (demap_new),
    .decode_start      (decode_start),
    .decode_slot       (decode_slot),
    .decode_prev_slot  (decode_prev_slot),
    .decode_first      (decode_first),
    .decode_b1_hd      (decode_b1_hd),
    .decode_fresh      (decode_fresh),
    .release_start     (release_start),
    .release_slot      (release_slot),
    .release_first     (release_first),
    .busy              (scheduler_busy)
  );

  // Demapper
  logic         smem_rd_valid;
  logic [7:0]   smem_rd_addr;
  logic [63:0]  smem_rdata;
  logic         llr_req_valid;
  logic         llr_req_we;
  logic [7:0]   llr_req_addr;
  logic [127:0] llr_req_wdata;
  logic [127:0] llr_rdata;
  logic         demap_post_valid;
  logic         demap_post_we;
  logic [5:0]   demap_post_addr;
  logic [511:0] demap_post_wdata;
  logic [511:0] post_rdata;

  ldpc_demapper u_demapper (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .demap_start       (demap_start),
    .demap_slot        (demap_slot),
    .demap_sym_slot    (demap_sym_slot),
    .demap_noise_scale (demap_noise_scale),
    .demap_last        (demap_last),
    .demap_new         (demap_new),
    .smem_rd_valid     (smem_rd_valid),
    .smem_rd_addr      (smem_rd_addr),
    .smem_rdata        (smem_rdata),
    .llr_req_valid     (llr_req_valid),
    .llr_req_we        (llr_req_we),
    .llr_req_addr      (llr_req_addr),
    .llr_req_wdata     (llr_req_wdata),
    .llr_rdata         (llr_rdata),
    .post_req_valid    (demap_post_valid),
    .post_req_we       (demap_post_we),
    .post_req_addr     (demap_post_addr),
    .post_req_wdata    (demap_post_wdata),
    .post_rdata        (post_rdata),
    .busy              (demapper_busy)
  );

  // Decoder
  logic         decode_post_valid;
  logic         decode_post_we;
  logic [5:0]   decode_post_addr;
  logic [511:0] decode_post_wdata;
  logic         rec_req_valid;
  logic         rec_req_we;
  logic [7:0]   rec_req_addr;
  logic [127:0] rec_req_wdata;
  logic [127:0] rec_rdata;
  logic [3:0]   hd_col;
  logic [63:0]  hd_block;

  ldpc_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .decode_start     (decode_start),
    .decode_slot      (decode_slot),
    .decode_prev_slot (decode_prev_slot),
    .decode_first     (decode_first),
    .decode_b1_hd     (decode_b1_hd),
    .decode_fresh     (decode_fresh),
    .post_req_valid   (decode_post_valid),
    .post_req_we      (decode_post_we),
    .post_req_addr    (decode_post_addr),
    .post_req_wdata   (decode_post_wdata),
    .post_rdata       (post_rdata),
    .rec_req_valid    (rec_req_valid),
    .rec_req_we       (rec_req_we),
    .rec_req_addr     (rec_req_addr),
    .rec_req_wdata    (rec_req_wdata),
    .rec_rdata        (rec_rdata),
    .hd_col           (hd_col),
    .hd_block         (hd_block),
    .busy             (decoder_busy)
  );

  // Output stage
  logic        output_post_valid;
  logic [5:0]  output_post_addr;
  logic        output_dec_valid;

  ldpc_output_stage u_output_stage (
    .clk            (clk),
    .rst            (rst),
    .release_start  (release_start),
    .release_slot   (release_slot),
    .release_first  (release_first),
    .post_req_valid (output_post_valid),
    .post_req_addr  (output_post_addr),
    .post_rdata     (post_rdata),
    .hd_col         (hd_col),
    .hd_block       (hd_block),
    .dec_valid      (output_dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_parity_ok  (dec_parity_ok),
    .dec_ready      (dec_ready),
    .fifo_room      (fifo_room),
    .released       (released),
    .parity_fail    (parity_fail)
  );

  assign dec_valid = output_dec_valid && !rst;

  // Symbol memory
  // The demapper's reads have priority. A write waits for a cycle without one.
  logic        smem_write;
  logic        smem_req_valid;
  logic [7:0]  smem_req_addr;
  logic [63:0] smem_req_wdata;

  assign smem_wr_grant = !smem_rd_valid;
  assign smem_write = smem_wr_valid && smem_wr_grant;
  assign smem_req_valid = smem_rd_valid || smem_write;
  assign smem_req_addr = smem_rd_addr | (smem_write ? smem_wr_addr : 8'd0);
  assign smem_req_wdata = smem_write ? smem_wr_data : 64'd0;

  ldpc_sram_256x64 u_symbol_mem (
    .clk       (clk),
    .req_valid (smem_req_valid),
    .req_we    (smem_write),
    .req_addr  (smem_req_addr),
    .req_wdata (smem_req_wdata),
    .rdata     (smem_rdata)
  );

  // Posterior memory
  logic         post_req_valid;
  logic         post_req_we;
  logic [5:0]   post_req_addr;
  logic [511:0] post_req_wdata;

  assign post_req_valid = demap_post_valid || decode_post_valid || output_post_valid;
  assign post_req_we = demap_post_we || decode_post_we;
  assign post_req_addr = demap_post_addr | decode_post_addr | output_post_addr;
  assign post_req_wdata = demap_post_wdata | decode_post_wdata;

  ldpc_sram_64x512 u_post_mem (
    .clk       (clk),
    .req_valid (post_req_valid),
    .req_we    (post_req_we),
    .req_addr  (post_req_addr),
    .req_wdata (post_req_wdata),
    .rdata     (post_rdata)
  );

  // Record memory
  ldpc_sram_256x128 u_record_mem (
    .clk       (clk),
    .req_valid (rec_req_valid),
    .req_we    (rec_req_we),
    .req_addr  (rec_req_addr),
    .req_wdata (rec_req_wdata),
    .rdata     (rec_rdata)
  );

  // LLR memory
  ldpc_sram_256x128 u_llr_mem (
    .clk       (clk),
    .req_valid (llr_req_valid),
    .req_we    (llr_req_we),
    .req_addr  (llr_req_addr),
    .req_wdata (llr_req_wdata),
    .rdata     (llr_rdata)
  );

`ifndef SYNTHESIS
  // Request checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0({demap_post_valid, decode_post_valid, output_post_valid}))
        else $error("posterior memory: two requests in one cycle");
      assert (!(smem_rd_valid && smem_write))
        else $error("symbol memory: read and write in one cycle");
      assert (smem_rd_valid || (smem_rd_addr == 8'd0))
        else $error("symbol memory: demapper request not zero while idle");
      assert (smem_wr_valid || ((smem_wr_addr == 8'd0) && (smem_wr_data == 64'd0)))
        else $error("symbol memory: input buffer request not zero while idle");
      assert (demap_post_valid || (!demap_post_we && (demap_post_addr == 6'd0) && (demap_post_wdata == 512'd0)))
        else $error("posterior memory: demapper request not zero while idle");
      assert (decode_post_valid || (!decode_post_we && (decode_post_addr == 6'd0) && (decode_post_wdata == 512'd0)))
        else $error("posterior memory: decoder request not zero while idle");
      assert (output_post_valid || (output_post_addr == 6'd0))
        else $error("posterior memory: output stage request not zero while idle");
      assert (rec_req_valid || (!rec_req_we && (rec_req_addr == 8'd0) && (rec_req_wdata == 128'd0)))
        else $error("record memory: request not zero while idle");
      assert (llr_req_valid || (!llr_req_we && (llr_req_addr == 8'd0) && (llr_req_wdata == 128'd0)))
        else $error("LLR memory: request not zero while idle");
    end
  end

  // Posterior scoreboard
  // A word is pending from a decoder or demapper read until the write that
  // returns it. A read of a pending word by any unit would see a stale value.
  logic [63:0] post_pending;
  logic        post_tracked_read;

  assign post_tracked_read = (demap_post_valid && !demap_post_we) || (decode_post_valid && !decode_post_we);

  always_ff @(posedge clk) begin
    if (rst) begin
      post_pending <= 64'd0;
    end
    else begin
      if (post_req_valid && !post_req_we) begin
        assert (!post_pending[post_req_addr])
          else $error("posterior word %0d read while a write to it is pending", post_req_addr);
      end
      if (post_tracked_read) begin
        post_pending[post_req_addr] <= 1'b1;
      end
      if (post_req_valid && post_req_we) begin
        post_pending[post_req_addr] <= 1'b0;
      end
    end
  end
`endif

endmodule
