// AHB-Lite register file on hclk with the configuration and status crossings.
// The slave has zero wait states and drives read data from a register loaded
// in the address phase. Configuration is copied to the core, and status back
// to the fabric, by two-phase request and acknowledge handshakes that repeat
// continuously, each with a holding register that its own reset never clears.
module ldpc_ahb_regs (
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
  input  logic        clk,
  input  logic        rst,
  output logic [7:0]  cfg_noise_scale,
  output logic        cfg_term_enable,
  output logic [7:0]  cfg_chain_length,
  input  logic        released,
  input  logic        parity_fail,
  input  logic        busy
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;

  localparam logic [7:0] NOISE_SCALE_RESET = 8'h20;
  localparam logic       TERM_ENABLE_RESET = 1'b1;
  localparam logic [7:0] CHAIN_LENGTH_RESET = 8'h20;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_NOISE_SCALE = 3'd1;
  localparam logic [2:0] INDEX_TERMINATION = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;
  localparam logic [2:0] INDEX_RELEASED = 3'd4;
  localparam logic [2:0] INDEX_PARITY_ERRORS = 3'd5;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd6;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd7;

  //--------------------------------------------------------------------------
  // Fabric side
  //--------------------------------------------------------------------------

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase
  logic access;
  logic mapped;
  logic read_access;

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign mapped = (ahb_haddr[11:5] == 7'd0);
  assign read_access = access && !ahb_hwrite && mapped;

  // Data phase of a write
  logic       write_pending;
  logic [2:0] write_index;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= 3'd0;
    end
    else begin
      write_pending <= access && ahb_hwrite && mapped;
      write_index <= ahb_haddr[4:2];
    end
  end

  logic write_noise_scale;
  logic write_termination;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_noise_scale = write_pending && (write_index == INDEX_NOISE_SCALE);
  assign write_termination = write_pending && (write_index == INDEX_TERMINATION);
  assign write_irq_status = write_pending && (write_index == INDEX_IRQ_STATUS);
  assign write_irq_enable = write_pending && (write_index == INDEX_IRQ_ENABLE);

  // Writable registers
  // Reads use the next values, so a read right behind a write to the same
  // register returns the written value.
  logic [7:0] noise_scale;
  logic       term_enable;
  logic [7:0] chain_length;
  logic       irq_status;
  logic       irq_enable;
  logic [7:0] noise_scale_next;
  logic       term_enable_next;
  logic [7:0] chain_length_next;
  logic       irq_status_next;
  logic       irq_enable_next;
  logic       parity_event_seen;

  assign noise_scale_next = write_noise_scale ? ahb_hwdata[7:0] : noise_scale;
  assign term_enable_next = write_termination ? ahb_hwdata[0] : term_enable;
  assign chain_length_next = write_termination ? ahb_hwdata[15:8] : chain_length;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[0] : irq_enable;

  // A new failure wins over a clear in the same cycle
  assign irq_status_next = parity_event_seen || (irq_status && !(write_irq_status && ahb_hwdata[0]));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      noise_scale <= NOISE_SCALE_RESET;
      term_enable <= TERM_ENABLE_RESET;
      chain_length <= CHAIN_LENGTH_RESET;
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
    end
    else begin
      noise_scale <= noise_scale_next;
      term_enable <= term_enable_next;
      chain_length <= chain_length_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  assign irq = irq_status && irq_enable;

  // Configuration request
  // The holding register loads only with no transfer outstanding and never
  // during hresetn. A fabric reset pulls back an open request, and the core
  // may still capture for that request, so the holding register must stay
  // put until the core has settled. The minimum hresetn length covers that.
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_synchronized;
  logic        config_idle;
  logic [7:0]  config_holding_noise_scale;
  logic        config_holding_term_enable;
  logic [7:0]  config_holding_chain_length;

  ldpc_sync u_config_acknowledge_sync (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_synchronized)
  );

  assign config_idle = (config_request == config_acknowledge_synchronized);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request <= 1'b0;
    end
    else if (config_idle) begin
      config_request <= !config_request;
    end
  end

  // No reset: the core captures the holding register only after a load
  always_ff @(posedge hclk) begin
    if (hresetn && config_idle) begin
      config_holding_noise_scale <= noise_scale;
      config_holding_term_enable <= term_enable;
      config_holding_chain_length <= chain_length;
    end
  end

  // Copy outstanding
  // waiting: a write not yet loaded; in flight: the open transfer carries one.
  // A fabric reset counts as a write, because its values must reach the core.
  logic config_write;
  logic copy_waiting;
  logic copy_in_flight;
  logic copy_waiting_next;
  logic copy_in_flight_next;

  assign config_write = write_noise_scale || write_termination;
  assign copy_waiting_next = config_write || (copy_waiting && !config_idle);
  assign copy_in_flight_next = config_idle ? copy_waiting : copy_in_flight;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      copy_waiting <= 1'b1;
      copy_in_flight <= 1'b0;
    end
    else begin
      copy_waiting <= copy_waiting_next;
      copy_in_flight <= copy_in_flight_next;
    end
  end

  // Status capture
  logic        status_request;
  logic        status_request_synchronized;
  logic        status_acknowledge;
  logic        status_capture;
  logic [31:0] status_holding_released;
  logic [31:0] status_holding_parity_errors;
  logic        status_holding_busy;
  logic        status_holding_parity_event;
  logic        core_in_reset;
  logic [31:0] released_copy;
  logic [31:0] parity_errors_copy;
  logic        busy_copy;

  ldpc_sync u_status_request_sync (
    .clk (hclk),
    .d   (status_request),
    .q   (status_request_synchronized)
  );

  ldpc_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst),
    .q   (core_in_reset)
  );

  assign status_capture = (status_request_synchronized != status_acknowledge);

  // The acknowledge follows the request through a fabric reset, so that
  // hresetn never reopens a transfer and a failure is not reported twice.
  // Captures during hresetn are dropped.
  always_ff @(posedge hclk) begin
    status_acknowledge <= status_request_synchronized;
  end

  // The copies are cleared while the core is in reset, so that counts from
  // before the reset never show once STATUS[0] has fallen. STATUS[0] rises
  // at the edge that clears them, so no read sees the flag with old counts.
  // A capture while the core is in reset acts on nothing: the reset pulls
  // back an open request, and the holding register, which stops loading
  // during rst, still holds the transfer that the fabric may already have
  // taken. Its counts, busy flag and parity-failure event are all dropped.
  logic core_reset_state;

  always_ff @(posedge hclk) begin
    core_reset_state <= core_in_reset;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      parity_event_seen <= 1'b0;
      released_copy <= 32'd0;
      parity_errors_copy <= 32'd0;
      busy_copy <= 1'b0;
    end
    else begin
      parity_event_seen <= status_capture && status_holding_parity_event && !core_in_reset;
      if (core_in_reset) begin
        released_copy <= 32'd0;
        parity_errors_copy <= 32'd0;
        busy_copy <= 1'b0;
      end
      else if (status_capture) begin
        released_copy <= status_holding_released;
        parity_errors_copy <= status_holding_parity_errors;
        busy_copy <= status_holding_busy;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (ahb_haddr[4:2])
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_NOISE_SCALE: begin
        read_value[7:0] = noise_scale_next;
      end
      INDEX_TERMINATION: begin
        read_value[0] = term_enable_next;
        read_value[15:8] = chain_length_next;
      end
      INDEX_STATUS: begin
        read_value[0] = core_reset_state;
        read_value[1] = busy_copy;
        read_value[2] = (copy_waiting_next || copy_in_flight_next) && !core_reset_state;
      end
      INDEX_RELEASED: begin
        read_value = released_copy;
      end
      INDEX_PARITY_ERRORS: begin
        read_value = parity_errors_copy;
      end
      INDEX_IRQ_STATUS: begin
        read_value[0] = irq_status_next;
      end
      INDEX_IRQ_ENABLE: begin
        read_value[0] = irq_enable_next;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end
    else begin
      ahb_hrdata <= read_access ? read_value : 32'd0;
    end
  end

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  // Configuration copy
  // The acknowledge resets to 0, and the fabric has raised its request long
  // before the core leaves reset, so the core takes the current
  // configuration in its first cycle out of reset.
  logic config_request_synchronized;

  ldpc_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_synchronized)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_noise_scale <= NOISE_SCALE_RESET;
      cfg_term_enable <= TERM_ENABLE_RESET;
      cfg_chain_length <= CHAIN_LENGTH_RESET;
      config_acknowledge <= 1'b0;
    end
    else if (config_request_synchronized != config_acknowledge) begin
      cfg_noise_scale <= config_holding_noise_scale;
      cfg_term_enable <= config_holding_term_enable;
      cfg_chain_length <= config_holding_chain_length;
      config_acknowledge <= config_request_synchronized;
    end
  end

  // Status counters
  // The pulses are registered first, so the counter carry chains start at a flop
  logic        released_pulse;
  logic        parity_fail_pulse;
  logic [31:0] released_count;
  logic [31:0] parity_errors_count;
  logic        parity_event;
  logic        status_acknowledge_synchronized;
  logic        status_idle;

  ldpc_sync u_status_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_synchronized)
  );

  assign status_idle = (status_request == status_acknowledge_synchronized);

  always_ff @(posedge clk) begin
    if (rst) begin
      released_pulse <= 1'b0;
      parity_fail_pulse <= 1'b0;
      released_count <= 32'd0;
      parity_errors_count <= 32'd0;
      parity_event <= 1'b0;
      status_request <= 1'b0;
    end
    else begin
      released_pulse <= released;
      parity_fail_pulse <= parity_fail;
      if (released_pulse) begin
        released_count <= released_count + 32'd1;
      end
      if (parity_fail_pulse) begin
        parity_errors_count <= parity_errors_count + 32'd1;
      end
      parity_event <= parity_fail_pulse || (parity_event && !status_idle);
      if (status_idle) begin
        status_request <= !status_request;
      end
    end
  end

  // Status holding register
  // No reset: the fabric captures it only after a load. Loads stop during
  // rst, which pulls back an open request, for the same reason as on the
  // fabric side.
  always_ff @(posedge clk) begin
    if (!rst && status_idle) begin
      status_holding_released <= released_count;
      status_holding_parity_errors <= parity_errors_count;
      status_holding_busy <= busy;
      status_holding_parity_event <= parity_event;
    end
  end

endmodule
