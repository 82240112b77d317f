=====================================
Pinnacle-LDPC decoder specification
=====================================

Pinnacle-LDPC decodes one 56 MHz microwave carrier. It takes equalized 256-QAM
symbols, runs a sliding-window decoder for a rate-3/4 spatially coupled LDPC code
with iterative max-log demapping, and sends hard decisions of the information
bits to the deframer. It is one flat block on ASAP7, clocked at 1.0 GHz, with an
AHB-Lite control port on the 400 MHz fabric clock. Ports and registers are
specified in the interface document (*Pinnacle-LDPC interface*); this document
covers the code, the formats, the schedule, the memories and the physical plan.

All cycle numbers are core clock cycles. "Issue cycle" of a memory access is the
cycle in which the macro's input pins hold the access, so the macro captures it
at the end of that cycle. Every macro input comes from a register in its wrapper
and every macro output is registered in its wrapper, so read data is available
to the logic in the issue cycle plus 2.

Code and data
=============

Base matrix
-----------

The base matrix B is 3 x 12 with column weight 4 and row weight 16. It is split
as B = B0 + B1, each part with row weight 8 and with column weight 2 in every
column. Row block t of the coupled matrix holds B0 against the 12 column blocks
of position t and B1 against those of position t-1. Lifting is by Z = 64 with
circulant permutation matrices, so a position carries 768 coded bits and a row
block holds three layers of 64 checks of degree 16.

Every one of the 24 column blocks that a row block touches (12 of position t,
12 of position t-1) lies in exactly two of its three layers, so each pair of
layers shares exactly S = 8 column blocks.

An edge slot of layer l is one of its 16 circulants: a column block c (0 to 11),
a part (B0 for position t, B1 for position t-1) and a shift s (0 to 63). Check r
of the layer (0 to 63) is connected to bit (r + s) mod 64 of the column block.
The slots of a layer are numbered 0 to 15 in the order in which the layer reads
them (the read order). The reference model chooses the base matrix, the shifts
and the orders, and writes them to the generated package ``ldpc_tables_pkg``.
The model requires:

* girth of at least 6 in the lifted, coupled graph (no 4-cycles, also across
  row blocks),
* a solvable parity part: every column of B0 and B1 has weight 2, so the 192
  checks of a row block always sum to zero and their rank is at most 191. The
  encoder solves checks 0 to 190 for parity bits 0 to 190 of columns 9 to 11
  (this 191 x 191 part must be invertible) and sends the last parity bit
  (column 11, bit 63) as zero. Check 191 then holds as well, because every
  syndrome of the other bits has even weight,
* the read and write orders of the schedule section below.

Columns 0 to 8 carry the 576 information bits of a position and columns 9 to 11
its parity.

The tables below are printed from the committed package by
``model/doc_tables.py``.

.. list-table:: Edge slots in read order
   :header-rows: 1

   * - Read slot
     - Layer 0 block
     - Part
     - Shift
     - Layer 1 block
     - Part
     - Shift
     - Layer 2 block
     - Part
     - Shift
   * - 0
     - 0
     - B1
     - 6
     - 1
     - B1
     - 26
     - 0
     - B1
     - 55
   * - 1
     - 2
     - B1
     - 11
     - 4
     - B1
     - 3
     - 3
     - B1
     - 58
   * - 2
     - 3
     - B1
     - 22
     - 7
     - B1
     - 29
     - 6
     - B1
     - 53
   * - 3
     - 5
     - B1
     - 14
     - 10
     - B1
     - 17
     - 9
     - B1
     - 10
   * - 4
     - 6
     - B1
     - 44
     - 2
     - B0
     - 1
     - 1
     - B0
     - 10
   * - 5
     - 8
     - B1
     - 29
     - 5
     - B0
     - 9
     - 4
     - B0
     - 3
   * - 6
     - 9
     - B1
     - 40
     - 8
     - B0
     - 36
     - 7
     - B0
     - 44
   * - 7
     - 11
     - B1
     - 35
     - 11
     - B0
     - 8
     - 10
     - B0
     - 5
   * - 8
     - 0
     - B0
     - 38
     - 2
     - B1
     - 4
     - 1
     - B1
     - 4
   * - 9
     - 1
     - B0
     - 14
     - 5
     - B1
     - 29
     - 4
     - B1
     - 25
   * - 10
     - 3
     - B0
     - 25
     - 8
     - B1
     - 59
     - 7
     - B1
     - 33
   * - 11
     - 4
     - B0
     - 60
     - 11
     - B1
     - 52
     - 10
     - B1
     - 6
   * - 12
     - 6
     - B0
     - 58
     - 0
     - B0
     - 59
     - 2
     - B0
     - 13
   * - 13
     - 7
     - B0
     - 5
     - 3
     - B0
     - 4
     - 5
     - B0
     - 43
   * - 14
     - 9
     - B0
     - 39
     - 6
     - B0
     - 7
     - 8
     - B0
     - 52
   * - 15
     - 10
     - B0
     - 34
     - 9
     - B0
     - 34
     - 11
     - B0
     - 63

.. list-table:: Write order
   :header-rows: 1

   * - Layer
     - Read slots, write 0 first
   * - 0
     - 1, 3, 5, 7, 8, 10, 12, 14, 0, 2, 4, 6, 9, 11, 13, 15
   * - 1
     - 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
   * - 2
     - 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15

Chains and termination
----------------------

A chain is ``chain_length`` positions (default 32), numbered 0 to
chain_length - 1. Row block 0 of a chain has no B1 edges, because they would
reach into the previous chain. It keeps all 16 slots in the schedule and its B1
slots are idle: they are not read or written and do not take part in the check.

With termination enabled, the information bits of the chain's last position are
known zeros. The transmitter sends them as zeros and the demapper forces their
LLRs to +31. The net payload is then (chain_length - 1) / chain_length of the
line rate, 290.6 Mb/s at 32 positions and 1 GHz. With termination disabled the
chain length is ignored, every position carries data and the chain ends only at
the next ``sym_first``. Any chain length from 1 to 256 works (0 in the register
means 256). A terminated chain of length 1 carries no information, and chains
shorter than the window simply share it with the next chain.

Symbols and bit labels
----------------------

