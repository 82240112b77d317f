First synthesis at 32 and 16 lanes
==================================

The whole design was synthesized by the flow's synthesis step (ORFS, Yosys with
read_slang, SS libraries, LVT, RVT and SLVT, hierarchy kept) at both lane
counts, and cells were counted by unit with ``flow/hierarchy.tcl``. The 32-lane
run is ``make -f flow/Makefile synth``; the 16-lane run is the same step with
``VERILOG_TOP_PARAMS="LANES 16"`` and its own work folder. Both ran on commit
aad3c59 plus the decoder fix of the next commit, which changes no cell count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 32 lanes
     - Cells at 16 lanes
   * - ldpc_check_lane (all lanes)
     - 89,328
     - 84,593
   * - ldpc_demapper (with its datapath)
     - 25,677
     - 25,857
   * - ldpc_shifter (both)
     - 14,221
     - 14,028
   * - ldpc_record_unit
     - 12,361
     - 12,361
   * - ldpc_output_stage
     - 12,238
     - 12,378
   * - ldpc_sram_* wrappers (five macros and their registers)
     - 5,267
     - 5,267
   * - ldpc_decoder (sequencing)
     - 2,765
     - 2,756
   * - ldpc_input_buffer
     - 1,401
     - 1,401
   * - ldpc_ahb_regs
     - 1,358
     - 1,364
   * - ldpc_scheduler
     - 671
     - 760
   * - top, clock gates, synchronizers
     - 725
     - 693
   * - total
     - 166,012
     - 161,458

The two totals lie 2.8% apart, well within 10%, so LANES stays 32, as the
design review's sizing rule (DR-3) asks. Sixteen lanes would give up a third of
the throughput for 4,554 cells.

The count is far above the plan's 55,000. The netlist holds 27,049 flops, and
ASAP7 has neither an enable flop nor a flop with a Q output that has a scan
twin, so every held register costs a flop, an inverter and a hold gate. The
lanes' Q store (8,192 bits) and the four record sets (7,680 bits) alone come to
about 16,000 flops, the demapper's pipeline and word buffers to about 4,000. The
netlist also holds about 14,300 buffers from synthesis, which the size check
leaves out. signoff's size check on the flow's later synthesis of the same RTL
(commit 50a0714, 167,210 cells) counts 152,940 logic cells, against a ceiling
of 150,000 (1.5 times the planned 100,000 setting). That miss stands in the
pending list. The largest lever is a clock gate for each lane row's Q entry in
place of its hold gates (about 256 hold gates a lane); it changes the gating
plan, so it is left to the next change of the architecture, with its review.

Not run: timing of the 16-lane netlist, and any simulation at 16 lanes through
the top-level bench (the decoder's own unit bench passed at 16 lanes).

Found later, in a top-level simulation at 16 lanes that this record did not
run: the 16-lane elaboration kept the 32-lane step schedule, posterior port
slot table and generated tables, and stopped on the top's assertion "posterior
memory: two requests in one cycle" in the window's first steps. The 16-lane
count is therefore a size estimate and not a working decoder. The top, the
decoder and the check lane now refuse any LANES but 32 at elaboration
(``make lanes``).
