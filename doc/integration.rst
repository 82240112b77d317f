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

The views come from the recovered database, the closed layout after the
leakage recovery described under *Vt mix and leakage* below. ``make views``
builds them into ``build/views/``, and none of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - layout
     - pinnacle_ldpc.gds
     - KLayout, top cell and outline against the abstract
   * - abstract, with VDD and VSS pins on M9
     - pinnacle_ldpc.lef
     - OpenROAD, read_lef
   * - gate netlist, scan stitched, fill and taps left out
     - pinnacle_ldpc.v
     - OpenROAD, read_verilog and link_design against the kit's views
   * - parasitics at SS, TT and FF
     - pinnacle_ldpc_SS.spef, pinnacle_ldpc_TT.spef, pinnacle_ldpc_FF.spef
     - OpenROAD, read_spef on the netlist
   * - timing model, SS 0.63 V 100 C
     - pinnacle_ldpc_SS.lib
     - OpenROAD, read_liberty
   * - timing model, FF
     - pinnacle_ldpc_FF.lib
     - OpenROAD, read_liberty
   * - constraints, functional and scan shift
     - pinnacle_ldpc_func.sdc, pinnacle_ldpc_shift.sdc
     - OpenROAD, as in every stage of the flow
   * - Vt mix and TT leakage, before and after recovery
     - pinnacle_ldpc_vt_leakage.rpt
     - -

The last column names the tool that read each view back in ``make views``,
where the comparison below times the netlist with the SPEF and links the
models to the abstract. The figures in these notes come from ``make views``
on the recovered fifth layout (flow of d05f54a). KLayout read the GDS as
one top cell of 283.338 x 190.080 um, the abstract's outline, with
2,955,763 cell instances of 230 cells.

The kit's extraction rules hold a single RC corner, so the three SPEF files
come from one extraction and are equal. Each timing model is written in a
session of its own with only its corner loaded, because with several corners
loaded the fast model takes the slow clock-to-output. The models are written
from a copy of the functional SDC in which the clock ports have no driving
cell, since write_timing_model would add that cell's delay to every arc.
The SRAM timing views are typical only, so every macro figure in the models
is an estimate under a 10% derate.

The SDC files are the block's own. They take the port budgets from the mean
clock arrival at the block's registers when they are read (see *Pins and
port budgets*), so they must be read with the block's parasitics loaded.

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
block. The specification allows at most 350 ps of insertion and 80 ps of skew
at SS, all sinks included. The closed eighth layout reads 336.2 ps of
insertion and 72.3 ps of skew on clk (``scripts/block_figures.tcl``). The top
should take the port registers' arrival from the table below rather than from
the target.

