==========
Clock tree
==========

The tree is built by ``make -f flow/Makefile cts`` on the placed design of
commit 3e3c018's RTL, and measured by ``scripts/block_figures.tcl`` at SS with
the placement's wire estimate (clock wires on M5). Insertion delay is the
latest arrival at any register or macro clock pin, counted from the clk port,
and skew is the spread of arrivals over all of them, macros included.

First tree
==========

The first tree used the tree builder's own clustering, with each macro clock
pin hung on the net that feeds the nearest register leaf buffer. It gave 491 ps
of insertion and 213 ps of skew. The latest sinks were the symbol memory's
write-data flops, behind one leaf buffer that took 160 ps::

   24.21  331.39 ^ clkbuf_6_2__f_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
  159.68  491.07 ^ clkbuf_leaf_23_clk_regs/Y (BUFx8_ASAP7_75t_SL)

That leaf's input net also carried the symbol memory's clock pin (25 fF) and
the wire to it, so the slew at the leaf buffer was poor. Each macro now gets a
leaf buffer of its own (BUFx4, SLVT) at its clock pin, fed from the same net,
and the neighbouring leaves lost the extra 100 ps.

Clustering
==========

With the macro fix in place, three settings of the sink clustering were built
from the same placement. Each was read as a whole, and the paths to the
earliest and latest sinks were traced.

=============================  ==============  =========  ============
Clustering (size, diameter)    Insertion (ps)  Skew (ps)  Cells
=============================  ==============  =========  ============
builder's choice (30, 50)      478.9           200.4      174,648
20, 60 um                      442.6           178.5      170,212
30, 100 um (taken)             464.3           158.7      169,698
=============================  ==============  =========  ============

The 30-sink, 100 um clusters give the least skew and about 5,000 fewer clock
buffers than the builder's choice, so they were taken. hclk is 135 ps with
18 ps of skew in every case.

What is left
============

Both figures still miss the specification (350 ps and 80 ps). The arrivals by
branch show where::

  clk_regs                        6889 sinks  min 354.8  median 366.7  max 417.4
  g_lane[*].u_lane/lane_clk       7456 sinks  min 305.5  median 360.2  max 464.3
  g_lane[*].u_lane/qstore_clk     8192 sinks  min 315.5  median 365.8  max 390.0
  u_decoder/shifter_clk            512 sinks  min 376.2  median 387.2  max 422.0
  u_demapper/datapath_clk         3963 sinks  min 350.8  median 359.6  max 381.5

The builder places the 66 clock gates on a tree of their own and balances it
against the register tree with delay buffers. Five of them (84 ps) stand
between the port and the register tree's root, and three more (95 ps) ahead
of some lane gates. Below the gates, the lanes' registers are spread along
the lane columns, so some leaves drive 60 fF of wire and take 110 ps. The
trunk to the first branch already takes 100 ps against the 90 ps budget.

Closing the gap needs the tree built by our own script rather than by the
builder's balancing: gates placed at the centre of their registers, the
delay buffers removed, and the leaves of each gated branch sized to their
wire. This is open, and the insertion and skew misses stand in
signoff/pending with these figures.
