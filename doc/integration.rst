===================
Integration notes
===================

Pinnacle-LDPC is the full LDPC decoder of one modem channel. It sits between
the equalizer, which sends it 256-QAM symbols, and the deframer, which takes the
decoded information bits, and the modem carries eight of them. It is one flat
ASAP7 block with five SRAM macros, run from the 1.0 GHz core clock, with an
AHB-Lite control port on the 400 MHz fabric clock. The ports and registers are
specified in *Pinnacle-LDPC interface* and the design in *Pinnacle-LDPC decoder
specification*. These notes collect what the top level needs from both.

Hand-off
========

The Makefile builds the hand-off views from the signed-off database into
``build/handoff/``. The ``handoff`` target is planned and does not exist yet, so
the file names below are the planned ones. The SRAM timing views are typical
only, so macro timing in the Liberty models is an estimate with a 10% derate.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - pinnacle_ldpc.gds
   * - netlist, scan stitched
     - pinnacle_ldpc.v
   * - abstract
     - pinnacle_ldpc.lef
   * - timing model, SS 0.63 V 100 C
     - pinnacle_ldpc_ss.lib
   * - timing model, FF
     - pinnacle_ldpc_ff.lib
   * - parasitics
     - pinnacle_ldpc.spef
   * - constraints, functional and scan shift
     - func.sdc, shift.sdc
   * - Vt mix and TT leakage, before and after recovery
     - pinnacle_ldpc_vt_leakage.rpt

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Logic
   * - core
     - clk
     - 1.0 GHz
     - 100 MHz
     - everything except the register file
   * - fabric
     - hclk
     - 400 MHz
     - 100 MHz
     - AHB slave and registers

clk and hclk are asynchronous. Every crossing goes through a two-flop
synchronizer or the configuration and status handshakes, so the top level needs
no phase or frequency relation between them. Both trees are built inside the
block with at most 350 ps insertion and 80 ps skew at SS, all sinks included.
The port budgets below count from the mean clock arrival at the block's
registers, so the equalizer and deframer flops must be balanced to the same
latency.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum low time
   * - rst_n
     - asynchronous
     - any time, synchronized to clk inside
     - 32 clk cycles
   * - hresetn
     - sampled on hclk, timed as an hclk input
     - synchronous to hclk
     - 8 hclk cycles

Every flop resets synchronously, so both clocks must run during either reset.
The 32 cycles of rst_n also cover a configuration round on hclk. The resets may
come in any order and overlap. Once both have been low for their minimum
lengths, the block is as after power-up.

A core reset alone stops decoding and empties the window, the symbol buffer and
the output FIFO, so words not yet taken are lost. sym_ready and dec_valid fall
within three clk edges of rst_n falling. A transfer completed in those cycles is
cleared with the rest of the core's state. After the reset, symbols are
discarded until the equalizer sends a sym_first. The AHB slave keeps working
and STATUS[0] reads 1.

A fabric reset alone returns the registers to their reset values, which are
then copied to the core. The core keeps decoding, and chains that start after
the copy use the reset configuration. An access in the first hclk cycle after
hresetn rises is taken.

Pins and port budgets
=====================

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - clk, rst_n, sym_valid, sym_ready, sym_first, sym_i[9:0], sym_q[9:0]
   * - east
     - dec_valid, dec_ready, dec_data[63:0], dec_last, dec_parity_ok
   * - north
     - hclk, hresetn, ahb_*, irq
   * - south
     - scan_en, test_mode, scan_in[15:0], scan_out[15:0]

External delays are given for the functional mode. Minimum delays are 0, so
hold is checked against a neighbour flop on the same balanced clock. The block's
own share is the period less the external delay and the 30 ps setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left to the block
   * - sym_*
     - clk
     - 400 ps
     - 570 ps
   * - dec_*
     - clk
     - 450 ps
     - 520 ps
   * - ahb_*, irq, hresetn
     - hclk
     - 1.25 ns
     - 1.22 ns
   * - rst_n
     - none
     - asynchronous
     - -

Power
=====

The block's supply pins (VDD and VSS) are on M9. Inside, M1 to M7 carry signals
and M8 and M9 the power mesh, so top-level signals should not cross the
block. The
block is held to a static IR drop of 2% per rail, measured from its M9 pins,
with 4 mW for each 64x256 and 256x128 macro and 2 mW for the 256x64. That 2% is
the block's share of the drop. The top-level grid's drop to the M9 pins adds to
it and needs its own budget.

Links
=====

Both links are valid/ready on clk, and a word moves on an edge where valid and
ready are both high. sym_ready depends on registered state only. dec_valid and
the word stay stable until taken, and dec_ready may stay low for any time
without loss: the 16-word output FIFO fills, the window stalls, and the symbol
memory fills until sym_ready falls.

Every position is 96 symbols in, with sym_first on symbol 0 of a chain's
position 0, and nine 64-bit words out, column blocks 0 to 8 in order. dec_last
marks the ninth word, and dec_parity_ok on it says whether the position's 192
checks hold. Chains follow each other on the output with no marker.

The AHB-Lite slave has zero wait states, a 12-bit address and word registers.
ahb_hreadyout is always 1 and ahb_hresp always OKAY. irq is a level, high while
IRQ_STATUS[0] and IRQ_ENABLE[0] are both set.

Configuration sequence
======================

The configuration is taken per chain, at sym_first, from the core's copy of
NOISE_SCALE and TERMINATION. To change it, software must:

#. write NOISE_SCALE and TERMINATION,
#. poll STATUS until bit 2 reads 0, which means the core holds the new values,
#. let the equalizer send the next chain's sym_first.

If a sym_first arrives within a handshake round of the write, the new chain
takes either the old or the new values, never a mix. Positions already accepted
keep their chain's values. The reset values give a noise scale of 32, which is a
noise variance of 2,048 per dimension in the input scale under the reference
model's convention (n = 65,536 / sigma^2), and termination on with 32
positions.

RELEASED, PARITY_ERRORS and STATUS[1] trail the core by one handshake round,
and a read returns either the old or the new value.

Scan
====

In scan shift both scan_en and test_mode are 1 and both clocks run at 100 MHz.
test_mode bypasses the reset synchronizers, and scan_en opens every clock gate.
There are 16 chains: chains 0 to 14 on clk, balanced, and chain 15 on hclk, so
no chain mixes clocks and none needs a lockup latch. The scan flops have only an
inverted output, so each chain inverts data from flop to flop, and the pattern
generator must use the stitched netlist. Synchronizer and reset flops are not on
any chain. In the RTL scan_out is tied low, and the chains exist only in the
netlist.

Throughput and latency
======================

A window step takes 1,920 cycles and releases one position of 576 information
bits, 300 Mb/s at 1 GHz. With termination on and 32 positions, the last position
of each chain carries known zeros, so the net payload is 290.6 Mb/s. The output
averages nine words per 1.92 us.

A position's first word leaves about five steps (9.6 us) after its last symbol
in steady state, later when the following positions arrive slowly, because a
step starts only once the entering position is complete. At the end of a
terminated chain the window flushes without waiting for more symbols.

Known limits
============

* With termination disabled, a chain ends only at the next sym_first, so the
  last five positions stay in the window until more symbols arrive.
* A configuration write takes effect from the next chain only.
* A core reset loses every word in the window and the output FIFO.
* Only LANES = 32 is simulated.
* Macro timing rests on typical-only SRAM views, so every SRAM figure is an
  estimate.
