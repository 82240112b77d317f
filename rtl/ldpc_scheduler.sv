// Window scheduler. The five window slots form a ring whose head is the oldest
// position, and a step of 1,920 cycles visits them oldest first in two passes of
// a 192-cycle phase each. A step starts at the end of the previous one, or later
// once the output FIFO has room and the entering position is ready or the window
// is flushing, and we issue the demap, decode and release commands from the step
// counter. While we wait, the counter stays at the last cycle of the step.
module ldpc_scheduler (
  input  logic       clk,
  input  logic       rst,
  input  logic       pos_ready,
  input  logic [2:0] pos_sym_slot,
  input  logic       pos_first,
  input  logic       pos_last,
  input  logic [7:0] pos_noise_scale,
  output logic       pos_take,
  output logic       slot_free,
  output logic [2:0] slot_free_id,
  input  logic       fifo_room,
  output logic       demap_start,
  output logic [2:0] demap_slot,
  output logic [2:0] demap_sym_slot,
  output logic [7:0] demap_noise_scale,
  output logic       demap_last,
  output logic       demap_new,
  output logic       decode_start,
  output logic [2:0] decode_slot,
  output logic [2:0] decode_prev_slot,
  output logic       decode_first,
  output logic       decode_b1_hd,
  output logic       decode_fresh,
  output logic       release_start,
  output logic [2:0] release_slot,
  output logic       release_first,
  output logic       busy
);

  localparam logic [7:0] PHASE_LAST = 8'd191;
  localparam logic [7:0] DECODE_COMMAND = 8'd63;
  localparam logic [2:0] VISIT_LAST = 3'd4;

  function automatic logic [2:0] ring_next(input logic [2:0] slot);
    ring_next = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] ring_previous(input logic [2:0] slot);
    ring_previous = (slot == 3'd0) ? 3'd4 : slot - 3'd1;
  endfunction

  // window slots
  logic [4:0]      slot_valid;
  logic [4:0][2:0] slot_sym;
  logic [4:0][7:0] slot_noise;
  logic [4:0]      slot_first;
  logic [4:0]      slot_last;
  logic [4:0]      slot_new;
  logic [2:0]      head;
  logic            draining;

  // step counter
  logic [7:0] phase;
  logic [2:0] visit;
  logic       pass;
  logic [2:0] visit_slot;
  logic       phase_end;
  logic       step_end;
  logic       decode_cycle;

  logic       start;
  logic       wait_odd;
  logic       any_valid;
  logic [2:0] oldest_next;
  logic       step_end_coming;
  logic [2:0] demap_target;

  // command arguments, registered one cycle ahead of their use; the window
  // only changes at a step start, and no command is due in the cycle after it
  logic       oldest_valid;
  logic       oldest_first;
  logic [2:0] oldest_sym;
  logic       demap_valid;
  logic       decode_valid;
  logic       window_occupied;

  assign oldest_next = ring_next(head);
  assign step_end_coming = (phase == PHASE_LAST - 8'd1) & (visit == VISIT_LAST) & pass;
  assign demap_target = (step_end | step_end_coming) ? oldest_next : ring_next(visit_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
      oldest_first <= 1'b0;
      oldest_sym <= 3'd0;
      window_occupied <= 1'b0;
      demap_valid <= 1'b0;
      demap_slot <= 3'd0;
      demap_sym_slot <= 3'd0;
      demap_noise_scale <= 8'd0;
      demap_last <= 1'b0;
      demap_new <= 1'b0;
      decode_valid <= 1'b0;
      decode_slot <= 3'd0;
      decode_prev_slot <= 3'd0;
      decode_first <= 1'b0;
      decode_b1_hd <= 1'b0;
      decode_fresh <= 1'b0;
    end else begin
      oldest_valid <= slot_valid[head];
      oldest_first <= slot_first[head];
      oldest_sym <= slot_sym[head];
      window_occupied <= |slot_valid;

      // the slot after the last visit of pass 0 is the oldest, which is never
      // new, so ~pass is enough for demap_new
      demap_valid <= slot_valid[demap_target];
      demap_slot <= demap_target;
      demap_sym_slot <= slot_sym[demap_target];
      demap_noise_scale <= slot_noise[demap_target];
      demap_last <= slot_last[demap_target];
      demap_new <= slot_new[demap_target] & ~pass;

      decode_valid <= slot_valid[visit_slot];
      decode_slot <= visit_slot;
      decode_prev_slot <= ring_previous(visit_slot);
      decode_first <= slot_first[visit_slot];
      decode_b1_hd <= (visit == 3'd0) & ~slot_first[visit_slot];
      decode_fresh <= slot_new[visit_slot] & ~pass;
    end
  end

  // step start and release of the oldest slot
  assign any_valid = |slot_valid;
  // A late start keeps an even distance from the step end, so the last decode
  // writes, which drain on odd phase cycles, stay clear of the new step's reads.
  assign start = step_end & ~wait_odd & fifo_room & (pos_ready | draining) & (pos_ready | window_occupied);
  assign pos_take = start & pos_ready;
  assign busy = any_valid | pos_ready;

  assign release_start = start & oldest_valid;
  assign release_slot = head;
  assign release_first = oldest_first;
  assign slot_free = release_start;
  assign slot_free_id = oldest_sym;

  // commands
  assign demap_start = (step_end ? start : phase_end) & demap_valid;
  assign decode_start = decode_cycle & decode_valid;

  // step counter and phase flags
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_LAST;
      visit <= VISIT_LAST;
      pass <= 1'b1;
      visit_slot <= 3'd4;
      phase_end <= 1'b1;
      step_end <= 1'b1;
      decode_cycle <= 1'b0;
    end else if (step_end) begin
      if (start) begin
        phase <= 8'd0;
        visit <= 3'd0;
        pass <= 1'b0;
        visit_slot <= oldest_next;
        phase_end <= 1'b0;
        step_end <= 1'b0;
      end
      decode_cycle <= 1'b0;
    end else begin
      if (phase_end) begin
        phase <= 8'd0;
        visit_slot <= ring_next(visit_slot);
        if (visit == VISIT_LAST) begin
          visit <= 3'd0;
          pass <= 1'b1;
        end else begin
          visit <= visit + 3'd1;
        end
      end else begin
        phase <= phase + 8'd1;
      end
      phase_end <= (phase == PHASE_LAST - 8'd1);
      step_end <= step_end_coming;
      decode_cycle <= (phase == DECODE_COMMAND - 8'd1);
    end
  end

  // parity of the cycles waited after a step end
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_odd <= 1'b0;
    end else if (step_end & ~start) begin
      wait_odd <= ~wait_odd;
    end else begin
      wait_odd <= 1'b0;
    end
  end

  // window update at the step start
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_sym <= '0;
      slot_noise <= '0;
      slot_first <= '0;
      slot_last <= '0;
      slot_new <= '0;
      head <= 3'd0;
      draining <= 1'b0;
    end else if (start) begin
      for (int s = 0; s < 5; s++) begin
        if (head == 3'(s)) begin
          slot_valid[s] <= pos_ready;
          slot_sym[s] <= pos_sym_slot;
          slot_noise[s] <= pos_noise_scale;
          slot_first[s] <= pos_first;
          slot_last[s] <= pos_last;
          slot_new[s] <= 1'b1;
        end else begin
          slot_new[s] <= 1'b0;
        end
      end
      head <= oldest_next;
      if (pos_ready) begin
        draining <= pos_last;
      end
    end
  end

endmodule
