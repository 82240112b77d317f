// Demapper clock gate against its window, bound into ldpc_demapper
module demap_gate_monitor (
  input logic clk,
  input logic rst,
  input logic busy,
  input logic gate_enable
);

  // The enable is a register that reset holds high, so it may still be high
  // in the first cycle after reset
  logic after_reset = 1'b1;
  longint idle_open_cycles = 0;
  longint window_open_cycles = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    after_reset <= rst;
    if (!rst && !after_reset) begin
      cycles <= cycles + 1;
      if (gate_enable && busy) begin
        window_open_cycles <= window_open_cycles + 1;
      end
      if (gate_enable && !busy) begin
        if (idle_open_cycles == 0) begin
          $display("GATE FAIL at %0t: demapper clock gate open while the demapper is idle", $time);
        end
        idle_open_cycles <= idle_open_cycles + 1;
      end
    end
  end

  final begin
    $display("GATE demapper: open in %0d of %0d cycles out of reset, %0d of them while idle", window_open_cycles + idle_open_cycles,
             cycles, idle_open_cycles);
  end

endmodule

bind ldpc_demapper demap_gate_monitor u_gate_monitor (
  .clk         (clk),
  .rst         (rst),
  .busy        (busy),
  .gate_enable (gate_enable)
);