The equalizer and deframer flops are balanced to the clock arrival at the
block's port registers. The table gives it from the clk and hclk pins to the
registers' clock pins, on the extracted wires of the recovered layout, each
register's arrival taken midway between its early and late arrival as the
port budgets' reference is. The spread is the latest less the earliest. The Vt
recovery leaves every clock tree cell as it was, so these figures differ from
the closed layout's only through the lighter clock pins of flops moved to RVT.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS, mean (ps)
     - SS, spread (ps)
     - FF, mean (ps)
     - FF, spread (ps)
   * - clk, capturing sym_*
     - 167
     - 253.5
     - 38.8
     - 189.7
     - 28.3
   * - clk, capturing dec_ready
     - 2
     - 269.5
     - 5.1
     - 200.1
     - 0.3
   * - clk, launching sym_ready and dec_*
     - 69
     - 266.5
     - 36.6
     - 197.4
     - 25.1
   * - clk, every register (the budgets' reference)
     - -
     - 262.5
     - -
     - 195.8
     - -
   * - hclk, capturing ahb_*
     - 141
     - 59.8
     - 4.8
     - 41.1
     - 4.5
   * - hclk, launching ahb_hrdata and irq
     - 34
     - 60.8
     - 2.3
     - 41.9
     - 2.1
   * - hclk, every register (the budgets' reference)
     - -
     - 59.7
     - -
     - 41.0
     - -

``make views`` prints these figures (``build/views/clock_SS.txt`` and
``clock_FF.txt``).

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
     - 32 clk cycles and 8 hclk cycles
   * - hresetn
     - sampled on hclk, timed as an hclk input
     - synchronous to hclk
     - 8 hclk cycles and 8 clk cycles

Every flop resets synchronously, so both clocks must run during either reset.
Each minimum counts cycles of both clocks, because it also covers the
configuration and status handshakes between them. The resets may come in any
order and overlap. Once both have been low for their minimum lengths, the block
is as after power-up.

A core reset alone stops decoding and empties the window, the symbol buffer and
the output FIFO, so words not yet taken are lost. sym_ready and dec_valid fall
within three clk edges of rst_n falling. A decoded word taken in those cycles
has left the block. Symbols taken in them are lost with the core's state. From
power-up the link outputs are undefined until the second clk edge with rst_n
low, so the equalizer and deframer must not transfer until then (they stay in
reset, or hold sym_valid and dec_ready low). After the reset, symbols are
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

External delays are given for the functional mode. They count from the mean
clock arrival at the block's registers: when the SDC is read, it picks the
register whose clock pin is nearest that mean at each corner and gives it to
every port delay as the reference pin. A top whose equalizer and deframer flops
are clocked at that mean sees the budgets below exactly. Minimum delays are 0,
so hold is checked against a neighbour flop on the same balanced clock. The
block's own share is the period less the external delay and the 30 ps setup
uncertainty. In scan shift every port has 4.0 ns in and out at 10 ns.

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

The block's supply pins (VDD and VSS) are straps on M9, and the top's grid
connects to them with vias from its own layer above, or by abutting M9 straps.
Inside, M1 to M7 carry signals and M8 and M9 the power mesh, so top-level
signals should not cross the block.

The block is held to a static IR drop of 2% per rail, measured from its M9
pins, and that 2% is its share of the drop. The top-level grid's drop to the
M9 pins adds to it and needs its own budget. The second layout's sign-off run
measured 8.4 mV on VDD (1.20%) and 5.5 mV on VSS (0.78%), at the workload's
97.9 mW at TT. On the fifth layout sign-off measured 9.8 mV on VDD (1.40%)
and 4.9 mV on VSS (0.69%) at 91.2 mW, and 9.7 mV (1.38%) and 4.8 mV (0.69%)
after the leakage recovery.

The drop analysis takes the macros' power as 4 mW for each 64x256 and 256x128
macro and 2 mW for the 256x64, since the kit's SRAM views carry no power
figures. A top that knows the real SRAM power should redo the drop with it.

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

If a sym_first arrives within the write's latency (the interface, Configuration
timing), the new chain takes either the old or the new values, never a mix.
Positions already accepted keep their chain's values. The reset values give a
noise scale of 32, which is a noise variance of 2,048 per dimension in the
input scale under the reference model's convention (n = 65,536 / sigma^2), and
termination on with 32 positions.

RELEASED, PARITY_ERRORS and STATUS[1] trail the core by the bounds given in
the interface (Status timing), and a read returns either the old or the new
value.

Scan
====

In scan shift both scan_en and test_mode are 1 and both clocks run at 100 MHz.
test_mode bypasses the reset synchronizers, and scan_en opens every clock gate.
There are 16 chains, and no chain mixes clocks, so none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Order
   * - 0 to 14
     - clk
     - 1,813 or 1,814
     - chain k takes the k-th of 15 equal strips of the core's flops from west
       to east, and runs through the strip's clock branches (one per clock
       gate, and one for ungated flops) from west to east, north up each
       branch's west half and south down its east half
   * - 15
     - hclk
     - 143
     - the fabric flops, branch by branch

That is 27,342 flops and 54,684 bits for a load and unload of every chain. The
scan flops have only an inverted output, so each chain inverts data from flop to
flop, and the pattern generator must take the order from the stitched netlist.
Synchronizer and reset flops are not on any chain. In the RTL scan_out is tied
low, and the chains exist only in the netlist.

Throughput and latency
======================