Symbol s (0 to 95) of a position carries coded bits 8s to 8s+7, so symbols 8c
to 8c+7 fill column block c. Bits 8s to 8s+3 are carried on I and 8s+4 to 8s+7
on Q, each as a Gray-labelled 16-PAM amplitude. For level index m (0 to 15) the
amplitude is (2m - 15) x 32 in the 10-bit input scale and the label is
g(m) = m xor (m >> 1). Bit k (0 to 3) of a dimension is bit 3 - k of g(m), so the
first bit of each group is the most significant label bit. Symbols 0 to 71 carry
only information bits.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - I, Q samples
     - 10 bits signed
     - -512 to 511
   * - noise scale
     - 8 bits unsigned
     - 0 to 255
   * - demapper LLR, a priori, check message
     - 6 bits signed
     - -31 to 31
   * - posterior, Q value
     - 8 bits signed
     - -127 to 127
   * - record min1, min2
     - 5 bits unsigned
     - 0 to 31

Saturation is symmetric: sat6 clamps to [-31, 31] and sat8 to [-127, 127].
Scaling truncates by arithmetic right shift (rounding towards minus infinity).
An LLR is positive for a zero bit, and a hard decision is 1 exactly when the
posterior is negative.

Demapper arithmetic
-------------------

For one dimension with sample y, noise scale n and a priori LLRs A0 to A3 of its
four bits:

#. v = y x n (18 bits signed).
#. For each level m, with a = 2m - 15: D(m) = (a x v - 16 x a^2 x n) >>> 10.
#. P(m) = sum of A_k over the bits k whose label bit is 0.
#. M(m) = D(m) + P(m).
#. For each bit k: E_k = sat6(max(M(m) : label bit k of m is 0) - max(M(m) :
   label bit k of m is 1) - A_k), where label bit k is bit 3 - k of g(m).

D(m) is the metric -(y - x)^2 / 2 sigma^2 without the term in y^2, which is
common to every level. The noise scale sets the LLR unit: n = 32768 / sigma^2
gives LLRs in natural units, with sigma^2 the noise variance per dimension in
the input scale. The reference model uses n = 2 x 32768 / sigma^2 (half-nat
units), rounded to the nearest integer.

For bit b of a symbol with stored posterior P_b and stored demapper LLR L_b:

* base_b = P_b - L_b (9 bits, not saturated) and A_b = sat6(base_b);
* in the first pass of a new position (see the window) base_b = 0 and A_b = 0;
* E_b is computed as above and then, for symbols 0 to 71 of a chain's last
  position with termination enabled, replaced by +31;
* the new LLR is E_b and the new posterior is sat8(base_b + E_b).

Check update
------------

Layered offset min-sum with offset 1. Each check row keeps a record from its
last update: min1 and min2 (the two smallest input magnitudes, 5 bits each),
idx (the read slot of min1, 4 bits) and sign_j for the 16 slots. For slot j the
old message is

  R_j = (-1)^(parity xor sign_j) x max(0, (j == idx ? min2 : min1) - 1)

with parity the exclusive or of the 16 signs. A record of zeros gives R_j = 0.

A layer's update of one row, for the slots j = 0 to 15 in read order:

#. Q_j = sat8(P_j - R_j(old record)) is kept in the lane's Q store.
#. The input magnitude is ``|sat6(Q_j)|`` and the sign is 1 when Q_j < 0.
#. Running minimum, starting from min1 = min2 = 31, idx = 0: if the magnitude is
   below min1, min2 takes min1, min1 the magnitude and idx the slot; otherwise,
   if it is below min2, min2 takes it. Ties therefore go to the earlier slot.
#. The new record is the final min1, min2, idx and the 16 signs.
#. For each slot, in write order: P_j = sat8(Q_j + R_j(new record)).

Idle slots (B1 slots of a chain's row block 0) take no part: they do not update
the running minimum, their sign is 0 and they are not written.

Released position
-----------------

Row block q's B1 edges of the oldest position in the window reach the position
released one step earlier. That position is no longer in the posterior memory,
so the output stage keeps its 768 hard decisions and the decoder reads them as
posteriors of +127 (decision 0) or -127 (decision 1). Writes to those slots are
dropped.

Window and step schedule
========================

Window
------

The window has five slots for five consecutive positions. A step makes two
passes over the window. A pass visits the five slots from the oldest to the
newest, and for each slot q it demaps position q (96 cycles) and then decodes
row block q (three layers of 32 cycles at 32 lanes). A step is therefore
2 x 5 x 192 = 1,920 cycles, and one position of 576 information bits is released
per step, 300 Mb/s at 1 GHz.

Step cycle tau (0 to 1919) gives the pass tau / 960, the visit k = (tau mod 960)
/ 192 and the phase cycle t = tau mod 192. Cycles t = 0 to 95 are the demap phase
and t = 96 to 191 the decode phase (decode cycle t - 96). Layer l of a decode
phase starts at decode cycle 32 l, and "layer cycle" counts from there.

Each window slot holds a valid bit, its symbol memory slot, the noise scale and
the flags first (position 0 of a chain), last (the chain's last position with
termination enabled) and new (entered in the current step). The slot order is a
ring with a head pointer at the oldest slot.

Step start
----------

A step starts in the cycle after the previous step's cycle 1919, or later, when
all of these hold:

* the output FIFO holds at most 7 words, so it has room for a released position;
* an entering position is ready: all 32 words of the next position are in the
  symbol memory, or the window is flushing (below);
* the window or the entering position holds a valid position.

At the start the oldest slot is released. If it was valid, its position goes to
the output stage and its symbol slot is freed. The head moves on by one, and the
released slot becomes the newest and takes the entering position with new = 1.
A step that waits does not stop the pipelines of the previous step: their last
writes drain on schedule, on odd cycles counted from where the next step would
have started. A waiting step therefore starts an even number of cycles after
the previous step's cycle 1919 (one cycle more when the conditions first hold
on an odd count), so that the drain writes stay on the odd cycles of the new
step's first demap phase and never meet its even-cycle reads.

The window flushes when no complete position is waiting and the newest valid
position is the last of a chain (termination enabled) or an empty slot that
followed one. The step then runs with an empty entering slot. Because no row
block couples two chains, a flush changes when a chain's last positions are
released, never their decisions. With termination disabled the last five
positions stay in the window until more symbols arrive.

Empty slots run through the schedule without any memory access.

New positions
-------------

In the first pass of a new position the demapper uses a zero a priori (base and
A set to 0) and its row block starts from zero records, which are not read from
the record memory. From the second pass on, everything is read from memory.

