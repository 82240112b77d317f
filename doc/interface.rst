=========================
Pinnacle-LDPC interface
=========================

The block has a symbol input link and a decoded output link on the core clock
clk, an AHB-Lite slave on the fabric clock hclk, an interrupt, and scan ports.
Both links use valid/ready: a transfer happens on a rising clk edge where valid
and ready are both high. Everything here is what the ports and registers show;
the code, formats and schedule behind them are in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     - -
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, at least 32 clk cycles and 8 hclk cycles
   * - sym_valid
     - in
     - 1
     - clk
     - symbol offered
   * - sym_ready
     - out
     - 1
     - clk
     - symbol accepted
   * - sym_first
     - in
     - 1
     - clk
     - first symbol of a chain
   * - sym_i, sym_q
     - in
     - 10 each
     - clk
     - equalized sample, two's complement
   * - dec_valid
     - out
     - 1
     - clk
     - decoded word offered
   * - dec_ready
     - in
     - 1
     - clk
     - decoded word taken
   * - dec_data
     - out
     - 64
     - clk
     - hard decisions of one information column block
   * - dec_last
     - out
     - 1
     - clk
     - ninth and last word of a position
   * - dec_parity_ok
     - out
     - 1
     - clk
     - with dec_last: the position's 192 checks are satisfied; 0 otherwise
   * - hclk
     - in
     - 1
     - -
     - fabric clock, 400 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, deasserted synchronously, at least 8 hclk
       cycles and 8 clk cycles
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - -
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     - -
     - hclk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - scan_en, test_mode
     - in
     - 1 each
     - -
     - 0 in functional mode, 1 in scan shift
   * - scan_in[15:0]
     - in
     - 16
     - -
     - scan chain inputs (chain 15 on hclk)
   * - scan_out[15:0]
     - out
     - 16
     - -
     - scan chain outputs; tied low until scan is stitched

Symbol input
============

Each accepted symbol is the next symbol of the current position, 96 symbols to a
position. sym_first marks symbol 0 of position 0 of a chain. Symbols accepted
before the first sym_first after a core reset, and after the last position of a
terminated chain until the next sym_first, are discarded. A sym_first in the
middle of a position discards the partial position and starts a new chain. A
sym_first at a position boundary ends the running chain there.

sym_ready is low while the core is in reset and while the symbol memory has no
free slot for the arriving position. While symbols are being discarded it is
high when a slot is free, so that a sym_first can always be stored. sym_ready
depends on registered state only and never on sym_valid. sym_valid, sym_first
and the symbol may change at any time before the transfer.

Decoded output
==============

Every released position gives nine words, for column blocks 0 to 8 in order.
Bit v of word c is the decision for coded bit 64c + v of the position, 1 for a
negative posterior. dec_last is high on the ninth word, and dec_parity_ok is
high on that word when all 192 checks of the position's row block are satisfied
by the decisions of this position and the one before it (the position's own
checks only, for the first position of a chain). The last position of a
terminated chain is sent as well, and its known-zero information bits come out
as decided. Positions leave in chain order, and chains follow each other with
no marker; the deframer counts positions as it counts them on the transmit side.

dec_valid is low while the core is in reset. From power-up the link outputs
are undefined until the second clk edge with rst_n low. Once dec_valid is high,
the word and its flags stay stable until taken. dec_ready may be held low for
any time: the output FIFO (16 words) fills, the window stalls at the next step
boundary, and the symbol memory then fills and lowers sym_ready. No word is
lost.

Latency: a position is released after it has been in the window for five steps,
so its first word appears about 5 x 1,920 cycles after its last symbol, plus the
wait for the following positions. At the end of a terminated chain the window
flushes without waiting for more symbols until the next chain's first position
enters it. The chain's remaining positions then leave as the next chain's
positions arrive.

Registers
=========