A window step takes 1,920 cycles and releases one position of 576 information
bits, 300 Mb/s at 1 GHz. With termination on and 32 positions, the last position
of each chain carries known zeros, so the net payload is 290.6 Mb/s. The output
averages nine words per 1.92 us.

A position's first word leaves about five steps (9.6 us) after its last symbol
in steady state, later when the following positions arrive slowly, because a
step starts only once the entering position is complete. At the end of a
terminated chain the window flushes without waiting for more symbols until the
next chain's first position enters it. The chain's remaining positions then
leave as the next chain's positions arrive.

Timing models against flat timing
=================================

For a few port paths, the table compares each Liberty model with flat timing
of the recovered block at the same corner (eighth layout, flow of c9f9182): its netlist, its extracted wires,
propagated clocks and the 5% derates. Both sessions use the same plain
constraints, delay 0 on the port from its clock at the clk or hclk pin, with
30 ps setup and 8 ps hold uncertainty. Setup and hold times are at the input
port, clock to output at the output port, all in ps. ``make views`` writes
the comparison to ``build/views/compare_SS.txt`` and ``compare_FF.txt``.

.. list-table::
   :header-rows: 1

   * - Port, figure
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - sym_i[0], setup
     - 28.0
     - 12.2
     - -47.8
     - -58.7
   * - sym_i[0], hold
     - 82.5
     - 52.8
     - 115.2
     - 97.0
   * - sym_valid, setup
     - 256.0
     - 241.6
     - 84.4
     - 73.7
   * - sym_valid, hold
     - 114.1
     - 77.0
     - 116.4
     - 94.6
   * - dec_data[0], clock to output, max
     - 469.7
     - 464.6
     - 297.4
     - 290.7
   * - dec_data[0], clock to output, min
     - 387.8
     - 454.7
     - 247.4
     - 289.5
   * - dec_valid, clock to output, max
     - 775.9
     - 747.9
     - 529.6
     - 508.5
   * - dec_valid, clock to output, min
     - 564.1
     - 729.5
     - 338.3
     - 493.0
   * - ahb_hwdata[0], setup
     - 272.3
     - 256.5
     - 114.6
     - 106.6
   * - ahb_hwdata[0], hold
     - -74.6
     - -86.7
     - -20.5
     - -26.9

The models are optimistic at the ports. A model holds one delay for each
arc, the late one, so its minimum clock to output equals its maximum
(dec_valid reads 165.4 ps slower than flat timing at SS and 154.7 ps at FF),
and its hold times at the symbol inputs read 29.7 to 37.1 ps below flat
timing at SS and 18.2 to 21.8 ps at FF. Hold at the block's ports must
therefore be checked with flat timing, from the netlist and the SPEF, and
not with the models. The models' setup times and maximum clock to output
are within 28.0 ps of flat timing, all on the optimistic side, since the
models leave out the 5% derates.

Vt mix and leakage
==================

Timing is closed first on cells of all three flavours. The recovery then moves
each standard cell to the highest Vt (RVT, else LVT) that setup at SS and hold
at SS, TT and FF allow in both modes, on the closed layout's extracted wires.
The flavours share every cell's size, pins and routing obstructions, so no
cell moves and no wire changes. The clock tree, the clock gates and the
macros' leaf buffers keep their flavour, because the tree's balance and its
clock-pin slews were set with them. The report
(``pinnacle_ldpc_vt_leakage.rpt``) gives the TT leakage of the standard cells
by flavour and by unit before and after, the cells moved, and the slack given
up.

Known limits
============

* With termination disabled, a chain ends only at the next sym_first, so the
  last five positions stay in the window until more symbols arrive.
* The flush at the end of a terminated chain stops when the next chain's first
  position enters the window, and the chain's remaining positions then leave
  only as the next chain's positions arrive.
* A configuration write takes effect from the next chain only.
* A core reset loses every word in the window and the output FIFO.
* LANES is 32. Elaboration stops with an error at any other value, since the
  step schedule, the posterior port slot table and the generated tables are
  built for 32 lanes.
* Macro timing rests on typical-only SRAM views, so every SRAM figure is an
  estimate.