Decode phase, one layer
-----------------------

With 32 lanes, lane i holds rows i and i+32 of the layer. Timing of slot j, in
layer cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 2j
     - posterior read issue of the slot's word (even cycles)
   * - 2j + 2
     - read data in the wrapper register; the released-position or idle selection
       and the rotation by the slot's shift; result registered
   * - 2j + 3
     - lanes stage A for row i: Q = sat8(P - R_old), registered
   * - 2j + 4
     - lanes stage B for row i: running minimum and Q store write; stage A for
       row i+32
   * - 2j + 5
     - lanes stage B for row i+32

The rotation gives lane row r the posterior of bit (r + s) mod 64. The final
record of row i is in the lane's final record register from layer cycle 36, of
row i+32 from 37, and stays there until layer cycle 67 and 68.

Write k (0 to 15) of the layer handles read slot j = WRITE_SLOT[l][k]:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 36 + 2k
     - lanes compute P = sat8(Q + R_new) for row i, registered
   * - 37 + 2k
     - the same for row i+32; the row-i half is held
   * - 38 + 2k
     - both halves are rotated back by -s into the memory's write register
   * - 39 + 2k
     - posterior write issue (odd cycles)

The delay from the last read issue (cycle 30) to the first write issue (cycle
39) is d = 9 cycles.

Layer hazard
------------

No posterior read may be issued before a pending write of the same word from any
earlier layer. Two layers of a row block share 8 column blocks, and a layer's
writes run into the next two layers' reads, so the orders are chosen as
follows (the model builds them and checks every pair of layers of every row
block, row block 0 of a chain included):

* layer 0 reads its 8 B1 slots first, for the demap feedback below;
* layer L writes the 8 blocks that it shares with L+1 first, in the order in
  which L+1 reads them, and L+1 reads them last (its slots 8 to 15);
* layer L then writes the blocks that it shares only with L+2, in the order in
  which L+2 reads them first (its slots 0 to 7).

Layer L writes block k of those shared with L+1 at cycle 39 + 2k, and L+1 reads
it at 32 + 16 + 2k, so 9 cycles later. L writes the blocks shared with L+2 at
55 + 2k and L+2 reads them at 64 + 2k. The bench asserts the rule for every
pending write of any earlier layer.

Q store
-------

Each lane row has 16 Q entries of 8 bits, which are physical places separate
from the edge slots. The entry freed by write k of layer L is read in the same
cycle in which slot k of layer L+1 is written, so layer L+1's slot k takes that
entry: Q_ENTRY[L+1][k] = Q_ENTRY[L][WRITE_SLOT[L][k]], with layer 0 of every row
block starting from the identity. The model generates the table and checks that
no entry is written while its value is still to be read. With d = 9 no extra
entries are needed; a larger d would need 16 + ceil((d - 9) / 2).

Each entry is eight registers behind a clock gate of its own (Clock gating), so
it is clocked only when stage B writes it, three times in a visit of 192 cycles.

Record memory timing
--------------------

Records for layer L+1 are read during layer L at odd layer cycles 1 + 2w (w = 0
to 15). The prefetch buffer holds 16 words, and word w is written in place at
the end of layer cycle 3 + 2w, when its data are in the wrapper's output
register. The last arrives at cycle 33, and the lanes load all 64 records into
their old record registers at the end of layer cycle 34, which is cycle 2 of
layer L+1, one cycle before word 0 of the next layer is written. For layer 0
these reads fall in the demap phase at t = 65 + 2w. The new records of layer L
are written at layer cycles 38 + 2w. Rows 4w to 4w+3 are in word w. New
positions skip the reads and load zero records.

Demap phase
-----------

Phase cycles t, for symbol s (0 to 95) and word index c = s / 8:

.. list-table::
   :header-rows: 1

   * - Cycle t
     - Action
   * - 3w + 1
     - symbol memory read issue of word w (symbols 3w to 3w+2)
   * - 2w + 1
     - LLR memory read issue of word w (symbols 2w and 2w+1)
   * - 8c
     - posterior read issue of word c, held in the demapper for 8 symbols
   * - s + 4
     - symbol s in the demapper's input register
   * - s + 12
     - new LLRs and posteriors of symbol s in the demapper's output register
   * - 2w + 14
     - LLR memory write issue of word w
   * - 8c + 22 (c = 0 to 2), 8c + 21 (c = 3 to 11)
     - posterior write issue of word c

The demapper datapath therefore has exactly 8 register stages from its input
register to its output register. The demap feedback, from the read issue of the
symbol word holding a column block's last symbol to that block's posterior
write issue, is at most 16 cycles (16 for c = 2). The last write, c = 11, issues
at t = 109, decode cycle 13, before layer 0 reads its first B0 word at decode
cycle 16. The demapper's tail runs up to t = 109 and the LLR writes up to 108.

Posterior port slot table
-------------------------

The posterior memory is single-port, so every cycle has at most one owner:

.. list-table::
   :header-rows: 1

   * - Cycles (phase t)
     - Owner
   * - decode, even
     - decoder reads
   * - decode, odd from decode cycle 39
     - decoder writes
   * - demap, odd 1 to 37
     - the previous decode phase's last writes (layer 1 writes 13 to 15, layer
       2 writes 0 to 15)
   * - demap, t mod 8 = 0, t up to 88
     - demapper reads
   * - t = 22, 30, 38 and 45 + 8k (k = 0 to 8, up to 109)
     - demapper writes
   * - demap, t mod 8 = 4, t up to 92
     - output stage reads of the released position (first demap phase of a step)

That is 19 drain writes, 24 demapper accesses and 12 output reads, 55 of the 96
demap cycles. The top asserts that no two owners issue in one cycle.

Output stage
------------

In the first demap phase of a step that released a valid position, the output
stage reads its 12 words (t = 8c + 4, data at 8c + 6). For each word it takes the
hard decisions, adds the row block's B0 terms of this position and the B1 terms
of the previously released one (held in the hard-decision store, and skipped
when the released position is the first of its chain) to the three layer
syndromes, and then replaces that block of the store. Words 0 to 8 go to the
output FIFO; word 8 waits until the syndrome is complete and is pushed with
dec_last = 1 and dec_parity_ok = 1 when all 192 checks are satisfied. The store
is complete from t = 95, and the decoder's first B1 read drives hd_col at t = 97
and takes the registered block at decode cycle 2 (t = 98).