AHB-Lite, 32-bit registers at word addresses, zero wait states. ahb_hreadyout is
always 1 and ahb_hresp always OKAY. An access of any size acts on the whole
word. Unmapped addresses read 0 and ignore writes. The address phase is taken
when ahb_hsel, ahb_hready and ahb_htrans[1] are high; write data is taken in
the following cycle and read data is driven in it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C445043
     - block identifier
   * - 0x004
     - NOISE_SCALE
     - RW
     - 0x00000020
     - [7:0] noise scale n of the demapper
   * - 0x008
     - TERMINATION
     - RW
     - 0x00002001
     - [0] termination enable; [15:8] chain length in positions (0 means 256)
   * - 0x00C
     - STATUS
     - RO
     - 0x00000001 while the core is in reset, else 0 after hresetn
     - [0] core in reset; [1] core busy, with a position in the window or
       completely received and waiting (a partly received position does not
       count);
       [2] configuration write pending: set by a write to NOISE_SCALE or
       TERMINATION, cleared when a copy loaded after that write has been
       acknowledged by the core
   * - 0x010
     - RELEASED
     - RO
     - 0
     - positions whose ninth word has entered the output FIFO since the core
       reset, wrapping
   * - 0x014
     - PARITY_ERRORS
     - RO
     - 0
     - positions counted in RELEASED with dec_parity_ok low, wrapping
   * - 0x018
     - IRQ_STATUS
     - W1C
     - 0
     - [0] a position failed its parity check
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] enable for IRQ_STATUS[0]

irq is high while IRQ_STATUS[0] and IRQ_ENABLE[0] are both high. Unused bits
read 0.

Configuration timing
--------------------

A write to NOISE_SCALE or TERMINATION reaches the core's copy at most 8 clk and
4 hclk cycles after the end of its data phase (about 18 ns at the rated 1.0 GHz
clk and 400 MHz hclk) and takes effect at the next sym_first that the input
buffer accepts after that. Positions already accepted keep the configuration of
their chain. The order of a write and a sym_first that meet within that time is
free: the new chain uses either the old or the new value, never a mix.
Software that needs the new value for the next chain writes the registers,
waits until STATUS[2] reads 0 and then lets the transmitter start that chain.

Status timing
-------------

RELEASED, PARITY_ERRORS and STATUS[1] are copies of the core's state.
RELEASED and PARITY_ERRORS show a position at most 8 hclk and 6 clk cycles
after its ninth word enters the output FIFO (about 26 ns), and STATUS[1] trails
the core by at most 8 hclk and 4 clk cycles. A read while they change returns
either the old or the new value, never a mix. While the core is in reset,
STATUS reads 1 in bit 0 and RELEASED and PARITY_ERRORS read 0. IRQ_STATUS[0] is
set when a status copy carries a parity failure, once for each failure, and a
copy taken while the core is in reset sets nothing. A W1C write in the same
cycle as a new failure leaves it set. A parity failure in the last status round
before a core reset may not set IRQ_STATUS[0].

Resets
======

A core reset (rst_n) alone stops decoding, clears the window, the symbol and
output buffers and the status counters, and lowers sym_ready and dec_valid; the AHB slave keeps working and reads STATUS[0] = 1. Words
still in the output FIFO are lost.
sym_ready and dec_valid fall within three clk edges of rst_n falling. After the reset the core discards symbols
until a sym_first.

After a core reset the core's copy is loaded from the holding register in its
first cycle out of reset, the cycle in which sym_ready can first rise. The
holding register does not load during the core reset, so a write made during
it, or in the last handshake round before it, reaches the core one round after
the reset, and STATUS[2] reads 1 after the reset until it has.

A fabric reset (hresetn) alone returns every register to its reset value, and
the reset values are copied to the core. The core keeps decoding: chains that
start after the copy use the reset configuration. An AHB access in the first
cycle after hresetn rises is taken.

Resets of both domains together, in any order and overlap, leave the block as
after a power-up reset once both have been low for their minimum lengths.
