===============
Design review
===============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it. A second review of the revised plan
added four cases. The change to entry clock gates and a clock tree of our own
(specification sections Q store, Record memory timing, Clock gating, Clock tree
and Hold across clock branches) was reviewed the same way. Its findings are
CG-1 to CG-4, and CG-5 to CG-10 are the cases it worked through that hold,
kept with their figures. Each finding below gives the case that fails, how the design
now handles it (the specification and the interface document hold the details)
and what checks it. Cycle numbers are those of the specification, at d = 9.

Bench runs are named by their plusarg (+test=NAME). The bit-exact runs are
those that compare every decoded word with the reference model. A cover marked
"not built yet" has no check behind it so far.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix as built
     - Cover
   * - DR-1
     - Lane and shifter gates were closed for the whole demap phase, but layer 2
       still writes up to t = 37 of the next demap phase and the demapper's last
       write lands at decode cycle 13. Gates also stayed closed in reset, so the
       flops behind them never saw it.
     - serious
     - Every gate opens from its own pipeline's valid bits, from the first issue
       to the last memory write, and the synchronized reset forces all gates on
       (Clock gating).
     - Gate assertions in the decoder and demapper in every bench run;
       +test=clean and +test=noisy with gating active; the demapper's gate
       against its idle cycles (``scripts/gate_window.sh``); the four-state
       reset simulation.
   * - DR-2
     - Layer 0 writes the blocks it shares with layer 2 at layer cycles 55 to
       69, and layer 2 starts reading at 64. In the wrong read order, layer 2
       reads a block before layer 0 has written it and later writes the stale
       value back over layer 0's update.
     - serious
     - After the blocks shared with layer L+1, layer L writes those shared only
       with L+2 in the order L+2 reads them first, so each read follows its
       write by 9 cycles. No read may precede a pending write of any earlier
       layer (Layer hazard).
     - Order-table check in model/gen_tables.py for every row block; posterior
       scoreboard in the top in every bench run.
   * - DR-3
     - A layer's Q values (8,192 bits) and four record sets in flight for 64
       rows come to about 16,000 flops whatever LANES is. The block lands near
       55,000 cells at synthesis and 65,000 placed, not 40,000 and 50,000.
     - serious
     - Estimates corrected. The outline is sized from the first synthesis, which
       runs at LANES 32 and 16. The setting nearest 50,000 cells is taken unless
       the two counts lie within 10% of each other, in which case LANES stays 32
       and the planned size is corrected.
     - First synthesis at LANES 32 and 16, counts by unit in the run record
       of the first synthesis: 166,012 and 161,458 cells, 2.8% apart, so LANES
       stays 32. The real count is about three times the estimate, because
       every held bit costs a flop, an inverter and a hold gate on ASAP7. The
       16-lane run elaborated the 32-lane schedule and tables, so its count is
       a size estimate; only LANES = 32 elaborates now.
   * - DR-4
     - The schedule gives exactly 300.0 Mb/s, so a single lost cycle per step
       misses the goal (299.84 Mb/s). The known-zero last position of a chain
       cuts the net rate to 290.6 Mb/s, and a measurement over the window fill
       reads low.
     - serious
     - The step has no idle cycle. Throughput is counted as 576 bits per
       released position from the first release to the last, and the net rate
       after termination is stated separately (Flow control and throughput).
     - +test=workload, its throughput figure against the 300 Mb/s goal.
   * - DR-5
     - The window holds positions of two chains for four steps. A noise-scale
       write copied at chain k+1's start would reach positions 28 to 31 of chain
       k for part of their passes, and a new chain length would drop the last
       flag of position 31.
     - serious
     - Each window slot keeps the configuration its position entered with. The
       input buffer takes a chain's configuration at its sym_first, so a write
       takes effect from the next chain.
     - +test=boundary, with NOISE_SCALE and TERMINATION written in mid-chain and
       every word compared with the model across the boundary.
   * - DR-6
     - sym_ready came from a flop reset synchronously, so with a transfer
       offered as rst_n falls just before an edge, the equalizer counts a symbol
       that the buffer drops.
     - serious
     - Revised by SR-1. sym_ready and dec_valid are forced low from the
       synchronized reset. A transfer completed before that is taken by the
       running logic and cleared with the rest of the core's state, and after
       reset symbols are discarded until a sym_first (Core reset).
     - +test=core_reset, rst_n asserted in mid-traffic at several clk phases.
   * - DR-7
     - Behind a two-flop release synchronizer, the AHB slave was still in reset
       for the first address phase after hresetn rose. A write there completed
       with OKAY and had no effect.
     - serious
     - The slave resets synchronously on hresetn directly, timed as an hclk
       input with the 1.25 ns budget. hresetn reaches the core only through a
       synchronizer (Fabric reset).
     - +test=fabric_reset, a register written and read back in the first cycle
       after hresetn rises.
   * - DR-8
     - A tree of this size takes about 300 ps at SS without gates. Two levels of
       RVT gates add 54 to 73 ps each and reach 410 to 445 ps, over the 350 ps
       cap.
     - serious
     - One level of gating with LVT or SLVT gates driven from the upper tree,
       and an insertion budget per level: trunk 90, gate 50, tree 160, leaf
       50 ps (Clock tree).
     - Insertion and skew script after clock tree synthesis, at SS (not built
       yet).
   * - DR-9
     - The 16-cycle demap feedback relies on layer 0 reading 8 B1 words first.
       A compacted row block 0 without B1 slots would read column block 11 one
       cycle after its last symbol is read.
     - minor
     - Row block 0 of a chain keeps all 16 slots and its B1 slots are idle
       (Chains and termination).
     - +test=boundary with the demap feedback bound in the demapper and the
       posterior scoreboard.
   * - DR-10
     - The entering position is demapped at step cycle 768. With the equalizer
       at or just below the line rate, part of it may not be in the symbol
       memory yet.
     - minor
     - A step starts only when all 32 words of the entering position are stored
       or the window is flushing (Step start).
     - +test=workload, symbols paced near the line rate with gaps.
   * - DR-11
     - The plan counted 16 drain writes in a demap phase, but layer 1's last
       writes come on top of layer 2's 16, so the odd slots are busier than
       planned and the demapper's first writes would collide with them.
     - minor
     - The slot table is built from d. At d = 9 there are 19 drain writes on odd
       cycles 1 to 37, the demapper's first three writes go on even cycles 22,
       30 and 38, and a demap phase uses 55 of 96 slots (Posterior port slot
       table).
     - +test=clean and +test=noisy; posterior scoreboard and the top's
       one-request-per-cycle assertion in every bench run.
   * - DR-12
     - The plan gave the cell ceiling as the lock's 100,000, but that is the
       planned-size setting and sign-off allows 1.5 times it at synthesis.
       Clock latency and skew goals in the lock would also measure the wrong
       figures.
     - minor
     - Wording corrected to a 150,000 ceiling. No clock goals in the lock,
       because sign-off reports a mean latency and a skew without the macros,
       while the target is the latest arrival and the spread over every sink.
     - Insertion and skew script (not built yet), as DR-8.
   * - SR-1
     - sym_ready and dec_valid gated by rst_n directly change whenever rst_n
       does, which can be inside the setup window of the equalizer's or
       deframer's flops.
     - serious
     - Both edges of rst_n pass a two-flop synchronizer and the ports are gated
       from the synchronized reset, so they change only on clk edges and need
       no timing exception. The 32-cycle minimum reset covers the
       synchronizer (Core reset).
     - +test=core_reset at several clk phases.
   * - SR-2
     - Chain boundaries come from sym_first and from the chain-length register,
       and the two can disagree (a sym_first in mid-chain or mid-position, or
       symbols after a chain's last position).
     - serious
     - sym_first always starts position 0 and discards a partial position. A
       sym_first at a position boundary ends the running chain. After reset and
       after the last position of a terminated chain, symbols are discarded
       until a sym_first (Chain boundaries).
     - +test=boundary with model vectors.
   * - SR-3
     - A fabric reset during a configuration copy clears the register file while
       the core is capturing the word, so the core could load half old and half
       reset values.
     - serious
     - The fabric loads a holding register that hresetn does not clear, and
       only when no transfer is outstanding. Status uses a core holding register
       that rst_n does not clear (Configuration and status crossings).
     - +test=fabric_reset with the reset swept over a transfer; +test=both_resets.
   * - SR-4
     - The Q store held one layer's values by edge slot, but layer L+1 stores
       its Q values while layer L is still reading its own for the writes, so a
       slot would be overwritten before use.
     - serious
     - Q entries are physical places separate from the edge slots, with a
       generated entry table. At d = 9 the entry freed by write k of layer L is
       the one that slot k of layer L+1 takes in the same cycle, so 16 entries
       per row suffice (Q store).
     - Q-entry lifetime check in model/gen_tables.py; the bit-exact runs.
   * - CG-1
     - A bare register-to-register path was taken to hold against 32 ps of late
       capture clock at FF, from a D hold time of -5 ps. The SEQ Liberty at FF
       gives the SDFHx1 +3 to +7 ps of hold on a falling D (+7 to +8 ps on SI)
       and a CLK to QN of 27 to 28 ps (SLVT), 32 to 34 ps (LVT) or 40 to 44 ps
       (RVT) at 1.2 fF, so such a path tolerates 17 to 23 ps (LVT launch) or
       12 to 16 ps (SLVT). With the plan's 25 ps of spread inside a tile at FF
       and about 5 ps of OCV, ring[1] into the final records (1,984 D pins),
       prefetch words into the old records (1,920) and scan links to the next
       gate (about 1,700) miss by 7 to 13 ps.
     - serious
     - Figures corrected. Each lane's gates (its logic-gate copies and 36
       entry gates) hang on two BUFx24 of the lane's own, fed from one tap
       net, because 40 CLK pins of 2.2 fF on one BUFx24 gave 70 to 85 ps of
       slew. The bare paths inside a lane then see the gate-level spread and
       the difference between two matched buffers. The prefetch-to-old-record
       paths and the scan links are left to hold repair, budgeted at about
       3,600 buffers (Hold across clock branches, Clock tree).
     - Hold at FF before repair in the run record *Clock tree with entry
       gates*; signoff's slack check after layout (not run yet).
   * - CG-2
     - The gate level was budgeted at 35 to 50 ps, but ldpc_clock_gate fixed
       every gate at ICGx2 (LVT): about 33 ps for an 8-register Q entry and 67
       to 78 ps for 28 to 32 registers. ICGx5 (LVT) still takes 47 to 54 ps
       there.
     - serious
     - ldpc_clock_gate takes the number of registers it drives (REGISTERS) and
       instantiates ICGx1 (LVT, 42 to 43 ps) for at most 8 and ICGx5 (SLVT, 41
       to 44 ps) for more. Each gate copy of the tree stage drives at most 32
       (Clock gating).
     - 1,024 ICGx1 (LVT) and 226 ICGx5 (SLVT) in the synthesized netlist;
       gate delays of 36 ps on average and at most 46 ps at SS after the tree
       stage (run record *Clock tree with entry gates*).
   * - CG-3
     - A lane tile's tap buffer drives about 11 local buffers (about 48 fF,
       about 40 ps with a BUFx16f in SLVT), where a macro tile's drives 8 to
       13 fF (23 to 24 ps). That is 16 to 17 ps of spread at the taps against
       their 15 ps share of the skew.
     - minor
     - Not built as planned. Every tap is a BUFx24, and a tap with more than
       six loads gets a second one for the loads east of it (Clock tree).
     - Tap outputs at 224 to 238 ps at SS in the run record *Clock tree with
       entry gates*, 14 ps apart.
   * - CG-4
     - Core reset still said that every core flop resets, which the entries
       without reset contradict.
     - minor
     - Core reset and the unit conventions now say which registers have no
       reset.
     - The four-state reset simulation (no control output unknown after
       reset).
   * - CG-5
     - An entry gate sees the clock edge one gate level ahead of its
       registers, so its ENA must settle earlier than a D pin would. ENA comes
       from lane registers on the ungated clock through a 4-to-16 decode and
       one AND, or straight from a word select register, with about +600 ps of
       setup at SS. An ENA formed in cycle N passes the edge that ends cycle
       N, the same edge at which the RTL's write took effect, and
       qstore_enable equals min_valid cycle for cycle.
     - holds
     - None needed.
     - Clock-gating setup at the gates' ENA pins at SS; the bit-exact bench
       runs.
   * - CG-6
     - In scan shift, a gate held closed by its functional enable would cut
       its registers out of the chains. SE is driven from scan_en, so every
       gate is open and all 14,016 entry registers shift. Nothing relies on a
       closed gate in capture.
     - holds
     - None needed.
     - Scan shift simulation through every chain on the placed netlist.
   * - CG-7
     - Reset can arrive while an entry is being written. The enable registers
       clear at the end of the first reset cycle, so the entry takes the write
       in progress, a valid value. ENA changes only after a rising edge, while
       the gate's latch is closed, so the gated clock does not glitch. Every
       entry is written before it is read in the next job.
     - holds
     - None needed.
     - +test=core_reset and +test=both_resets with reset in mid-traffic; the
       four-state reset simulation.
   * - CG-8
     - The tree of our own with the gates as sized: insertion about 309 ps at
       SS (325 ps with the 5% OCV derate) against 350 ps, and skew about 67 ps
       over all sinks against 80 ps.
     - holds
     - None needed.
     - scripts/block_figures.tcl after the tree stage: 349.9 ps and 66.0 ps
       on the placement estimate (run record *Clock tree with entry gates*).
   * - CG-9
     - A path from an entry register to a register on the ungated or a lane's
       logic clock could be bare too. Every one passes logic: the Q read
       multiplexer into q_write, the record multiplexers into the old message
       and the write-back, and the packing multiplexer into the record memory
       write.
     - holds
     - None needed.
     - Hold at FF in signoff's slack check after the tree stage (not built
       yet).
   * - CG-10
     - Cell count: 1,216 entry gates over 14,016 registers save about 24,750
       cells, for about 127,800 logic cells at synthesis. Hold buffers and the
       240 to 480 buffers of the prefetch input bus come at layout and are
       not counted.
     - holds
     - None needed.
     - Synthesis of the changed RTL and signoff's size check (not run yet).