The FIFO holds 16 words of 66 bits and drains on the decoded output link.

Flow control and throughput
---------------------------

The input buffer packs three symbols into a symbol memory word and writes it
when the demapper does not read that cycle. The symbol memory has eight slots
of 32 words in one pool. The input buffer holds a free slot for the arriving
position, and a slot is freed when its position is released. sym_ready falls
when no slot is free for the arriving position. A step starts only when
the entering position is complete and the FIFO has room, so a full FIFO stalls
the window and then backs up to sym_ready.

Throughput is counted as 576 bits for each released position over steady-state
time, from the first release to the last in the workload run: exactly 300 Mb/s
at 32 lanes, since the step has no idle cycle.

Chain boundaries
----------------

``sym_first`` always starts position 0 of a chain, and the chain's configuration
(noise scale, termination enable and chain length) is taken from the core's copy
of the registers at that moment. A sym_first in the middle of a position
discards the partial position. A sym_first at any position boundary ends the
running chain there, and its last complete position is decoded as an ordinary
position (its information bits are not forced). After reset, and after the last
position of a terminated chain, symbols are accepted and discarded until a
sym_first arrives.

Memories
========

All five macros are single-port, so each cycle is a read or a write. Their
timing views are typical only, so every SRAM figure in the documents is an
estimate, and sign-off derates the macros by 10%.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Address
     - Word
   * - u_symbol_mem (u_macro)
     - fakeram_256x64
     - channel symbols, 8 slots
     - slot x 32 + w
     - symbol 3w + i in bits 20i to 20i+19 (I in the low 10), bits 60 to 63 zero
   * - u_post_mem (u_macro_lo, u_macro_hi)
     - fakeram7_64x256
     - posteriors, 5 slots of 12 blocks
     - slot x 12 + c
     - bit v of block c at bits 8v to 8v+7 of the 512-bit word; lo holds v < 32
   * - u_record_mem (u_macro)
     - fakeram_256x128
     - check records
     - slot x 48 + layer x 16 + w
     - row 4w + i in bits 30i to 30i+29, bits 120 to 127 zero
   * - u_llr_mem (u_macro)
     - fakeram_256x128
     - demapper LLRs
     - slot x 48 + w
     - bit b of symbol 2w + i in bits 48i + 6b to 48i + 6b + 5, bits 96 to 127 zero

A record is min1 in bits 0 to 4, min2 in 5 to 9, idx in 10 to 13 and sign_j in
bit 14 + j.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - input buffer
     - ldpc_input_buffer
     - symbol link, chain tracking, symbol packing and writes, slot tags
   * - demapper
     - ldpc_demapper
     - symbol, LLR and posterior sequencing of a demap phase, max-log datapath
   * - shifters
     - ldpc_shifter (two)
     - 64 x 8-bit rotation to the lanes and back
   * - check lanes
     - ldpc_check_lane (LANES)
     - offset min-sum rows, Q store
   * - record path
     - ldpc_record_unit
     - record prefetch into 16 words written in place, unpacking and packing
   * - scheduler
     - ldpc_scheduler
     - window, steps, passes, phases, decoder addresses, port slot table
   * - output stage
     - ldpc_output_stage
     - hard decisions, released-position store, syndrome, output FIFO
   * - registers
     - ldpc_ahb_regs
     - AHB-Lite slave, configuration, status, interrupt
   * - wrappers
     - ldpc_sram_*, ldpc_clock_gate, ldpc_sync, ldpc_reset_sync
     - macros, clock gates, synchronizers

LANES is 32: each lane holds two rows, and a layer takes 32 cycles. The step
schedule, the posterior port slot table and the generated tables are built for
32 lanes, so the top, the decoder and the check lane stop elaboration with an
error at any other value.

Size
----

The plan sized the block at about 50,000 cells. The first synthesis at 32
lanes counted 152,940 logic cells, and the cell ceiling of 155,000 is
set from it. Most of the difference is storage. The design holds
27,161 registers, and ASAP7 has no flop with an enable, nor a scan flop with
a Q output, so every register that holds its value is a flop, an inverter
and a recirculation multiplexer in front of it. The lanes' Q store (8,192
bits) and the four record sets (7,680 bits) alone are about 16,000 flops and
32,000 logic cells held this way, and the demapper's pipeline and word
buffers add about 4,000 flops. The lane count does not move the figure much:
a first synthesis at 16 lanes gave 161,458 cells against 166,012 at 32. That
run elaborated the 32-lane schedule and tables with 16 lanes, so its count is a
size estimate and not a working decoder.

Clocks, resets, modes and test
==============================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain
   * - core
     - clk
     - 1.0 GHz
     - 100 MHz
     - everything but the register file
   * - fabric
     - hclk
     - 400 MHz, asynchronous to clk
     - 100 MHz
     - AHB slave, registers

Core reset
----------

rst_n is sampled by a two-flop synchronizer on clk, for both edges, and the
core's control flops reset synchronously from the synchronizer's output. The
datapath and storage registers that are always written before they are read
have no reset: the lanes' pipeline registers, Q entries and record sets, and the
prefetch buffer (Clock gating). sym_ready and
dec_valid are forced low from that synchronized reset, so they change only on a
clk edge and the logic behind them keeps working until they have fallen. In
the two or three cycles between rst_n falling and the synchronized reset, a
decoded word taken by the deframer has left the block, and a symbol taken by
the running logic is lost with the rest of the core's state. The core reset
clears the window, the symbol and output buffers and all counters, but not the
memories, whose contents are never read before they are written again.

rst_n must stay low for at least 32 clk cycles and 8 hclk cycles. That covers
the synchronizer (3 cycles), the acknowledge path of the configuration
handshake into hclk (about 3 hclk cycles) and one full request round from the
fabric (about 3 hclk and 3 clk cycles), so that the core leaves reset with the
fabric's holding register stable.

Fabric reset
------------

hresetn is deasserted synchronously to hclk, as AHB-Lite requires. The AHB
slave resets synchronously on it directly and takes an access in the first
cycle after reset. hresetn must stay low for at least 8 hclk cycles and 8 clk
cycles, which covers a configuration request that the reset pulls back: its
synchronizer into clk (3 cycles), the core's capture (1 cycle) and the
acknowledge's synchronizer into hclk (3 cycles).
A fabric reset returns the registers to their reset values, and these reach the
core by the normal copy. The core keeps decoding during a fabric reset.

Configuration and status crossings
----------------------------------

Configuration lives in the fabric domain and is copied to the core by a
two-phase request and acknowledge handshake. The fabric loads a holding
register from the configuration registers only when no transfer is outstanding
(request equal to the synchronized acknowledge), then toggles the request. The
core, on seeing the synchronized request differ from its acknowledge, copies the
holding register into its own configuration and sets the acknowledge to the
request. The holding register is not cleared by hresetn, so a fabric reset
during a transfer cannot change the word that the core is capturing. Copies
repeat continuously, so a register write reaches the core within the bound of
the interface (Configuration timing). The core's copy resets to the register
reset values. After a core reset the core's copy is loaded from the holding
register in its first cycle out of reset, the cycle in which sym_ready can
first rise. The holding register does not load during the core reset, so a
write made during it, or in the last handshake round before it, reaches the
core one round after the reset, and STATUS[2] reads 1 after the reset until it
has. A write to NOISE_SCALE or TERMINATION sets a pending flag (STATUS[2]) that
clears when a copy loaded after the write has been acknowledged.

Status crosses back the same way, from a core holding register that rst_n does
not clear: the released-position count, the parity-error count, a busy flag
and a parity-error event flag, which is set by every position with a failed
syndrome and cleared when it has been loaded for transfer.

The core's reset state is sent to hclk through a two-flop synchronizer. While
it is set, status reads return the reset flag, the fabric's copies of the
counters and the busy flag are held at zero, and a status copy that the fabric
captures sets nothing, its parity-error event included. Such a copy may have
been loaded before the reset, because the reset pulls back an open request
while the holding register, which does not load during the reset, still holds
the transfer that the fabric may already have taken. The request returns to 0
one clk cycle after the synchronized reset rises and takes the same synchronizer
into hclk, so the fabric sees that change only once the reset is set there. The
first copy that the fabric takes after the reset is the one loaded in the first
clk cycle out of reset, so a position reported before the reset is never
reported again.

Each window slot keeps the configuration under which its position entered, and
the input buffer takes a chain's configuration at its sym_first, so a register
write takes effect from the next chain's first position.

Modes
-----

In func, scan_en = 0 and test_mode = 0. In shift both are 1 and both clocks run
at 10 ns. test_mode bypasses the reset synchronizers, and scan_en drives the
clock gates' test enable.

Scan
----

Sixteen chains: 15 balanced chains on clk and one on hclk. Chains never mix
clocks, so no lockup latches are needed. Synchronizer and reset flops stay off
the chains. Scan is inserted after synthesis by the project's own odb stage
(DFFHQN swapped to SDFH, stitched by placement), because the flow's scan_replace
crashes on ASAP7. SDFH has only QN, so chains invert. The scan ports stand in
the RTL with scan_out tied low.

Within a strip, a chain takes the registers of one clock tree tile together and,
inside a tile, one gate's registers after another. A link that moves on to the
next gate's registers, inside a tile or between tiles, is a path with no logic
between two clock branches and is left to hold repair (about 1,700 links, Hold
across clock branches).

Clock gating
------------

Every clock gate is an ldpc_clock_gate (an ICG cell with ENA and SE), and no
gate stands behind another. Each one is fed from the ungated local tree of its
region (Clock tree). SE is driven from scan_en, so in shift every gate is
open and the chains shift through every gated register. In capture, scan_en is
low and each gate follows its functional enable, which comes from scanned
registers. There are two kinds of gate.

Group gates cover a pipeline. Each takes its enable from its own pipeline's
valid bits, from the first issue to the last memory write, and the synchronized
reset forces it on. The phase alone is not enough, because the lanes' last
writes drain into the next demap phase up to t = 37 and the demapper's last
writes land at decode cycle 13. The group gates are the demapper datapath, the
shifters and each lane's logic. The bench asserts that no memory write issues
while its source's gate is closed, and a monitor bound into the demapper
(``scripts/gate_window.sh``) fails when the demapper's gate is open while the
demapper is idle.

Entry gates clock storage that is written once a layer and held in between. The
registers of an entry are assigned on every edge of their gated clock, with no
enable in the RTL, so synthesis puts no hold multiplexer in front of them and
their D inputs come straight from the source below. An entry's enable is its
write enable ANDed with the lane's own enable. Because an open entry gate is
itself a write, the decoder checks the entry gates against the writes that its
own stage counters place. Every record gate, in every lane and in the record
unit, must be open in exactly the cycles in which its record is written. For
the Q entries the check reads the enable, row and entry index at the input of
each lane's decode.

.. list-table::
   :header-rows: 1

   * - Storage
     - One gate for each
     - Gates
     - Registers a gate
     - D from
     - ENA
   * - Q store
     - entry of a lane row
     - 1,024
     - 8
     - q_value
     - qstore_enable, stage B on row m, entry e selected
   * - old records
     - lane row
     - 64
     - 30
     - the prefetch word of the lane group
     - logic_enable and old_load
   * - final records
     - lane row
     - 64
     - 31
     - ring[1]
     - logic_enable, final capture, write stage on row m
   * - prefetch buffer
     - record of a word
     - 64
     - 30
     - unpacked read data
     - the word's select

That is 1,216 entry gates over 14,016 registers. The
running-minimum ring, the fourth record set, is written in every lane cycle and
stays behind the lane's logic gate, which then clocks about 110 registers. A lane has no group gate for its Q store, so the RTL holds 1,250 gates
in all: the entry gates, 32 lane gates, the shifters' and the demapper's.

Every gate must reach its registers in about the same time, or the gate level
eats the skew and hold budgets (Clock tree). One cell cannot do that for 8 and
for 32 registers: the ICGx2 (LVT) takes about 33 ps at SS for a Q entry and 67
to 78 ps for 28 to 32 registers, and even ICGx5 (LVT) takes 47 to 54 ps for the
larger loads. ldpc_clock_gate therefore takes the number of registers that the
gate drives as a parameter (REGISTERS) and picks the cell from it:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Cell
     - Delay at SS (ps)
   * - Q entry
     - 8
     - ICGx1_ASAP7_75t_L
     - 42 to 43
   * - old record, final record, prefetch record
     - 30 or 31
     - ICGx5_ASAP7_75t_SL
     - 41 to 44
   * - copy of a lane's logic gate
     - at most 32
     - ICGx5_ASAP7_75t_SL
     - 41 to 44
   * - copy of the shifters' or the demapper's gate
     - 40 to 300, with the builder's tree below
     - ICGx5_ASAP7_75t_SL
     - -

A gate of at most 8 registers is an ICGx1 (LVT), any other an ICGx5 (SLVT).
The delays are read from the kit's SEQ Liberty at SS with the registers' clock
pins and a short leaf wire as load.

The prefetch buffer is 16 words written in place (Record memory timing) rather
than a shift register. Shifted, every word would be clocked 16 times a layer,
and every pair of neighbouring words would be a bare register-to-register path
between two gates.

The ICG's latch is open while CLK is low, so ENA must settle, with the cell's
setup time, before the rising edge at the gate's CLK pin. That edge comes one
gate level (35 to 50 ps at SS) ahead of the gate's registers and of the
registers that drive its enable. Every entry enable is therefore formed next to
its gate from registers on the ungated clock, through at most three levels of
logic:

* in the lane, from qstore_enable or logic_enable, b_row or a_row, and the
  lane's own registered copies of the entry index and the final-capture strobe,
  through a 4-to-16 decode and one AND;
* in the record unit, from a one-hot word select register, with no logic after
  it. The decoder passes the word index along with the read's valid bit, and
  the record unit registers the select for the cycle in which the word's data
  are in the wrapper's output register.

The decoder sends the entry index and the final-capture strobe one cycle early
and each lane registers them. A broadcast to 32 lanes has no place in front of
a gate, because the entry index through six buffers was the first layout's
worst setup path (-20.3 ps into a Q entry) even without the gate's lead.

Entry gates do not take rst. The registers behind them have no reset and need
none, because each entry is written before it is read in every layer. Every
entry enable contains a register that rst clears (qstore_enable, logic_enable or
the word select), so the entry gates close at the first clock edge of reset and
stay closed until a decode job opens them. If reset arrives while an entry is
being written, the enable registers still hold their values in the first cycle
of rst and the entry takes that write. Its contents are lost with the rest of
the core's state, and the next job writes the entry before reading it. Keeping
rst off these gates also keeps 1,216 enable pins off the reset net, whose path
into dec_valid is already one of the slowest.

The hold multiplexer of a register and its inverter cost about 1.9 logic cells.
The synthesis with inferred gates (run record *Clock gates from synthesis*)
counted 31,709 fewer logic cells with 1,179 gates added over 17,569 registers,
so 32,888 cells went. For the 14,016 registers here that is about 26,200 cells.
Against it stand the 1,216 entry gates and about 300 cells of enable copies and
decodes, and the 32 Q store gates go, so synthesis should count about 24,750
fewer logic cells than the 152,543 of that run's base, about 127,800. This is an
estimate scaled from that run, which also gated the output stage and the memory
wrappers. It leaves out two costs that come with layout: the hold buffers of
the bare paths between gates (Hold across clock branches), and the 240 to 480
buffers that the prefetch input bus needs to reach all 16 words. The synthesis
of the changed RTL (run record *Entry clock gates*) counted 125,929 logic
cells, with 1,024 ICGx1 (LVT) and 226 ICGx5 (SLVT) gates.

Physical plan
=============

Floorplan
---------

The outline is a 3:2 rectangle for 48% starting utilization: all instance area
of the synthesized netlist, macros included, over the core area. Data flows west
to east. The LLR memory (L) and symbol memory (S) sit on the west edge next to
the input buffer and demapper, the posterior halves (P0, P1) on the north and
south edges with their pins facing east into the shifter column, and the record
memory (C) on the east edge next to the lanes. Every macro is flush with a core
edge so that rows beside it keep their taps, and has a 2 um halo.

::

   north: hclk hresetn ahb_* irq
   +---------------------------------------------------------------------+
   | L (MY)  |            | P0 (MY) | shifters, | lane array  | AHB   | C |
   |         | input buf, +---------+ P regs    | 4 columns by| regs  |   |
   |         | demapper   |         |           | 8 rows, one |       |   |
   |- sym_*  |            | demapper|           | box a lane  | sched-|---|
   |  clk    |            | channel |           |             | uler  |out|- dec_*
   |         |            |         |           |             |       |   |
   |         |            +---------+           |             |       |   |
   | S (MY)  |            | P1 (MY) |           |             |       |   |
   +---------------------------------------------------------------------+
   south: scan_* test_mode

Pins: symbol input, clk and rst_n on the west edge, decoded output on the east
edge, hclk, hresetn, AHB and irq on the north edge, test ports on the south
edge.

The 32 lanes are placed as an array of four columns by eight rows that ends
at the record memory's halo, each lane in a box of its own (the largest
lane's cells with the placer's padding at a density of 0.50, 32.7 x 23.2 um
with the entry gates). At the placement density of 0.62 the boxes were 26.4
x 23.2 um, and the first global route overflowed by 27,870 on M2 and M4
across the lanes, where the eastern lanes' wires to the shifters cross the
western lanes. The array must stay east of the posterior memories' halo,
which bounds how far the boxes can grow. A 20 um
channel between the second and third columns holds the record unit, which
talks to every lane. Posterior data enter a lane from the shifters on the
west and records from the record memory on the east.

The placer keeps no region here, so placement runs twice. The first pass
places every cell freely and so decides the lanes' order: the lanes go to
the array's rows by the height of their centre, and within a row to the
columns by its x. Each lane's cells are then spread over its box by their
rank in x and in y, and the lanes' registers and clock gates are held there
while everything else, the lanes' own logic included, is placed again
around them. With every lane register in one box, none lies far from its
gates (in the second layout, 8 to 62 of a lane's 233 gated registers sat
30 to 116 um away from the rest, and they set the lanes' latest clock
arrivals). Lanes in index order, with groups of four sharing a record word
placed as squares and every lane cell held, cost 41% more half-perimeter
wire than the free placement and left a detailed route that had not
converged after three passes. The placer's order with only the sinks held
costs 16%.

Scan chain heads and tails are the flops of each strip nearest their scan
pins on the south edge, and the strips go to the chains in the order of
their pins from west to east.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh, with the block's
supply pins on M9. M6 and M8 both run horizontally on ASAP7, so M7 straps
(0.544 um wide at a 21.6 um pitch, under the M9 straps) join them. Signals use M1 to M7 only. The macros' M4 supply pins are
strapped from M5. Static IR drop is limited to 2% per rail, with 4 mW for each
64x256 and 256x128 macro and 2 mW for the 256x64.

Clock tree
----------

The tree is built by our own script down to sixteen taps, and the tree
builder only makes the local trees below them. A buffer stands on the row at
the clk pin and an inverter halfway to the core centre. From the root at the
centre, an H-tree of INVx13 reaches a quarter of the core's width to either
side, then a quarter of its height up and down, and each of those four nodes
drives an H to the centres of the four cells of its quadrant. These sixteen
cells (73.7 x 48.6 um) are the taps' regions, and each tap is a BUFx24, with
a second one for the loads east of it where a tap has more than six. The
distribution's cells stand at their computed points and are held there, and
its nets carry a rule of twice the width and spacing on M6 and M7.

Each tap drives the buffers of its region's ungated registers, the copies
of the group gates outside the lanes, and the local buffers of its region.
Below the taps the tree looks as follows:

* A region's ungated registers are halved along the longer side of their
  box until no group has more than 300, and each group hangs on a BUFx12f
  at its centre. Under one buffer for up to 934 registers, the builder's
  trees were the latest sinks.
* Every entry gate, and every copy of a lane's logic gate, stands at the
  centre of its registers and drives them itself, with the cell that
  ldpc_clock_gate chose for them (Clock gating). The builder never buffers
  below such a gate. A lane's logic gate gets one copy for every 32 of its
  registers, four a lane.
* Each lane's gates (36 entry gates and four logic-gate copies) hang on two
  BUFx24 of the lane's own, each at the centre of its 20 gates and both fed
  from the same tap net. A gate's CLK pin is 2.2 fF, so one BUFx24 for all
  40 gave them 70 to 85 ps of slew at SS. Two gates of one lane therefore
  share the tree down to the tap and differ by the two matched lane buffers
  and the gate level, which the bare paths inside a lane need (Hold across
  clock branches).
* The record unit's 64 prefetch gates hang on one BUFx24 for each tap
  region, eight gates to a buffer.
* The demapper's and the shifters' group gates are grouped by region (a
  region with fewer than 40 of their registers joins its nearest group),
  and a group of more than 300 is halved along its longer side. Every group
  gets its own copy of the gate with the same enables, placed at the centre
  of its registers and clocked from its tap.
* The builder then makes the trees below the register buffers, below the
  copies of the group gates and for hclk in one call.
* Each macro clock pin gets a leaf buffer of its own, the size of its
  nearest register leaf and at least a BUFx8 for the 25 fF pin, fed from the
  same net as that leaf.

The 1,250 gates of the RTL become 1,373 in this way. Clock buffers are
SLVT, and gates keep the cell of the RTL unless the tree stage's slew rounds
size them up. Those rounds take every Q entry gate from ICGx1 to ICGx2
(LVT), because eight registers behind an ICGx1 see more than 50 ps of slew
at SS. Clock wire is estimated on M5.

At SS the insertion delay must be at most 350 ps and the skew over all
sinks, macros included, at most 80 ps, for hclk as well. hclk keeps a
builder tree of its own. The insertion budget per level, from the clk port,
and what the built tree takes on the placement estimate (run record *Clock
tree with entry gates*) are:

.. list-table::
   :header-rows: 1

   * - Level
     - Budget (ps)
     - Built (ps)
   * - trunk: port buffer, trunk inverter and wire to the root's input
     - 55
     - 83
   * - H-tree and tap, root's input to tap output
     - 140
     - 141 to 155
   * - local buffer (lane, prefetch region) or register buffer
     - 50
     - 30 to 42 (lane), 17 to 24 (register)
   * - gate, or the builder's tree below a register buffer or group gate
     - 50
     - 36 on average and at most 46 (gate), up to 91 (builder's tree)
   * - leaf wire
     - 10
     - in the line above

The budget adds up to 305 ps and leaves 45 ps below the cap for the 5% OCV
derate (15 ps) and the difference between estimated and routed wire. The
built tree uses that margin above the taps, so its insertion lands on the
cap (349.9 ps, skew 66.0 ps). The trunk and H-tree nets are estimated on M5
(19.3 ohm/um) like every clock net, although they carry the rule of twice
the width on M6 and M7. Estimated on M6 and M7, the taps are reached 28 to
29 ps earlier at single width and 38 to 40 ps earlier at double width. The
router has a layer range only for all clock nets together, so that gain
holds only once a routed tree shows those nets on M6 and M7.

The skew budget is split as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Spread at SS (ps)
   * - taps (matched H-tree)
     - 15
   * - local tree
     - 15
   * - gate level (cells of 41 to 44 ps, Clock gating)
     - 15
   * - leaf wire
     - 5
   * - every register (sum of the above)
     - 50
   * - macro clock pins ahead of the registers
     - up to 30
   * - every sink
     - 80

The macros' early clock gives their inputs part of the 50 ps of SRAM hold, and
hold repair gives the rest.

Hold across clock branches
--------------------------

Two registers on different branches can differ in clock arrival by up to 50 ps
at SS. At FF the tree is faster: in the second layout (run record *Second pass*)
the register nearest the mean arrival was clocked at 222.8 ps at FF, against a
mean of 322.3 ps at SS in its sign-off run. The two figures come from different
stages, so the ratio of about 0.7 is rough, and the 50 ps becomes about 35 ps.
The gate level adds little to this, because an LVT gate falls to about half of
its SS delay at FF and an SLVT leaf buffer to about 0.55, so a gated and an
ungated register that match at SS stay within about 5 ps at FF. Inside one tile
the taps' share drops out, which leaves 35 ps at SS and about 25 ps at FF.

A path with no logic at all holds when the capture clock is late by less than
the launch register's clock-to-Q, less the capture register's hold time and the
8 ps of hold uncertainty. At FF the SDFHx1 has a hold time of about +3 to +7 ps
for a falling D and +7 to +8 ps on SI. Its CLK to QN (falling, at 1.2 fF) takes
27 to 28 ps in SLVT, 32 to 34 ps in LVT and 40 to 44 ps in RVT. A bare path
from an LVT register therefore tolerates 17 to 23 ps of late capture clock and
one from an SLVT register only 12 to 16 ps. Any path with a gate or more of
logic is covered by the spread below. Without the hold multiplexers, four kinds
of path between branches have no logic at all:

.. list-table::
   :header-rows: 1

   * - Path
     - D pins
     - Clock branches
   * - q_value into the Q entries of its lane
     - 8,192
     - lane logic gate to entry gate, the lane's two buffers
   * - ring[1] into the final records
     - 1,984
     - lane logic gate to entry gate, the lane's two buffers
   * - a prefetch word into the old records of its group
     - 1,920
     - record unit gate to entry gate
   * - scan links that move on to the next gate
     - about 1,700
     - any two gates of a tile, or of two tiles

Inside one tile the spread is about 25 ps at FF, and the clock that two
registers do not share adds about 5 ps of OCV. A bare path between two of the
tile's local buffers would miss by 7 to 13 ps. Every lane's gates hang on two
BUFx24 of the lane's own, fed from one tap net (Clock tree), so the first two
kinds run between two gates below the same tap and differ by the gate-level
spread, about 8 ps at FF plus 2 ps of OCV, and by the difference between the
two lane buffers. The 17 ps that an LVT launch tolerates, and the 12 ps of an
SLVT one, leave that difference little room, and hold repair covers what it
takes. The last two kinds cross
local buffers, and the flow's hold repair buffers them, up to about 3,600
buffers (one on each D pin and scan link) on top of the repair of the paths
between branches that the current tree needs.

Vt plan
-------

Synthesis and repair may use SLVT, LVT and RVT. After timing closes, a Vt swap on
the routed database moves cells off the critical paths to RVT until RVT is at
least 30% and SLVT at most 35% of placed cells (fill, decap and taps excluded),
keeping zero WNS at SS and clean hold at FF. Flops are about a third of the
cells, so RVT flops off the critical paths give most of the RVT share.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup
     - WNS >= 0 at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, every mode
   * - hold
     - >= 0 at SS and FF, 8 ps uncertainty
   * - hold repair on bare paths between gates
     - about 3,600 buffers (Hold across clock branches)
   * - macro to flop
     - 218 ps clock-to-output x 1.1 derate leaves 650 ps of the period
   * - symbol input, decoded output
     - 400 ps and 450 ps external delay on clk, from the mean clock arrival
   * - AHB
     - 1.25 ns external delay on hclk
   * - every port in scan shift
     - 4.0 ns external delay in and out on its clock at 10 ns (scan chains 0 to
       14 and the links on clk, chain 15 and AHB on hclk); scan_en and
       test_mode are held constant in each mode
   * - scan ports in functional mode
     - the budget of the link on their clock (400 ps on clk, 1.25 ns on hclk)
   * - clock tree
     - insertion <= 350 ps and skew <= 80 ps at SS over every register and
       macro clock pin, split by level in Clock tree
   * - Vt mix
     - SLVT <= 35%, RVT >= 30% of placed cells
   * - IR drop
     - 2% per rail
   * - throughput
     - >= 300 Mb/s

Unit interfaces
===============

Conventions
-----------

rst is the core's synchronized reset, active high. Every control flop of the
core resets synchronously from it, and the registers listed under Core reset
have no reset. A memory request made in cycle
x (req_valid, req_we, req_addr, req_wdata) is registered by the SRAM wrapper at
the end of x, so x + 1 is its issue cycle, and read data is in the wrapper's
output register from x + 3 until the next read's data replaces it. Requests of
different units for one memory are combined by an OR in the top, which asserts
that at most one is valid in a cycle. On the symbol memory the demapper has
priority and the input buffer's write waits for a cycle without a demapper
read.

Commands from the scheduler
---------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Cycle
     - Arguments
   * - demap_start
     - the cycle before phase cycle 0 of a demap phase of a valid slot
     - window slot, symbol slot, noise scale, last, new
   * - decode_start
     - phase cycle 63 of the same visit, 33 cycles before decode cycle 0
     - window slot of q, window slot of q-1, first (B1 idle), b1_hd (B1 from the
       hard-decision store), fresh (zero records)
   * - release_start
     - the cycle before phase cycle 0 of a step's first demap phase, when the
       released slot was valid
     - window slot, first (the released position is position 0 of a chain)

Each unit runs its own sequence from its command. A demap job ends at t = 109,
a decode job at phase cycle 37 of the next visit and a release job at t = 97,
so no job overlaps the next of its kind.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Interface
   * - ldpc_input_buffer
     - sym_* link; configuration (noise scale, termination enable, chain
       length); symbol memory write request and grant; to the scheduler
       pos_ready with the waiting position's symbol slot, first, last and noise
       scale; pos_take from the scheduler; slot_free with a symbol slot from the
       scheduler when a position is released
   * - ldpc_scheduler
     - pos_* from the input buffer, fifo_room from the output stage; the three
       commands; slot_free; busy
   * - ldpc_demapper
     - demap_start and arguments; symbol memory read request and data; LLR
       memory request and data; posterior memory request and data
   * - ldpc_decoder
     - decode_start and arguments; posterior and record memory requests and
       data; hd_col out and hd_block in (the 64 stored decisions of one column
       block, registered in the output stage: hd_block is store[hd_col] of the
       previous cycle, so the decoder drives hd_col one cycle ahead of its use). It holds the two
       ldpc_shifter instances, 32 ldpc_check_lane instances and
       ldpc_record_unit.
   * - ldpc_output_stage
     - release_start and arguments; posterior read request and data; hd_col in
       and hd_block out; dec_* link; fifo_room (at most 7 words held); released
       and parity_fail pulses
   * - ldpc_ahb_regs
     - hclk side: hresetn and ahb_*, irq. clk side: rst, the core's copy of the
       configuration, released and parity_fail pulses, busy, and the core
       reset state for STATUS[0]. It holds both handshakes and their
       synchronizers.
   * - pinnacle_ldpc
     - the ports; ldpc_reset_sync; the SRAM wrappers ldpc_sram_256x64,
       ldpc_sram_64x512 (two fakeram7_64x256) and ldpc_sram_256x128 (twice);
       request ORs and their assertions; the posterior scoreboard assertion

The posterior scoreboard in the top marks a word pending when the decoder or
the demapper issues a read that it will write back, clears it at the write, and
asserts that no read of any unit issues to a pending word. That is the layer
hazard check of every pending write (DR-2) and also covers the demapper's
feedback. The demapper asserts its 16-cycle feedback bound, and the decoder and
demapper assert that no write request is made while their clock gate is closed.
The decoder also checks every entry gate against its schedule (Clock gating).
